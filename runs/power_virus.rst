Power virus
===========

The virus is the top testbench's ``virus`` run (``rse_tb +test=virus``).
Sign-off runs it on the final netlist of each level and reads the switching
activity between the bench's ``virus_from_ns`` and ``virus_to_ns`` for its
power and IR checks. The activity is written to
``build/signoff/LEVEL/activity/activity.tcl`` and read by the power and IR
steps of the same run.

What the window holds
---------------------

Before the window, every shard is loaded with 768 entries, 75% of its
buckets, without a command on the register port. The bench draws keys at
random in all 152 bits (one key in sixteen has VNI 0, and one in sixteen VNI 0
and an IPv4-mapped GID, so that every header form can hit), with random
functions and vports, and inserts them into the reference model. The model
places each key as the engine's INSERT does, in its lowest empty way, or by a
walk of kick-outs where all four buckets are full. Each way macro model then
takes its 256 words of the model's table, parity bits included, in a cycle in
which it is not accessed. The models find their shard and way from their
instance path (``u_shard`` and ``g_way``), alike in the RTL and in the routed
netlists, and a READ_LOC of one location in each way checks the load against
the model.

320 entries of each shard are keys of the range that the window reloads,
2,560 keys from a random base whose low 11 bits are zero. Its first 256 keys
in a shard have different buckets in every way. They go in among the random
keys after the first 90 inserts and before the last 100. Inserted from the
start, they would take more than half of way 0, and inserted to the end,
nearly half of way 3. A shard in which the range holds half of a way or more
is filled again with other random keys. The table comes from a fixed seed
unless you give ``+seed``, so every run on the RTL and on the netlists
measures the same table.

.. list-table::
   :header-rows: 1

   * - way
     - entries
     - of them range keys
   * - 0
     - 256
     - 111 to 125
   * - 1
     - 224 to 237
     - 99 to 116
   * - 2
     - 171 to 184
     - 61 to 74
   * - 3
     - 92 to 111
     - 25 to 31

The load has limits. The engine never runs these inserts, so the preload
does not exercise its insert path. The table has no history of deletes or
updates, and only the model's walks move entries. The stash is empty in
every shard, because a walk that would end in the stash is settled by
deleting an entry outside the range from one of the key's buckets (none was
needed in the recorded runs). Empty buckets hold zeros, as after the clear
walk.

In the window the parser takes a header in every cycle, and every header
hits. The rule table is read for steered headers alone, so a miss would
leave it idle in its cycle. The hits come from the entries of way 3 outside
the range, 256 draws a shard (keys of VNI 0 count five times), because a key
held in way 3 finds an entry in each of its four buckets. Every shard reloads
the range meanwhile and rewrites its 320 keys in place with function 0x23 and
new vports. The window opens when the CMD write is answered and closes after
the four counter reads, 345 cycles apart, so it lasts 512 core cycles (3,267
to 3,722 ns on the RTL, 3,257 to 3,712 ns on the routed shard). Every one of
the 64 way macros and the rule table is accessed in every cycle of it
(``virus_macro_access_pct_min`` 100), and every way of every shard is written
in it.

.. code-block:: text

   [1607] shard 0: range keys/entries in ways 0 to 3 115/256 109/234 70/179 26/99, 25 placed by walks, 0 deleted to empty the stash, fill 1
   [3229] 2048 draws in the lookup pool
   [4237] CYCLES 3669 to 4091, ALL_ACCESS 288 to 710, reload still busy after the window
   FIGURE all_access_pct 100.0
   FIGURE virus_from_ns 3267
   FIGURE virus_to_ns 3722
   FIGURE virus_window_cycles 512
   [4237] headers in the window by form, hits/misses, VXLAN IPv4 45/0, VXLAN IPv6 377/0, IPv4 18/0, IPv6 35/0, RoCE v1 37/0
   FIGURE virus_rule_access_pct 100.0

Read data of each way
---------------------

Each memory model counts its enables, and each way macro model the changes
of its read data and the read data bits that toggle, in the window. For each
way of each shard the run prints the toggled bits of its GID and meta macros
over the cycles times 192 (``virus_shardS_wayW_toggle_pct``) and, for each way,
the lowest share over the shards (``virus_wayW_toggle_pct_min``). The run
fails when a memory is not accessed in every cycle, when a macro's read data
changes in fewer than 20% of the cycles, when a way of a shard takes no
write, or when a way of a shard toggles less than 25% of its read data bits a
cycle. The GID and meta macros of a way share their enable and write, so both
have the way's access rates below, and the rule table is read in every cycle
of the window (``virus_rule_access_pct`` 100). On the RTL, over the eight
shards:

.. list-table::
   :header-rows: 1

   * - way
     - reads / writes a cycle
     - read data changed (% of cycles)
     - read data bits toggling a cycle
   * - 0
     - 76.4 to 79.1% / 20.9 to 23.6%
     - 97.7 to 99.0
     - 31.7 to 34.3%
   * - 1
     - 78.6 to 81.9% / 18.1 to 21.4%
     - 95.7 to 98.2
     - 32.9 to 35.1%
   * - 2
     - 87.1 to 90.3% / 9.7 to 12.9%
     - 87.7 to 92.0
     - 31.6 to 33.4%
   * - 3
     - 95.1 to 97.3% / 2.7 to 4.9%
     - 65.3 to 74.1
     - 26.9 to 32.0%

Way 3 has the least margin. It is about 40% full, so its reads often meet two
empty buckets in a row. Over 32 other seeds the lowest way 3 figure of a
shard was 26.0% (mean 29.5%), and ways 0 to 2 stayed above 29%.

The earlier preload is kept behind ``+virus_ranged_preload``: the 4,096 IPv4
keys after the four IPv6 ranges, with lookups drawn from every key held. Its
keys differ only in their low bits, and the check fails on it. The lowest
share of each way over the shards:

.. list-table::
   :header-rows: 1

   * - run
     - way 0
     - way 1
     - way 2
     - way 3
   * - RTL, ranged preload
     - 6.5%
     - 5.4%
     - 4.6%
     - 3.6%
   * - RTL, random table
     - 31.7%
     - 32.9%
     - 31.6%
     - 26.9%
   * - routed shard, random table (sign-off's power step)
     - 31.9%
     - 32.4%
     - 31.2%
     - 27.0%

.. code-block:: text

   ERROR cycle 20859: way 2: 16 macros of the shards not written in the window
   ERROR cycle 20859: way 0: 6.5% of the read data bits toggle a cycle in shard 3, below 25%
   ERROR cycle 20859: way 1: 5.4% of the read data bits toggle a cycle in shard 2, below 25%
   ERROR cycle 20859: way 2: 4.6% of the read data bits toggle a cycle in shard 2, below 25%
   ERROR cycle 20859: way 3: 3.6% of the read data bits toggle a cycle in shard 6, below 25%
   BENCH FAIL

The simulator of the scan and reset checks gives the same pass and fail on
the RTL, on the top with the routed shard (``make virus-netlist-rse_shard``),
and on the routed top with the routed shard (``make virus-netlist-rse_top``),
with identical figures on all three (its own random draws give a lowest way 3
share of 27.7%, and 3.4% with ``VIRUS_ARGS=+virus_ranged_preload``).
``+virus_range_only`` still loads the IPv4 range alone, which leaves ways 2
and 3 empty and fails on constant read data.

Power at SS
-----------

Sign-off's power step on the routed netlists, split into groups by ``make
power-groups-LEVEL`` (the clock group is every buffer, inverter and clock
gate that the clock ports reach). The old window's figures are from
``shard_virus_old`` and ``top_virus_old``, the power and IR checks alone on
``shard_route_14`` and ``top_route_18`` with the bench of commit dd8c987;
the new window's from the whole sign-off of each level, ``shard_signoff_4``
and ``top_signoff_6``, on the same layouts.

.. list-table::
   :header-rows: 1

   * - group, mW
     - shard, old window
     - shard, new window
     - top's own cells, old
     - top's own cells, new
     - top with its shards, old
     - top with its shards, new
   * - macro
     - 19.39
     - 20.43
     - 1.13
     - 1.11
     - 156.29
     - 164.51
   * - clock
     - 2.30
     - 2.31
     - 2.29
     - 2.29
     - 20.72
     - 20.75
   * - sequential
     - 3.69
     - 4.15
     - 4.42
     - 4.80
     - 33.97
     - 38.03
   * - combinational
     - 1.23
     - 2.70
     - 4.82
     - 9.26
     - 14.63
     - 30.88
   * - total
     - 26.62
     - 29.59
     - 12.66
     - 17.46
     - 225.61
     - 254.17

The new window adds 11% to a shard and 13% to the engine. The SRAM views
charge the specification's full-access power (3.0, 1.8 and 1.1 mW for the
256x128, 256x64 and 256x32 macros) at every clock edge, whatever the data,
so the macro group moves only with the switching of the read data nets,
which count to the macro that drives them. The combinational group doubles
in the shard, behind the comparators of the ways, and in the top, where the
parser now takes random headers. The clock group does not move. The figures
are estimates.
