Floorplan
=========

The engine is laid out in two levels. The shard (``rse_shard``) is a hardened
block, placed eight times in the top (``rse_top``) as ``u_shard0`` to
``u_shard7`` from west to east. The scripts that build both floorplans are in
``flow/scripts`` and the settings of each level, by stage of the flow, in
``flow/<level>/config.mk``. Every script finds its objects by query: macros by
master name, shards by instance name, ports by prefix. The pictures in
``doc/images`` are drawn from the placed designs by ``make report-<level>``.

.. image:: images/rse_top_placed.png

Shard outline
-------------

The shard is a strip of 71.982 um by 324 um (4.5:1). Its long edges face the
neighbouring shards and every pin is on the south edge. The outline is sized
so that the routed shard comes to 54% utilization, counted as OpenROAD counts
it: standard cells (taps, tree and repair buffers included) and macros over the
core.

.. list-table:: Shard area
   :header-rows: 1

   * - item
     - area (um2)
     - source
   * - eight macros
     - 8,427
     - 4 x (256x128 + 256x64), 16.72 um wide, 126 um a way
   * - cells after synthesis
     - 2,857
     - 19,115 cells, 5,068 registers
   * - cells after placement
     - 3,682
     - scan flops, taps, port buffers and repair (+29%)
   * - cells after tree and hold repair
     - about 4,170
     - clock buffers, and hold buffers on the 840 macro inputs
   * - core at 54%
     - 23,330
     - (8,427 + 4,170) / 0.54

A 4.5:1 strip of 23,330 um2 is 72.0 um wide. The width is rounded to 1,333
sites of 0.054 um (71.982 um) and the height is 324 um, which is 1,200 rows and
a multiple of 2.16 um. The second figure matters because the macro columns are
flush with the north edge, and their M4 pins land on the M4 tracks only when
their origins lie on the 0.048 um track pitch. The placed shard measures 52%,
which leaves the 2 points that the tree and hold repair add.

Macros
------

Each way is a ``fakeram_256x128`` (84 um) over a ``fakeram_256x64`` (42 um),
abutted. Ways 0 and 1 form a column on the west edge, mirrored (MY) so that
their pins, all on the macro's left edge on M4, face east into the channel.
Ways 2 and 3 form the east column in R0, pins facing west. Both columns are
flush with the north edge and with their side edge, and are 252 um tall, which
leaves a south end of 72 um for the stash, the hit select, the engine and the
port registers.

Rows keep 1 um clear of every macro, and a soft blockage of 2 um in front of
each pin wall keeps the placer back from it. That strip is left for the pin
escapes and for the hold buffers that every macro input needs. The
registers that take the shard's inputs and drive its outputs are fenced into
the south end, below the macros, so that the wires from the pins stay short.
Without that fence the key pins carried 23 fF each into the top, and with it
15 fF.

Pins
----

All 593 signal pins are on the south edge, on M3 and M5 in turn, keeping
clear of the M5 straps. The clock is at the middle of the edge. Outputs
(``rsp_*``, ``res_*``, status and ``scan_out``) lie west of it and inputs east
of it: test and identity pins first, then ``lk_*`` and ``cmd_*``. Each bus is
contiguous and in bit order. The top's broadcast and its result merge
therefore each run in one band under the shard and never cross inside its
footprint.

Vertical tracks
---------------

The long vertical wires of the shard run between the south end and the ways.
They are budgeted against the vertical tracks before the power grid takes its
share.

.. list-table:: Long vertical wires
   :header-rows: 1

   * - bus
     - wires
   * - key spine, ``key[151:32]`` of the lookup or engine key
     - 120
   * - way keys, ``key[31:0]`` for each way's comparator
     - 128
   * - engine write bus
     - 192
   * - relocation path, a whole entry to the stash
     - 192
   * - way results (hit, func, vport, perr), four ways
     - 88
   * - bucket indices and slot controls
     - about 50
   * - total
     - about 770

.. list-table:: Vertical tracks
   :header-rows: 1

   * - where
     - width (um)
     - pitch (um)
     - tracks
     - for long wires
   * - M3 in the channel
     - 38.5
     - 0.036
     - 1,070
     - 535 (half is left to the cells' own wiring)
   * - M5 in the channel
     - 38.5
     - 0.048
     - 800
     - 740 (the straps take 7%)
   * - M5 over the macros
     - 33.4
     - 0.048
     - 695
     - 645 (the straps take 7%)

The 770 wires take 40% of the 1,920 tracks that remain. The macros obstruct
only M1 to M4, so M5 over them is as good as M5 in the channel. Each further
pair of M5 straps at a 5.4 um pitch, as an IR repair might add, costs 7% of
the M5 tracks, and the budget allows two such doublings.

Shard power grid
----------------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - role
   * - M1, M2
     - along the rows
     - 0.018
     - 0.54
     - cell rails
   * - M5
     - vertical
     - 0.12
     - 5.4
     - straps, also over the macros onto their M4 supply pins
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps
   * - M7
     - vertical
     - 0.544
     - 5.4
     - straps over the full height, which are the block's supply pins

The M6 to M7 vias are drawn at a cut pitch of 0.078 um, because the default
arrays break the V6 spacing rule. The shard routes signals on M2 to M6, and M7
carries only power.

Top floorplan
-------------

The top die is 649.998 um by 378 um. The eight shards stand in a row along the
north edge at a pitch of 79.92 um, leaving channels of 7.938 um. The pitch is
a multiple of 0.144 um, the common pitch of the M3 and M5 tracks, so the
shards' pins land on the top's tracks. The row is 631.4 um long and centred,
with margins of about 9 um.

The top's own logic fills the strip of 54 um under the row. The strip is the
only place that holds rows. Every row that reaches the shards, the channels or
the side margins is removed before the taps are placed, since rows there would
be too short for taps of their own. The rule table (``fakeram7_256x32``, 8.36
by 42 um) stands in the strip east of the descriptor pins, pins facing west.
With a strip of 46 um, the table left only 2 um of M2 and M4 above it for the
key broadcast and the result buses, and the trial route overflowed at its
corner. The 54 um strip leaves 10 um and routes, at the cost of 8 um of die
height.

.. list-table:: Top pins
   :header-rows: 1

   * - group
     - edge
     - place
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - south
     - middle
   * - ``hdr_*`` (1,042)
     - south
     - 120 um either side of the clock, under the parser
   * - ``desc_*`` (66)
     - south
     - east of the header pins, under ``rse_rules`` and ``rse_outq``
   * - ``scan_in[k]``, ``scan_out[k]``, k < 8
     - south
     - under ``u_shard<k>``, or beside the header pins where they take that stretch
   * - ``scan_in[8]``, ``scan_out[8]``
     - south
     - west end, by the management logic
   * - ``csr_*``, ``mgmt_clk``, ``mgmt_rst_n``
     - west
     - within the strip, beside ``rse_csr`` and ``rse_cdc``

Top power grid
--------------

Bumps stand on a 50 um checkerboard from (25, 25) um, VDD and VSS in turn.
Under each bump column runs a pair of M9 straps, 1.6 um wide, VDD 4 um west
of the column and VSS 4 um east, so each bump lands on the strap of its own
net. M8 straps of 1.6 um at a 10 um pitch run across the whole row and cross
the shards' M7 pins. In the strip, M1 and M2 rails, M5 and M6 straps as in the
shard, and M7 straps of 0.544 um at 10.8 um join the top's cells to M8. The
rule table's M4 pins are crossed by M5. The vias from M6 to M7 and from M7 to
M8 are drawn at a cut pitch of 0.078 um, and from M8 to M9 at 0.114 um.

Scan
----

After the floorplan, every ``DFFHQN`` and ``DFFLQN`` flop is replaced in the
database by its scan twin (``SDFH``, ``SDFL``) of the same drive and Vt, under
the same name, with its scan enable on ``scan_en``. Flops with an asynchronous
reset have no twin, and the stages of the ``rse_sync`` synchronizers
(instances named ``u_*sync*``) stay plain. Neither kind is on a chain.

After global placement the chains are stitched by location. Each chain holds
the flops of one clock, ordered north up one half of its group and back south
down the other, so both ends lie near the south edge. Falling-edge flops come
last, so no chain needs a lockup latch. The shard has four chains of equal
length, cut by x order. At the top, chain k runs from ``scan_in[k]`` through
an eighth of the top's ``clk`` flops, cut by x order, and on through the four
chains of ``u_shard<k>`` to ``scan_out[k]``. Chain 8 holds the ``mgmt_clk``
flops. The scan flops invert, so each chain's output is the complement of
what was shifted in, once for each flop on the way.

Running the flow
----------------

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make floorplan-<level>``
     - floorplan, macros, taps and power grid, with their checks
   * - ``make place-<level>``
     - placement through detailed placement, and ``build/<level>/flow/placed.def`` and ``placed.v``
   * - ``make report-<level>``
     - placed timing and congestion estimate in ``build/<level>/flow/reports``, and the picture ``doc/images/<level>_placed.png``
   * - ``make check-floorplan-<level>``
     - the floorplan and scan targets of the placed design
   * - ``make views-rse_shard``
     - the abstract and timing views of the placed shard, which the top reads

Each step keeps its database in ``build/<level>/flow/results``. A step runs
again only when the content of one of its inputs has changed (the netlist,
constraints, libraries, a hook script or a setting of its stage), and so does
every step after it. A new date alone changes nothing.

The flow stops with an error when a constraint matches no object, an endpoint
is unconstrained or a register unclocked, a macro is off its grid, its tracks
or the core or overlaps another, a supply pin is not joined to the grid, or
the placement is not legal.
