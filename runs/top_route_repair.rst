Setup repair on the routed top
==============================

``top_route_12`` met setup at the slow corner by +32.9 ps in the flow's final
report, +27.5 ps at sign-off (``top_signoff_5``) and +23.7 ps in flat timing
with the eight shards (``make flat-timing``), against the 30 ps aimed at. The
placed top had +79.1 ps, so routing took 46 ps.

Diagnosis
---------

The sign-off setup report of ``top_signoff_5`` (functional mode, SS) gives
the two worst paths:

.. code-block:: text

   scan_in[7] (in)                          1.0481
   hold21292/Y (BUFx2_ASAP7_75t_R)   0.0347 1.0828
   hold21293/Y (BUFx2_ASAP7_75t_R)   0.0286 1.1114
   hold21294/Y (BUFx4_ASAP7_75t_R)   0.0392 1.1506
   input1026/Y (BUFx2_ASAP7_75t_L)   0.0562 1.2068
   u_shard7/scan_in[0] (rse_shard)          1.2089
                                     0.0275 slack (MET)

   desc_ready (in)                          1.0552
   rebuffer10999/Y (BUFx2_ASAP7_75t_R) 0.0651 1.1203   (9.5 fF, 78 ps slew)
   input206/Y (BUFx6f_ASAP7_75t_SL)  0.0345 1.1548
   ...
   u_outq/outstanding[4]$_SDFF_PP0_/D       1.3509
                                     0.0317 slack (MET)

Timed on the routed top (both corners on the extracted wires), the hold
check of the same ``scan_in[7]`` path kept +55.2 ps at the fast corner: the
three hold buffers (45 ps at FF, 103 ps at SS) had been placed before the
clock balance of the routed top (runs record Top clock balance and hold on
the routed top) moved ``u_shard7``'s clock pin 38 ps earlier, and were no
longer needed in full. The ``desc_ready`` path lost 65 ps in one two-drive
buffer on a long wire, sized on the placement estimate. Both are sizing left
behind by estimates, not a lack of room: the flow's repairs had run on
placement and global-route wires only.

The fix
-------

``flow/scripts/repair_route.tcl`` (sourced by ``route_eco.tcl`` after the
clock balance) now repairs setup on the extracted routes before it repairs
hold once more: ``repair_timing -setup`` with a 60 ps margin, cells held
where they stand (no cell moves, no new placement), then the hold repair with
the 10 ps margin of the flow. Every new or resized cell is legalized among
the held cells, and the nets of every new, resized or removed cell are
routed again. The 60 ps margin leaves room for the 5 to 10 ps by which
sign-off (with the shard views) and flat timing read below the flow.

``top_route_14`` (commit 9b2b605, from ``top_route_12``'s global route;
8 threads): the setup repair found three ends under the margin and resized
seven cells (five up, one down, one to a faster threshold voltage), the hold
repair then resized 180 cells and added 632 buffers, as the hold repair of
``top_route_12`` had, and the repair's summary line reads
``route repair: 632 cells added, 187 resized, 0 removed, 1582 nets to route``.
Detailed routing ended with no violation, and antenna checking found none.

.. list-table:: The routed top before and after
   :header-rows: 1

   * - figure
     - ``top_route_12``
     - ``top_route_14``
   * - flow, setup SS / hold FF (ps)
     - +32.9 / +12.0
     - +62.9 / +12.0
   * - sign-off with the shard views, setup SS / hold FF (ps)
     - +27.5 / +11.9 (``top_signoff_5``)
     - +61.2 / +11.9 (``top_timing_14``)
   * - flat, setup SS / hold FF (ps)
     - +23.7 / +9.8
     - +52.2 / +9.8
   * - flat skew SS / FF (ps)
     - 66.8 / 69.0
     - 66.8 / 69.0
   * - design area (um2)
     - 199,355
     - 199,355

``make flat-timing`` and ``make flat-skew`` on ``top_route_14``:

.. code-block:: text

   corner mode    setup WNS    setup TNS    ends   hold WNS     hold TNS    ends result
   slow   func         52.2          0.0       0       23.5          0.0       0 PASS
   slow   shift      6745.1          0.0       0       23.5          0.0       0 PASS
   fast   func        220.4          0.0       0        9.8          0.0       0 PASS
   fast   shift      7073.7          0.0       0        9.8          0.0       0 PASS

   corner clock    sinks  earliest    latest      skew result
   slow   clk      52773     612.5     679.3      66.8 PASS
   fast   clk      52773     330.4     399.4      69.0 PASS

``signoff run signoff/rse_top.toml --only
slack,clocks,electrical,parasitics,corners,equiv,structure,placement,routing
--out build/signoff/rse_top_timing`` (``top_timing_14``) passed each group it
ran; its worst setup ends at SS in the functional mode are the
``desc_ready`` paths into ``u_outq`` (+61.2 ps) and ``scan_in[7]`` into
``u_shard7`` (+63.0 ps).

The flat timing log counts 3,277 drivers without parasitics. Each is the
CON output of a full adder that drives nothing: 116 in the top's netlist and
395 in the shard's (eight copies), counted from the netlists of
``top_route_14`` and ``shard_route_11``, and one CON pin of ``u_outq`` that
is not connected at all. No loaded net lacks parasitics.

What stays
----------

The routed top before this repair is still 46 ps below the placement
estimate; the repair makes up for it on the extracted wires, where the
paths are known, and the final top now lies 16 ps below its placement
(+62.9 against +79.1 ps in the flow). The cause of the gap, the first global
routes of the southern strip overflowing by about 475,000 tracks before
rerouting, is unchanged.
