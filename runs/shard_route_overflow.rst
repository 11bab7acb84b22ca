Shard global routing overflow
=============================

``shard_route_6`` (commit 49f1936) started detailed routing from a global
route with 544 tracks over the adjusted capacity on 539 gcell edges, all of
them on M3 and M5 (317 and 218):

.. code-block:: text

   [INFO GRT-9010] 539 gcell edges exceed the adjusted capacity by 544 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (25.1, 189.2) (27.4, 191.5) um: 111% of what detailed routing can fill; 7.0% of the die is above 100%.

The congestion report puts 397 of the 544 tracks in the channel between the
macro columns at y = 180 to 220 um, where the boundary between the two way
pairs lies (y = 204.3 um), and 87 more just below the columns. The nets there
are mostly the shard's own buses (6,090 of 7,388 net entries) with the insert
engine, the stash and the bucket hash. The placement shows the cause: every
cell of the shard stands in the channel and the 16 um band below the
columns, and the south end below y = 50 um holds no logic cell at all (only
taps). The stash, the engine and the bucket hash, which the floorplan puts at
the south end, were spread up the channel, where every vertical bus also
runs.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - first routes
     - after global routing
     - after repair
     - tightest area
   * - ``shard_route_6``
     - (before)
     - 46,496
     - 544
     - (not kept)
     - 111%, 7.0% of the die over 100%
   * - ``shard_route_7``
     - stash, hit select, bucket hash and engine fenced into the south end
     - 103,008
     - 32,076
     - stopped
     - 174% at (55.9, 77.5), 16.8%
   * - ``shard_route_7`` with a placement density of 0.45
     - as above
     - (not kept)
     - 27,747
     - stopped
     - 184% at (57.0, 78.7), 13.0%
   * - ``shard_route_8``
     - placement density 0.50 (from 0.62)
     - 38,114
     - 938
     - 114
     - 113% at (26.2, 214.3), 7.1%
   * - ``shard_route_9``
     - pins 0.2 um deep, via band at the south edge (see below)
     - 41,153
     - 131
     - 85
     - 110% at (37.6, 207.5), 6.7%
   * - ``shard_route_10``
     - as ``shard_route_9``, and cell density held to 40% within 45 um of the way boundary during global placement
     - 44,660
     - 86
     - 59
     - 109% at (35.3, 147.1), 4.3%

   * - ``shard_route_12``
     - as ``shard_route_9``, with the M5 supply straps at 10.8 um in place of 5.4 um
     - (not kept)
     - 986
     - 86
     - 112% at (36.5, 182.4), 6.7%

Fencing the south-end units where the floorplan puts them moved the whole
load to the mouth of the channel: every bus between those units and the
ways then crossed y = 78 um within the 36 um channel, and the wire length
rose from 454,523 to 593,283 um. A lower density spread the cells along the
channel but not into the south end. Thinning the cells at the way boundary
left 86 tracks and moved the tightest area 60 um south, and it cost setup:
+25.6 ps at the slow corner at global routing, against +37.7 ps without it.

``shard_route_9`` (the pin change of commit 0147374, made for the top's
DRC) is kept: 131 tracks after global routing, 85 after repair, detailed
routing with no violation, and +58.2 ps of setup at the slow corner in the
flow's final report. None of the attempts at the cause reached a
global route with no overflow. In every run the router's extra iterations
stopped while the remaining edges still had free tracks (GRT-9010), and
detailed routing has ended with no violation on each routed shard.

``shard_route_12`` tested whether the grid's share of the vertical tracks
was the cause. Of the 131 tracks of ``shard_route_9``, 89 were on M3 and 42
on M5, and the tightest gcells lay at the mouth of the channel (y = 75 um,
58 tracks) and at the way boundary (y = 180 to 210 um, 66 tracks). Halving
the M5 straps freed about 3.3% of the M5 tracks in the channel, but the
placement moved with the grid, and global routing ended with 986 tracks
over, 478 on M3 and 495 on M5 (85 after repair). Setup fell from +58.2 to
+52.9 ps at the slow corner, and the grid change was not kept.

``shard_route_11`` is the shard of commit 9397269 built again on a new
machine from an empty build folder. It gave the figures of
``shard_route_9`` exactly (131 tracks after global routing, 85 after
repair, +58.2 ps of setup at the slow corner and +3.5 ps of hold at the
fast corner in the flow's final report), and it is the shard that the top
and the sign-off runs read from here on.

Open: a global route with no overflow. The south end still holds no logic,
and the channel carries both the buses and the units that the floorplan
puts at the south end.
