Floorplan
=========

The engine is laid out in two levels. The shard (``rse_shard``) is a hardened
block, placed eight times in the top (``rse_top``) as ``u_shard0`` to
``u_shard7`` from west to east. The scripts that build both floorplans are in
``flow/scripts`` and the settings of each level, by stage of the flow, in
``flow/<level>/config.mk``. Every script finds its objects by query: macros by
master name, shards by instance name, ports by prefix. The pictures in
``doc/images`` are drawn from the placed designs by ``make report-<level>``,
and from the routed shard by ``make picture-final-rse_shard``.

.. image:: images/rse_top_placed.png

Shard outline
-------------

The shard is a strip of 72.792 um by 328.32 um (4.51:1). Its long edges face
the neighbouring shards and every pin is on the south edge. The outline is
sized so that the routed shard comes to 54% utilization, counted as OpenROAD
counts it: standard cells (taps, tree and repair buffers included) and macros
over the core.

.. list-table:: Shard area
   :header-rows: 1

   * - item
     - area (um2)
     - source
   * - eight macros
     - 8,427
     - 4 x (256x128 + 256x64), 16.72 um wide, 126 um a way
   * - cells after routing
     - 4,452
     - the routed shard of release 1.2 (``shard_route_15``), taps, tree and hold cells included
   * - core at 54%
     - 23,850
     - (8,427 + 4,452) / 0.54

A 4.5:1 strip of 23,850 um2 is 72.80 um wide and 327.6 um tall. The height
is rounded up to 328.32 um, a multiple of 2.16 um (1,216 rows), because the
macro columns are flush with the north edge and their M4 pins land on the M4
tracks only when their origins lie on the 0.048 um track pitch. The width is
rounded to 1,348 sites of 0.054 um (72.792 um). The core of 23,899 um2 puts
release 1.2's routed area at 53.9%. One point either way of 54% holds a
routed area of 12,667 to 13,145 um2, so the outline leaves 212 um2 below and
266 um2 above that figure for the spread of the repairs from run to run,
which was 53 um2 over the trial runs of this outline (12,879 to 12,932 um2).

The columns of 252.288 um leave a south end of 76.032 um, and the channel
between them is 39.352 um wide. Across the width run 13 pairs of M5 straps
(14 before), 7 of them in the channel, and 14 M7 straps of each rail, which
are the shard's supply pins. The 593 signal pins take the south edge from
1.0 um to the clock and on to 1.0 um short of the east edge, 0.118 um apart,
on M3 and M5 in turn, clear of the M5 straps.

The first outline, 71.982 um by 324 um, was sized for a stash of 8 entries.
The second, 73.818 um by 330.48 um (24,395 um2), was drawn for an estimate
of 4,668 um2 of routed cells and served releases 1.0 to 1.2. Once release
1.2 had taken 1,866 hold cells out of each shard, that shard came to 52.8%
on it.

Macros
------

Each way is a ``fakeram_256x128`` (84 um) over a ``fakeram_256x64`` (42 um).
Ways 0 and 1 form a column on the west edge, mirrored (MY) so that their pins,
all on the macro's left edge on M4, face east into the channel. Ways 2 and 3
form the east column in R0, pins facing west. Both columns are flush with the
north edge and with their side edge.

The four macros of a column stand 0.096 um apart, two M4 pitches. Each macro
has an M4 pin (``rd_out[0]``) 0.048 um above its lower edge, and the router
keeps M4 wire 0.072 um from wide metal, which the obstruction of the macro
below is. Abutted, the wire on that pin broke the rule at each of the six
joints, and at one pitch apart the two obstructions broke it. Each column is
therefore 252.288 um tall, which leaves a south end of 76.032 um for the
stash, the hit select, the engine and the port registers.

Rows keep 1 um clear of every macro, and a soft blockage of 2 um in front of
each pin wall keeps the placer back from it. That strip is left for the pin
escapes and for the hold buffers that every macro input needs. The
registers that take the shard's inputs and drive its outputs are fenced into
the south end, below the macros, so that the wires from the pins stay short.
Without that fence the key pins carried 23 fF each into the top, and with it
15 fF. The fence keeps out every cell that is not in its group, so the cells
made later on the port paths (port buffers, hold cells, and the inverters and
buffers between a port register and its pin) join the group before each
legalization, wherever all their nets stay within it and the ports
(``flow/scripts/port_region_members.tcl``). Left outside, about 800 of them
stood in the rows just above the fence, and about 780 wires crossed its edge
in the channel and came back: that row was full in every release up to 1.2.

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
They are listed here, and budgeted below against what the router can use.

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

The long wires share the channel with the ways' own wiring, the SRAM pin
escapes and the scan nets, and the global router judges every one of them
against its adjusted capacity, 25% below the raw tracks. The budget is
therefore taken at the rows where the routes are fullest, with every net
that crosses them, from the router's own grid (run ``outline_s11``, after
the maze passes).

.. list-table:: Vertical tracks at the fullest rows, channel columns
   :header-rows: 1

   * - row
     - M3 wires / capacity
     - M5 wires / capacity
   * - the fence's edge, y = 74.1 um
     - 373 / 789 (47%)
     - 225 / 555 (41%)
   * - the mouth, just below the macros, y = 75.8 um
     - 366 / 779 (47%)
     - 225 / 553 (41%)
   * - the mean row beside the GID macros of ways 1 and 3, y = 122 to 200 um
     - 721.5 / 781.3 (92%)
     - 518.2 / 552.0 (94%)
   * - the fullest row, y = 180.7 um
     - 794 / 779
     - 566 / 555

On the fullest row the engine and stash long wires take 255 M3 and 197 M5
tracks, the ways' own wiring 223 and 132, the SRAM pin escapes 194 and 186,
and the scan nets shared with logic 89 and 20. The macros obstruct only M1
to M4, but M5 over them stays almost empty (about 130 of 476 tracks a row):
a wire there must jog on M6 twice to reach a pin in the channel, and the
router does not take that path even when given more capacity there. The
channel beside the ways 1 and 3 GID macros is therefore the shard's limit,
and it overflows by a few tens of tracks after repair (signoff/pending,
``shard_overflow``). The table of raw tracks that this section held before
release 1.3 counted the long wires alone against 1,987 raw tracks (39%) and
passed while the routes overflowed.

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

The top die is 642.276 um by 383.13 um. The eight shards stand in a row along
the north edge at a pitch of 80.784 um, leaving channels of 7.992 um. The pitch
is a multiple of 0.144 um, the common pitch of the M3 and M5 tracks, so the
shards' pins land on the top's tracks. The row is 638.28 um long and starts
at x = 2.016 um, which leaves margins of 2.016 and 1.980 um. The die's width
is 11,894 sites, and its height 1,419 rows, so the shards stand on the row
grid flush with the north edge.

The die must stay at least 383.0 um tall. A bump counts only where its 16 um
pad lies wholly on the die, and the top bump row stands at y = 375 um, over
the shards' north ends by the way 0 and way 2 macros. A die of 382.32 um (the
shard over a strip of 54 um) would lose that row, 13 of the 104 bumps, and
the nearest bumps would stand about 57 um from the shards' north edge in
place of about 9.5 um. The strip is therefore 54.81 um.

The top's own logic fills the strip of 54.81 um under the row. The strip is the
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
     - middle, ``clk`` on the first M5 track from the middle eastward that is clear of the M5 straps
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

Bumps stand on a 50 um checkerboard from (25, 25) um, VDD and VSS in turn,
with pads 16 um across: 13 columns by 8 rows on the die, 52 bumps of each
rail. ``make bump-check-rse_top`` compares the feed points in the sign-off
configuration with those that ``scripts/bump_sources.py`` gives for the
routed top, and fails on any difference or on fewer than 104 bumps. M8 and M9 carry only power, so both are filled with
straps of the widest width allowed, 2 um, at 1 um spacing, VDD and VSS in
turn (a pitch of 6 um for each net). Each bump lands on every M9 strap of its
own net under its pad. M8 runs across the whole row and crosses the shards'
M7 pins. In the strip, M1 and M2 rails, M5 and M6 straps as in the shard, and
M7 straps of 0.544 um at 10.8 um join the top's cells to M8. The rule table's
M4 pins are crossed by M5. The vias from M6 to M7 are drawn at a cut pitch of
0.078 um, from M7 to M8 at 0.156 um and from M8 to M9 at 0.456 um, which
keeps the wide crossings to some tens of cuts each.

The rows start 1.08 um (four rows) above the south edge. The M5 straps stop
short of the pins on that edge, and a bottom rail on the edge itself had no
via to them under the header pins.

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
last. The shard has four chains of equal
length, cut by x order. At the top, chain k runs from ``scan_in[k]`` through
the four chains of ``u_shard<k>``, as the RTL joins them, and on through an
eighth of the top's ``clk`` flops, cut by x order, to ``scan_out[k]``. The
shards' scan inputs are therefore wired as in the RTL, and only the top's
scan outputs differ from it. Chain 8 holds the ``mgmt_clk`` flops. The scan flops invert, so each chain's output is the complement of
what was shifted in, once for each flop on the way.

Once the clock tree is built, and before timing repair, the chains are taken
apart and stitched again in the order of the tree
(``flow/scripts/scan_restitch.tcl``). A walk from the clock root takes the
flops of each leaf together, in the shortest order that it finds from the
chain's end (nearest first, then untangled by reversing stretches), and then
goes on to the subtree whose nearest flop is nearest to the chain's end. The
walk starts at the first chain's scan input and is cut into the same chains,
of equal length, with the same port ends: four in a shard, and at the top
eight parts that follow the shards' chains, and the management chain. So
most hops join two flops of one leaf, whose common clock path cancels the
on-chip variation, and the rest pass to a nearby leaf of the same subtree.
The location stitch had joined two flops of different leaves in two hops of
three, and 40% of those needed hold cells, whichever was clocked first (runs
record Hold census of release 1.1).

Every scan flop drives its functional logic and the next SI pin from its one
output, so a long hop loads a functional path. Each hop over 20 um gets a
``BUFx2`` beside its launching flop, and each chain's scan output buffer
stands beside the chain's last flop. Release 1.2 ordered the subtrees by
arrival instead of distance and had neither: 143 hops over 20 um, up to
206 um, and chain ends 150 to 200 um from their buffers, which took up to
270 ps from functional paths before repair, doubled the shard's scan wire
and filled the channel (runs record Shard outline of release 1.3).
No hop needs a lockup latch: the chains hold one clock each, the
falling-edge flops come last in their chain, and the few hops from an early
to a late leaf are covered by their paths or by one or two delay cells. The order of each chain is in
``scan_chains.json`` of the hand-off views.

Shard clock tree
----------------

The tree of ``clk`` is built on the placed shard with its skew bounded at
25 ps and a ``BUFx12f`` root. Clock wires are priced as M5 (19 ohm/um) while
it is built, since the tree runs on M4 to M6, and not at the platform's
clock value of 51 ohm/um, which is about that of M2. The builder sizes the
root by the outline: on this one it chose a ``BUFx8``, which put the
registers 38 ps later, and the top must then clock its own registers later
still to meet the shards. The tree reaches the registers at 341 to 357 ps
at SS after it is built, and the median register of the routed shard at
359.4 ps (``shard_route_23``). The top's tree has an SLVT ``BUFx16f`` root
for the same reason.

The SRAM clock pins are taken off the clock net before the tree is built.
Afterwards each macro gets a buffer of its own beside its clock pin, of the
same cell as the nearest leaf buffer of the register tree and fed from that
leaf buffer's input net, so that the macro is clocked like the registers
around it. Only leaves that reach the clock port through plain buffers
qualify, so that no macro sits behind a clock gate or an inverter. Left to
the tree builder, the macros would get a branch of their own, and hung on
the nearest leaf net, the two north macros came 100 ps late, because no
register stands near their clock pins.

The port delays count from the mean clock arrival at the registers, which the
constraints find only once the tree stands. The constraints are therefore
read again after the tree is built, with ``::clock_tree_built`` set, and
only then are setup and hold repaired, at SS and FF together. The hold
margin is the measured difference between the flow's and sign-off's hold at
FF on the routed levels of release 1.1, and no more: 3 ps in the shard
(10.0 against 7.0 ps) and 1 ps at the top (12.3 against 12.0 ps), on top
of the 8 ps of hold uncertainty, at every repair stage. The shard repairs
setup with a margin of 15 ps and the top with 40 ps. Global routing repairs
both once more on its own wire estimates. The top takes its estimates from
the extraction rules, and its repair on the global routes leaves ends that
read up to 15 ps short of hold to the repair on the extracted routes, since
even from the rules that estimate read the header bits 15 ps and more short
of their extracted slack (runs record Hold recovery). On the extracted routes
the shard swaps the threshold of the cells on paths under 75 ps of setup,
which sign-off reads up to 4.4 ps below the flow on input ports (run record
Shard routing: a threshold swap on the extracted routes), gives each driver
whose slew comes within 5% of its limit a buffer for all its loads, and
pads its port registers. Both levels then give SLVT cells with 120 ps of
setup back to LVT, clock cells aside, and take back any swap that falls
under 60 ps at the top and under 80 ps in the shard, above the shard's
worst setup in the flow (run records Top routing: the header registers'
early clock, the port reference and the SLVT share; Shard minimum input
delay, slew and thresholds). A threshold
swap keeps a cell's footprint and pins, so no cell moves and no wire changes.

The registers that capture input ports are clocked one tree stage early.
The clock gate of the shard's command registers (``u_engine/u_command_gate``)
and that of the top's header registers (``u_ingress/u_gate``) take their
clock from the net that drives their old driver's input
(``flow/scripts/clock_advance.tcl``), which puts those registers 5 to 20 ps
before the mean arrival, inside sign-off's window for registers on port
paths. Where one stage puts them more than 20 ps early, as it does the
top's header registers, the gate's clock input takes the fastest ``BUFx2``
that brings them within 20 ps. The Barletta-RSE specification, section Clocks, derives the hold need
of these ports.

At the top, the rule table's SRAM buffer is fed one level up the tree if the leaf net's driver is a buffer. The tree builder also uses delay cells as tree buffers, and on ``top_route_32`` one drove the table's leaf net, so the table stayed on its leaf, 68 ps after the registers' median, and flat skew at SS misses its target (run record Top setup: the output queue's count).
Each shard's clock pin gets delay buffers up to the median arrival of the top
registers, less the shard's insertion delay. That insertion delay is the
median clock arrival of the shard's registers at SS, which the routed
shard's views give beside its timing views; the mean of the timing view's
shortest and longest clock paths, used before, fell 33 ps below it once the
shard's command registers were clocked a stage early (run record Hold
recovery). The placement estimate cannot
see the detours of the routed clock across the row, so after detailed routing
the top is extracted, each shard pin and the SRAM are measured against that
median once more and given or relieved of a delay buffer where they are more
than 11 ps off, and hold is then repaired once more on the extracted routes
(run record Top clock balance and hold on the routed top). That repair also
holds each input-port path to its margin plus the gap by which flat timing's
port reference, a shard register, stands earlier than the top's own
(``ENGINE_HOLD_GAP``, 7 ps at SS, measured on ``top_route_24``), since the
port budgets count from the register nearest the mean arrival, and nine in
ten of the engine's registers are the shards'. The gap follows the trees of
both levels, so it is measured again whenever either changes.

The flow reads ``flow/flow.sdc``, which is the functional mode
with two changes for the layout. The scan enable is left free, so that
repair sizes its buffer tree, which in the functional mode is held at 0 and
was never sized (its stash clock gates saw 0.36 ns of slew at SS, against
0.32 ns allowed). Its paths get the time of a shift cycle, since timed at
the functional clock they held up setup repair at every stash clock gate.
Sign-off reads the committed constraints of each mode.

Hold repair may use the delay cells ``HB1xp67`` to ``HB4xp67``, which the
platform bars with the other weak cells. Most hold cells stand on the scan
chains, where each flop drives the next one's SI pin directly. With plain
buffers alone the routed shard held 2,950 of them, 2,300 before SI pins, and
came to 13,095 um2. With the delay cells, and the scan enable freed in the
same run, it holds 3,230 and comes to 12,973 um2.

Shard routing
-------------

The shard is routed on M2 to M6, the clock on M4 to M6, with the platform's
global adjustment of 25% on every layer. Global routing ends 51 tracks over
the adjusted capacity after its repair (``shard_route_23``), all of them in
the channel beside the GID macros of ways 1 and 3 and above, where the long
buses pass the comparators and the SRAM pins escape; the tightest gcells
(111% of what detailed routing can fill) lie there. M3 is 50% used and M5
39%. The item is open in signoff/pending. After the last repair, every port that setup repair
left joined straight to a gate gets a buffer again, since sign-off wants a
buffer, an inverter or a register at each port. Detailed routing is clean
after 6 rounds. The kit has no
antenna rules, so antenna repair after global and detailed routing finds
nothing to do. Filler and decap cells of the three Vt fill every row, and no
metal fill is drawn.

The routed shard comes to 12,863 um2, 53.8% of the core (``shard_route_23``). The picture is drawn
from the final DEF by ``make picture-final-rse_shard``.

.. image:: images/rse_shard_routed.png

Hand-off
--------

``make final-rse_shard`` extracts the routed shard, reports its timing at
each corner (``build/rse_shard/flow/reports/.../6_timing.*``), streams the GDS
and writes the views that the top reads. Each timing view is written in a
session of its own, with one corner's libraries loaded, from the routed
constraints without ``set_driving_cell`` and the extracted wires. Several
corners in one session would give the fast view the slow clock-to-output, and
a driving cell on the clock port would be counted into every arc.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``build/rse_shard/flow/final.def``, ``final.gds``, ``final.v``
     - routed shard for sign-off
   * - ``build/rse_shard/flow/results/asap7/rse_shard/base/final/rse_shard.lef``
     - abstract
   * - ``.../final/rse_shard_slow.lib``, ``rse_shard_fast.lib``
     - timing views at SS and FF
   * - ``.../final/rse_shard.v``
     - netlist, without fillers and taps

The GDS holds each pin on its layer's pin datatype (251) with drawn metal
under it. Only ``test_mode``, which the shard does not read, has no wire under
its pin.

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
   * - ``make cts-<level>``
     - clock tree and repair after it
   * - ``make route-<level>``
     - global and detailed routing and filler cells
   * - ``make final-<level>``
     - extraction, timing at each corner, GDS and the hand-off views
   * - ``make picture-final-<level>``
     - the picture ``doc/images/<level>_routed.png`` of the routed design

Each step keeps its database in ``build/<level>/flow/results``. A step runs
again only when the content of one of its inputs has changed (the netlist,
constraints, libraries, a hook script or a setting of its stage), and so does
every step after it. A new date alone changes nothing.

The flow stops with an error when a constraint matches no object, an endpoint
is unconstrained or a register unclocked, a macro is off its grid, its tracks
or the core or overlaps another, a supply pin is not joined to the grid, the
placement is not legal, or a net is left unrouted.
