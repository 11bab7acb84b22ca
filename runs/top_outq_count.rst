Top setup: the output queue's count
===================================

Release 1.5's top kept +56.6 ps of setup at SS in sign-off
(``top_signoff_13`` on ``top_route_29``), 0.8 ps under release 1.1's
+57.4 ps, which the project holds as a floor. The path was ``desc_ready``
into ``u_outq/outstanding[4]``: the port budget of 400 ps from the mean
arrival, the input buffer, a repair buffer, an AND and a five-stage carry
chain, into a register clocked 85 ps before the mean. Its hold at FF was
+7.3 ps, so a faster data path or a later capture clock would have taken
hold below zero, and the port padding had left it unpadded for its setup.

Cause and change
----------------

The count of headers accepted and not yet popped was
``outstanding + accepted - pop``, with ``pop = head_valid & desc_ready``,
so ``desc_ready`` entered the adder's carry chain. The queue's other state
(head, body pointers, counts) is already worked out for both values of
``desc_ready``, which only selects one. The count now is too
(``rtl/rse_outq.sv``, commit 2652293): ``outstanding + accepted`` and
``outstanding + accepted - head_valid`` are worked out from registers, and
``desc_ready`` selects. The function is unchanged; sign-off's equivalence,
bench, coverage and mutant checks of the top ran on the new RTL in the
final run below.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - shard
     - flow setup SS / hold FF (ps)
     - hold cells
     - overflow after maze / repair
   * - ``top_route_29``
     - ``shard_route_20``
     - +51.8 / +6.2
     - 1,451
     - 178 / 169
   * - ``top_route_30``
     - ``shard_route_20``
     - +72.7 / +10.4
     - 1,524
     - 113 / 78
   * - ``top_route_31``
     - ``shard_route_21``
     - +88.9 / +9.2
     - 1,773
     - 115 / 136
   * - ``top_route_32``
     - ``shard_route_23``
     - +91.2 / +10.2
     - 1,313
     - 91 / 49
   * - ``top_route_34``
     - ``shard_route_23``
     - +30.8 / +8.0
     - 1,337
     - 62 / 39

On ``top_route_30`` the worst setup path in the flow is a shard output into
``u_maint/rsp_key_q[67]``; ``desc_ready`` no longer binds. The same run gave
the top's arrival at the shard pins that the shard's new minimum input
delay rests on (runs record Shard minimum input delay, slew and
thresholds). ``top_route_31`` and ``top_route_32`` are the top on the
shards of that record. The clock advance put the 808 header registers
-12.2 to -6.0 ps from the mean in ``top_route_31`` and -11.2 to -5.8 ps in
``top_route_32``, against -18.8 to -13.1 ps in ``top_route_29``; the hold
cell counts did not follow that order, and the cause of their spread was
not traced. All stay under the top's 2,000.

The rule table's clock
----------------------

On ``top_route_32`` sign-off gives setup +94.2 ps at SS and hold +8.4 ps at
FF (``top_signoff_15``), and flat timing passes at both corners and in both
modes (setup +75.0 ps at SS, hold +7.9 ps at FF and +22.4 ps at SS), but
flat skew at SS fails:

.. code-block:: text

   Skew 135.3 ps against a limit of 100.0 ps: FAIL
   Earliest 512.9 ps at u_shard3/u_engine/command_key[98]$_DFF_P_/CLK (u_shard3)
   Latest   648.2 ps at u_rules/u_table.u_macro/clk (top)

The top registers stand from 543.5 to 622.3 ps and the shards' from 512.9
to 594.0 ps; the rule table's SRAM is 68 ps after the registers' median.
The tree builder drove that SRAM's leaf net with an ``HB1xp67`` delay cell
(``clkbuf_12_21__f_clk``, behind a second one), which it also uses as a tree
buffer. The SRAM feed after the tree moves the SRAM's buffer to the input of
the leaf net's driver only if that driver is a buffer, so the table stayed
on its leaf, and the routed top's balance can add delay but not take it.

Two attempts:

- ``top_route_33``: a delay cell counts as a buffer for the feed. The feed
  moved one level up, and on the extracted routes the table still stood
  58.7 ps after the median (the run was stopped there).
- ``top_route_34``: in addition, the balance on the routed top moves a late
  SRAM's feed one level further up and lets the next rounds add delay
  buffers. The table came to +1.5 ps from the median, but the top's setup
  in the flow fell to +30.8 ps, on ``u_shard0`` into
  ``u_maint/rsp_index_q[1]`` and ``u_maint`` into ``u_shard0``, under both of
  the top's setup floors (57.4 ps in sign-off, 47.1 ps flat). The clock tree
  changed at the feed, and with it the repairs and routes of the whole top.

Neither was kept, and the project stands on ``top_route_32``, with the skew
miss listed in signoff/pending (``top_flat_skew``).
