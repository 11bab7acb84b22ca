Hold census of release 1.1
==========================

Where the hold cells of release 1.1 stand, why they are there, and what each
stage of the flow put in. Counted by ``make hold-census-LEVEL``
(flow/scripts/hold_census.tcl writes the tables, scripts/hold_census.py
sums them) on the layouts of release 1.1: the build of commit 52b35e9,
whose shard and top DEFs are byte for byte those of ``shard_route_14`` and
``top_route_18`` (MD5 27f3333b and cb63f688), before any change of this
recovery.

How it counts
-------------

- A hold cell is an instance named ``hold*`` (the repair's) or
  ``hold_pad_*`` (the shard's padding of the routed database). Each is
  traced forward through hold cells to the first pin that is not one: the
  end of its chain. An end is on SI, on D of a register, elsewhere (a gate
  or a macro pin), or at a net with more than one load (``fanout``).
- The stage that made a cell is the first saved database that holds it:
  4_cts (the repair after the tree), 5_1_grt (the repair on the global
  routes) or 6_final (the repairs on the routed database).
- Clock arrivals are sign-off's: each rising-edge register's latency at the
  fast corner, midway between early and late, on the extracted routes; the
  mean is that of all registers. A register's leaf is the cell that drives
  its clock pin.
- A scan hop is an SI pin traced back through buffers and hold cells to the
  flop (or port, or block pin) that drives it.

Hold cells
----------

.. list-table::
   :header-rows: 1

   * - level
     - hold cells
     - made after the tree
     - on the global routes
     - on the routed database
     - masters
   * - rse_shard
     - 2,697
     - 1,027
     - 1,649
     - 21
     - HB1xp67 2,550, HB2xp67 122, HB3/HB4xp67 4, BUFx2 21
   * - rse_top
     - 5,553
     - 2,320
     - 2,593
     - 640
     - HB1xp67 3,079, HB2xp67 587, HB3xp67 1,703, HB4xp67 173, BUFx2/3 11

By end (cells on pins):

.. list-table::
   :header-rows: 1

   * - level
     - on SI
     - on D
     - other
   * - rse_shard
     - 1,964 on 1,606: u_stash 936/814, own 448/353, u_engine 208/160,
       ways 363/270, u_hit_select 9/9
     - 571 on 436: u_engine 280/189, own 187/151 (lookup_key_q 146),
       ways 104/96
     - 150 on 112 (inverters before the SRAM pins), 12 on one net of two
       loads
   * - rse_top
     - 2,363 on 1,546: u_outq 1,172/750, u_maint 484/339, u_dispatch
       376/256, u_merge 90/63, u_ingress 87/42, u_cdc 76/35, u_parser 58/46,
       u_rules 19/14, u_csr 1/1
     - 3,115 on 1,131: u_ingress 2,560/809, u_dispatch 349/153, u_maint
       110/87, u_cdc 49/47, u_merge 26/22, u_outq 12/9, u_rules 9/4
     - 75 on 73

The pin counts agree with the table that opened this work: 1,606 and 1,546
on SI, 436 and 1,131 on D. Its other ends (127 in the shard) count 113
here, 112 pins and one net with two loads. The cell counts, which that table
did not give by class, show that an end carries 1.2 cells in the shard and
1.5 (SI) to 2.8 (D) at the top: u_ingress's 809 header bits hold 2,560.

Scan hops
---------

.. list-table::
   :header-rows: 1

   * - level
     - hops within a leaf
     - padded
     - hops between leaves
     - padded
     - their hold cells
   * - rse_shard
     - 1,991
     - 1
     - 4,030
     - 1,595
     - 1,960
   * - rse_top
     - 1,362
     - 61
     - 2,830
     - 1,480
     - 2,293

The table that opened this work counted 1,980 and 4,011 hops in the shard
and 1,437 and 2,822 at the top. This census takes a flop's leaf as the cell
that drives its clock pin after the routed repairs, counts the shard's 4
hops from scan ports and 38 from flops whose launch is behind a macro apart,
and at the top leaves the 90 hops of the management chain untimed (their
arrivals are on mgmt_clk); that accounts for the differences.

Padded hops between leaves, by how much later the capturing flop is clocked
than the launching one (fast corner, ps):

.. code-block:: text

   rse_shard                                rse_top
   gap        hops padded cells             gap        hops padded cells
   -15..-10    123      2     2             -15..-10     31     30    41
   -10..-5     298     36    38             -10..-5     136    130   195
    -5..0     1582    380   409              -5..0     1250    541   690
     0..5     1569    763   885               0..5     1239    607   892
     5..10     299    271   374               5..10     136    135   363
    10..15     125    125   216              10..15      35     35   110

The cause is the tree, not the skew alone. A hop between two leaves sees
the early and late derates on both leaves' whole separate clock paths (about
a tenth of 180 to 300 ps of insertion at FF), the 8 ps of hold uncertainty
and the scan flop's hold time, against one clock-to-output and a short
wire. So a third of the hops whose capture is clocked up to 5 ps *earlier*
than their launch still needed a cell at the top, and a quarter in the
shard. Within one leaf the common path cancels, and 1 hop in 1,991 needed
one. The chains were stitched by location after global placement
(flow/scripts/scan_stitch.tcl), before the tree existed, so two thirds of
the hops joined different leaves.

Header and command capture
--------------------------

The padded D pins are mostly port registers. Their clocks are at the mean
(u_ingress +2.4 ps, -0.7 to +7.5; u_engine -2.7 ps; lookup_key_q -1.8 ps at
FF), so the hold need does not come from a late clock. One bit, traced at FF
on the routed top:

.. code-block:: text

   284.3   reference register's clock (early derate), input delay 0
   285.9   hdr_data[918] at its input buffer (HB2xp67)
   319.7   after the input buffer
   393.8   at u_ingress/data0[918] D, after two HB3xp67 hold cells
   339.9   data0[918] clock (late derate), behind u_ingress/u_gate
   354.4   + 8.0 uncertainty + 6.5 library hold time: required
    39.4   slack (MET)

The reference register and the capturing one share no clock path that the
timer credits, so the early and late derates (about 28 ps here) count in
full, and the gated branch puts the register 2 to 10 ps after the mean. The
need before padding was about 35 ps (354.4 against 319.7), and the two
repairs (after the tree and on the global routes) put in 74 ps: the routed
bit keeps 39.4 ps it does not need. The shard's command registers sit behind
``u_engine/u_command_gate`` in the same way.

Other repairs
-------------

The shard's 150 cells on other pins stand before the SRAMs' inputs, whose
views ask for hold at every corner. The top's u_dispatch ``key2`` registers
(151 padded) and u_maint ``rsp_key_q`` (45) capture register-to-register
paths whose capture sits behind a clock gate; their ends follow the same
derate arithmetic.

The repair margin was 10 ps on top of the 8 ps of hold uncertainty at every
stage. The flow's fast-corner hold slack read 10.0 ps in the shard and
12.3 ps at the top, against sign-off's 7.0 and 12.0 ps (shard_signoff_4,
top_signoff_6): a difference of 3.0 and 0.3 ps.
