Top clock balance and hold on the routed top
============================================

``top_route_6`` missed the core skew across the hierarchy by 1.8 ps
(101.8 ps at SS against 100 ps, ``make flat-skew``). The rule table's SRAM
was clocked 18 ps after the latest top register, and the earliest shard
register came 102 ps before it. The SRAM hung on a leaf net whose BUFx2
driver also fed a leaf 58 um away.

First try: balance on the placement estimate
--------------------------------------------

``top_route_9`` fed the SRAM's clock buffer one level up the tree and gave
each shard clock pin BUFx4f delay buffers up to the median of the top
registers' arrivals, all judged after the tree on the placement estimate.
The estimate said the SRAM sat at 552 ps and every shard within 13 ps of the
target. The routed top said otherwise:

.. code-block:: text

   level                 kind     sinks  earliest    latest    spread
   top                register      4204     617.4     648.3      30.9
   top                   SRAM         1     575.0     575.0       0.0
   u_shard0           register      6063     635.5     668.7      33.2
   u_shard7           register      6063     665.8     699.0      33.2
   u_shard7              SRAM         8     680.1     703.8      23.8
   Skew 128.8 ps against a limit of 100.0 ps: FAIL

Tracing the routed clock paths (extracted, no derates) showed the cause. The
east half of the tree runs through ``clknet_1_1_0_clk``, a long net across the
row, whose routed delay to the next level was 85 to 95 ps against 66 to 73 ps
in the west half. The placement estimate prices clock wires as M5 and cannot
see the detours of the southern strip, so the shards ``u_shard4`` to
``u_shard7`` came 12 to 29 ps late and the SRAM 42 ps early.

``top_route_10`` measured the balance on a trial global route after the
tree. The global-route estimate put the top registers at a median of 741 ps
against about 600 ps routed, gave the east shards six or seven delay buffers,
and the flow's final report missed setup by 5.4 ps. It was not kept.

The fix: balance on the extracted routes
----------------------------------------

``flow/scripts/clock_balance_route.tcl`` runs after detailed routing. It
extracts the routed top, times both corners on it, and compares each shard
clock pin plus the shard's insertion delay (the mean of its view's shortest
and longest clock paths) and the SRAM's clock pin with the median of the top
registers. A pin more than half a delay buffer (11 ps) off gets a BUFx4f, or
loses one of its delay buffers, and the touched nets are routed again; three
rounds at most. In ``top_route_11`` the first round took one buffer from
each of ``u_shard3`` to ``u_shard7`` and gave the SRAM one, the second moved
``u_shard6`` and ``u_shard7`` once more, and all pins ended within 14.1 ps of
the median.

Flat timing then showed the routed top's hold at the fast corner at +2.4 ps
(``csr_wdata[20]`` into ``u_cdc``) against +7.7 ps in ``top_route_6``.
``flow/scripts/hold_route.tcl`` (since commit 9b2b605 part of
``flow/scripts/repair_route.tcl``), sourced after the balance, repairs hold once
more on the extracted routes with the 10 ps margin of the flow's earlier
repairs and routes the new buffers (630 in ``top_route_12``).

.. list-table:: Flat timing and skew of the top with its eight shards
   :header-rows: 1

   * - run
     - change
     - skew SS / FF (ps)
     - setup SS (ps)
     - hold FF (ps)
   * - ``top_route_6``
     - (before)
     - 101.8 / 58.2
     - +15.1
     - +7.7
   * - ``top_route_9``
     - SRAM one level up, shard buffers on the placement estimate
     - 128.8 / 108.7
     - +51.9
     - -2.0 (3 ends, ``desc_data`` outputs)
   * - ``top_route_11``
     - balance on the extracted routes
     - 66.8 / 69.0
     - +24.9
     - +2.4
   * - ``top_route_12``
     - and hold repair on the extracted routes
     - 66.8 / 69.0
     - +23.7
     - +9.8

``make flat-skew`` and ``make flat-timing`` on ``top_route_12``:

.. code-block:: text

   corner clock    sinks  earliest    latest      skew result
   slow   clk      52773     612.6     679.4      66.8 PASS
   fast   clk      52773     330.5     399.5      69.0 PASS

   corner mode    setup WNS    setup TNS    ends   hold WNS     hold TNS    ends result
   slow   func         23.7          0.0       0       23.5          0.0       0 PASS
   slow   shift      6745.0          0.0       0       23.5          0.0       0 PASS
   fast   func        215.4          0.0       0        9.8          0.0       0 PASS
   fast   shift      7073.7          0.0       0        9.8          0.0       0 PASS

The worst setup path of ``top_route_11`` and ``top_route_12`` is the scan
input ``scan_in[7]`` into the first register of ``u_shard7``'s chain, timed
in the functional mode (+23.7 ps). The worst core path is the key broadcast
from ``u_maint`` into ``u_shard7`` (+45.2 ps in ``top_route_11``). Taking
the east shards' late clock away gave back the slack that it had lent to the
paths into them.

Not kept: hold repair on the routed shard
-----------------------------------------

The shard's sign-off on ``shard_route_11`` met hold at the fast corner by
+1.3 ps, on its input ports (``cmd_key[105]`` into
``u_engine/command_key[105]``), against +5.9 ps on ``shard_route_6``. The
same hold repair after the shard's detailed routing (``shard_route_13``) added
1,228 buffers and gave +10.0 ps at the fast corner in the flow's report, with
setup unchanged at +58.2 ps. But the new buffers near the south edge changed
the cuts that the shard's abstract states, the top placed against it
differently, and its global route missed setup by 96.6 ps at the slow corner
(``top_route_13``; 493,804 tracks over in the first routes against 474,796).
Hold repair on the routed top then padded the response paths from
``u_shard6`` into ``u_maint`` with chains of seven buffers, and the routed top
missed setup by 75.6 ps. The shard of ``shard_route_11`` was kept, and its
hold margin at sign-off stays at +1.3 ps.
