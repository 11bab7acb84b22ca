Top routing: one clock across the hierarchy
===========================================

The first top to reach GDS (``top_route_1``, commit 417106c) routed without a
router marker, but flat timing of the top with its eight routed shards found
202.0 ps of core skew at the slow corner against the 100 ps allowed:

.. code-block:: text

   level                 kind     sinks  earliest    latest    spread
   top                register      4204     674.4     732.4      57.9
   top                   SRAM         1     818.5     818.5       0.0
   u_shard2           register      6063     616.5     639.1      22.6
   u_shard6              SRAM         8     653.9     678.5      24.6

The tree builder clocks each shard pin early by the insertion delay that the
shard's timing view gives, but the shards' registers still came about 65 ps
ahead of the top's own, so every result path from a shard into the top needed
hold buffers (4,720 were added at global routing). The rule table's SRAM came
118 ps after its neighbours, because the buffer hung on its clock pin copied
the nearest leaf, a ``BUFx2``. Setup missed by 59.2 ps at SS on the scan
outputs and on the shards' command responses into ``u_maint``.

Two changes followed. After the tree, ``block_clock_delay.tcl`` adds buffers
at each shard's clock pin until the shard's registers, at the insertion that
its view gives (the mean of its shortest and longest clock paths, 320.1 ps at
SS), meet the mean arrival of the top's registers: two ``BUFx4f`` a shard. Every
SRAM clock buffer is now a ``BUFx12f``, which the shard's eight already were.
The trial ``top_route_2`` (commit a73b30c, same netlist) then gave:

.. list-table::
   :header-rows: 1

   * - run
     - flat skew SS / FF (ps)
     - setup SS (ps)
     - hold FF (ps)
     - router markers
   * - ``top_route_1``
     - 202.0 / 77.7
     - -59.2 (TNS -455.9)
     - +5.9
     - 0
   * - ``top_route_2``
     - 85.1 / 82.4
     - +34.3
     - +8.4
     - 0

The slack figures are the flow's own, from the extracted wires. The next
trial, ``top_route_3`` (commit 49f1936 without its setup margin, with the new
power grid and scan order), missed setup by 77.0 ps on the shards' command and
response buses, after global routing had detoured them: the first global
routes overflowed by 504,406 tracks in the southern strip, and after repair at
global routing the slack was -135.6 ps, against +14.6 ps after the clock tree.
Routing took 60 to 110 ps from the placement estimate in all three runs, so
the top now repairs setup with a margin of 40 ps.
