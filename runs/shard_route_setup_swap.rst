Shard routing: a threshold swap on the extracted routes
=======================================================

The first layout of the mended RTL (``shard_route_17``: the walk's parity
state in the stash, the rule of two free stash slots, and the not-steered
drop's top beside it) came out at 21,555 synthesized cells against 21,536,
and its sign-off kept +63.2 ps of setup at SS, under the +64.5 ps of release
1.1 that the shard must keep. Every other sign-off item passed; only the
record check failed, on the new figures. The worst paths were spread over
the south end, within 11 ps of each other:

.. code-block:: text

   0.0632  shard_id[0] (input port) to u_engine/u_reload.found_low[0]
   0.0680  u_engine/left_pending[11] to u_engine/rsp_key[52]
   0.0692  cmd_valid (input port) to the engine
   0.0705  u_engine/left_pending[11] to u_engine/rsp_key[..]
   0.0740  key_s5[26] to the stash compare

The flow read the same layout at +53.8 ps in its final report, so the
repairs on the placement and global-route estimates, with their margin of
15 ps, had left these paths alone, and no stage of the shard repairs setup on
the extracted routes. The routed shard's script after detailed routing now
first swaps the threshold of cells on paths under a setup margin, on the
extracted routes. A swap keeps each cell's footprint and pins, so no cell
moves and no wire is routed again, and the hold padding after it sees the
swapped cells.

With a margin of 65 ps (``shard_route_18``) the swap took 8 cells and the
flow's slack rose to +65.6 ps, but sign-off still read +63.2 ps on the
``shard_id[0]`` path, which the flow read at +67.6 ps: sign-off refers the
port budget to a clock arrival 2.3 ps later and takes the falling edge. With
75 ps (``shard_route_19`` in a scratch build folder at 6 threads, and
``shard_route_20`` in the project's at 8, the same routed DEF, MD5
``0d0bf8b7``) it took 77 cells, and sign-off kept +70.5 ps.

.. list-table::
   :header-rows: 1

   * - run
     - swap margin (ps)
     - cells swapped
     - flow setup SS (ps)
     - sign-off setup SS (ps)
     - sign-off hold FF (ps)
   * - ``shard_route_17``
     - none
     - 0
     - +53.8
     - +63.2
     - +7.8
   * - ``shard_route_18``
     - 65
     - 8
     - +65.6
     - +63.2
     -
   * - ``shard_route_20``
     - 75
     - 77
     - +74.5
     - +70.5
     - +7.8

Global routing is the same in all three runs: 50,834 tracks over capacity in
the first routes, 98 after the maze passes and 48 after repair, all on M3
and M5; detailed routing ends with no violation. The routed shard holds 1,127
hold cells, against 1,150 in release 1.4 and the 1,000 of the target. The
``shard_route_18`` sign-off was stopped after its timing items.
