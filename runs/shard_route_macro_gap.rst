Shard routing: macro joints and the outline
===========================================

The first routed shard (``shard_route_1``, 8-entry stash, 71.982 um by
324 um) closed timing and global routing, but detailed routing stopped with
6 violations, one at each joint of two stacked macros:

.. code-block:: text

   [WARNING DRT-9934] 6 pins can be entered only through a routing blockage or too near one (first: g_way\[2\].u_way/u_meta.u_macro/rd_out[0]).
   violation type: Metal Spacing
   	srcs: net:_1571_ inst:g_way\[1\].u_way/u_meta.u_macro
   	bbox = (16.6960, 114.0000) - (16.7200, 114.0480) on Layer M4

Every fakeram has its ``rd_out[0]`` pin on M4 0.048 um above its lower edge.
The macro below covers M4 with one obstruction, which counts as wide metal,
and M4 keeps 0.072 um from wide metal. The wire on that pin therefore breaks
the rule wherever two macros abut, whatever the router does. With the macros
one M4 pitch (0.048 um) apart (``shard_route_2``), the same 6 markers moved to
the gap between the two obstructions. Two pitches (0.096 um) clear both, and
the columns grow from 252 um to 252.288 um.

``shard_route_2`` was also the first run of the 12-entry stash. On the old
outline the routed shard came to 13,042 um2, 56% of the core, against the
target of 54%. The outline was sized again from that figure (see the
floorplan document) to 73.818 um by 330.48 um, and ``shard_route_3`` routed
clean at 53.7%.

.. list-table::
   :header-rows: 1

   * - run
     - stash
     - outline (um)
     - macro gap (um)
     - router violations
     - overflow at global route
     - utilization
     - WNS / worst hold (ps)
   * - ``shard_route_1``
     - 8
     - 71.982 x 324
     - 0
     - 6
     - 97 tracks over the adjusted capacity, tightest gcell 113%
     - 53.6%
     - +37.5 / +6.8
   * - ``shard_route_2``
     - 12
     - 71.982 x 324
     - 0.048
     - 6
     - 112 tracks, tightest gcell 110%
     - 56%
     - not extracted
   * - ``shard_route_3``
     - 12
     - 73.818 x 330.48
     - 0.096
     - 0
     - 149 tracks, tightest gcell 111%
     - 53.7%
     - +44.1 / +1.6

The overflow is counted against the capacity less the platform's 25%
adjustment, and every gcell over it still had free tracks. The tightest
gcells lie in the middle of the channel, where the long vertical buses pass
the comparators (M3 at 49% and M5 at 37% over the die). Detailed routing took
about 16 s in each run. Slacks are the flow's own, from its extraction, at SS
for setup and at FF for hold.
