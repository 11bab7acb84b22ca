Shard outline of release 1.3
============================

Release 1.3 sizes the shard's outline again for the specification's 54%
utilization on the routed area of release 1.2, and places the top around
it. The RTL, the constraints and the testbenches are those of release 1.2.
The sizing is derived in the floorplan document (sections Shard outline and
Top floorplan); this record gives the runs, what changed in both floorplans
and why, and the figures before and after.

Runs
----

- ``shard_route_16`` and ``top_route_20``: the build of commit 636b49d at
  8 threads. The shard's routed DEF has the MD5 sum ``da7d757e...``, as at
  commit 97e2463, and the top's ``db01c74f...``.
- ``shard_signoff_7`` and ``top_signoff_9``: ``signoff run`` with
  ``--record`` on those layouts, and the project's own checks
  (``make checks-LEVEL``, ``make hold-census-LEVEL``).
- The trial runs below ran in build folders of their own at 8 threads,
  each from the committed scripts of its time with one setting changed on
  the command line. Power of a trial was measured by ``signoff run --only
  power`` in a worktree whose build folder held it. Their folders are not
  kept.
- Three analyses read the global routes of release 1.1, release 1.2 and
  this outline (``outline_s11``): a global route of each tree-stage
  database with the flow's settings (which gave the logs' overflow at every
  pass), the router's gcell grid and guides classified by net, and the scan
  chains traced on the routed databases. The hop lengths below come from a
  trace of each SI pin back through its buffers to the launching flop on
  each routed database, in a session of its own.

Sizing
------

The routed shard of release 1.2 (``shard_route_15``) holds 8,427 um2 of
macros and 4,452 um2 of cells. At 54% that is a core of 23,850 um2, a 4.5:1
strip of 72.80 by 327.6 um. Rounded to the macro columns' grid (2.16 um) and
to sites, the outline is 72.792 by 328.32 um, 23,899 um2, which puts
release 1.2's area at 53.9% and leaves 212 um2 below and 266 um2 above it
within one point. The trial runs of this outline spread by 53 um2.

The top keeps the shard pitch on the 0.144 um grid with a channel under
10 um (80.784 um, channels of 7.992 um) and a strip of 54.81 um, which
keeps the die 383.13 um tall so that the bump row at y = 375 um stays on it.

Global route overflow
---------------------

Release 1.2's shard ended its global route 767 tracks over the adjusted
capacity after the maze passes and 193 after the repair stage. The reading
of its routes found 702 of the 767 in the channel between y = 140 and
230 um, beside the GID macros of ways 1 and 3 and across the way 0/1
boundary, and 65 at the edge of the port-register fence (y = 76.4 um),
not at the channel's mouth: the mouth itself, just below the macros,
carried 47% of M3 and 46% of M5. Two causes stood out.

Scan hops
   The stitch on the clock tree took the subtrees latest first by their
   arrival and never looked at distance. The flop-to-flop distance of the
   chains nearly doubled against release 1.1 (21,357 against 11,727 um),
   with 147 hops over 20 um against 20, 10 of them over 100 um, and chain
   ends 150 to 200 um from their scan output buffers. In the channel's hot band the nets on SI pins rose
   from 45 to 86 tracks a row on M3 and from 9 to 29 on M5, in a band that
   was already 89% to 92% full.

Port-path cells outside the fence
   The fence keeps out every cell that is not in its group, and the port
   buffers, the hold cells on port paths and the inverters and buffers
   between a port register and its pin are made after the group. About 800
   of them were legalized in the rows just above the fence, and 780 wires
   crossed its edge in the channel and came back: 1,351 crossings on that
   row against 789 M3 and 555 M5 tracks, in every release.

Fixes, all in one outline:

- The walk of the tree goes on to the subtree nearest to the chain's end,
  each leaf's flops are untangled, each hop over 20 um gets a ``BUFx2``
  beside its launching flop, and each chain's output buffer stands beside
  the chain's last flop (``flow/scripts/scan_restitch.tcl``). Each chain
  also ends on whichever of its two end flops is clocked nearer the mean,
  since the end flop drives a scan output and sign-off holds it, as any
  register on a port path, within 5% of the period of the mean: a top chain
  had ended 49 ps late. The hops of ``shard_route_16`` come to 16,595 um
  with 60 over 20 um and none over 100 um; on ``outline_s11`` the chain nets
  took 48,196 um of the shard's 401,935 um of wire (52,336 of 406,998 in
  release 1.2).
- The port-path cells join the fence's group before each legalization
  (``flow/scripts/port_region_members.tcl``): 836 after placement. The
  fence's edge now carries 373 of 789 M3 and 225 of 555 M5 tracks, and no
  overflow.

What remains is the channel beside the GID macros of ways 1 and 3, which
is full on its own. On ``outline_s11``, after the maze passes, its mean row
carries 721.5 of 781.3 M3 tracks (92%)
and 518.2 of 552.0 M5 tracks (94%), and its fullest row (y = 180.7 um) 794
of 779 and 566 of 555. Engine and stash long wires (255 and 197 on that
row), the ways' own wiring (223 and 132), SRAM pin escapes (194 and 186)
and the scan nets shared with logic (89 and 20) fill it. A third attempt
gave M5 over the macro columns 15% of adjustment in place of 25%, since
only about 130 of its 476 tracks a row are used there: the router took no
more of it, since a wire there must jog on M6 twice to reach a pin in the
channel, and a trial global route ended at 1,087 tracks.

``shard_route_16`` ends 505 tracks over after the maze passes and 49 after
the repair stage, with 51,078 in the first routes, all in the channel
(``outline_s11``: 652 and 68, of which 40 at y = 122 to 200 um, 14 at the
way boundary and 14 above it). Detailed routing ends with no violation. The
count is not stable: the router stops at the first pass that does not
improve, after 5 to 9 passes, and the trials of one placement ended 42 to
75 tracks over after repair. The item stays in signoff/pending
(``shard_overflow``).

Setup before repair and power
-----------------------------

Release 1.2's shard lost 197 ps of setup before repair against release 1.1
(-280.9 against -84.3 ps at SS, with -8,645 against -4,111 ps of total
negative slack). Its placement and tree were those of release 1.1; the
designs parted at the restitch. Each scan flop drives its functional logic
and the next SI pin from its one output, so the long hops loaded
functional paths: on ``u_engine/operand_key[39]`` to
``u_engine/operand_index[17]`` the output's load went from 1.7 to 30.9 fF,
and the path lost 267 ps. The three worst ends were the scan outputs at the
end of 150 to 200 um of unbuffered wire. The 30 ps setup margin of release
1.2 then bought the lost slack back with faster cells.

With the hops short and buffered, the shard's worst setup before repair is
-154.4 ps on a scan output of ``outline_s11`` (its buffer now drives the
wire to the pin) and -89.9 ps on functional paths, with -1,927 ps of total
negative slack (-2,014 ps on ``shard_route_16``). The setup margin goes from
30 to 15 ps: the two margins ended at 69.1 and 81.7 ps in the flow on one
layout, and drew 29.67 and 30.08 mW. ``shard_route_16``, with 15 ps, ends
at 71.8 ps in the flow and +81.8 ps in sign-off, and draws 29.79 mW.

A power recovery after the last setup repair on the global routes was also
tried. In a session of its own on the saved database it gave 2,100 SLVT
cells back to slower thresholds and kept 48.7 ps of setup; inside the
flow's global-route step the same command took every move back and changed
nothing, and the cause was not found. It is not used.

Clock roots
-----------

The tree builder sizes each level's root by the outline. On the new shard
it chose a ``BUFx8`` root and put the registers 38 ps later than a
``BUFx12f`` root, and on the new die an LVT ``BUFx8`` root for the top,
whose tree reached the sinks 62 to 66 ps later than under the SLVT
``BUFx16f`` root of release 1.2's top. The top balances the shards by their
registers' median arrival, so both delays add up at the top's registers,
and the top's header bits, whose hold need grows with the insertion, took
2.2 delay cells each: 2,095 hold cells. Both roots are now set
(``CTS_ARGS``), and the top holds 1,817 (``top_route_20``).

Flat hold at SS
---------------

On the top of ``outline_t6`` flat timing missed hold at SS by 5.8 ps on one
path, ``desc_ready`` into ``u_outq/outstanding[2]``, which met hold by 9.2 ps
at the top. The port budgets count from the register nearest the mean
clock arrival: at the top that is ``u_maint/result_key[115]`` (466.8 ps at
SS, early), and in the engine as a whole ``u_shard6/key_s4[30]`` (451.8 ps),
since nine in ten of the engine's registers are the shards'. The top's
repair on the extracted routes now holds each input-port path to its
margin plus that gap (``ENGINE_HOLD_GAP``, 15 ps at SS; at FF flat hold had
met by 4.7 ps): one delay cell on that path, and flat hold at SS is +15.1 ps
on ``top_route_20``.

Hold cells of the shard
-----------------------

``shard_route_16`` holds 1,150 hold cells, against at most 1,000: 366 from
the repair after the tree, 777 from the repair on the global routes and 7
on the extracted routes; 918 before D pins (the registers at the shard's
own level, ``lookup_key_q`` among them, 296 on 165, ``u_engine`` 234 on 188,
the ways 386 on 248), 198 before SRAM pins, 25 before SI pins and 9 on one
fanout. Release 1.2 held 831, 593 of them before D pins. The attempts ran
on ``outline_s11`` (1,074 hold cells):

.. list-table::
   :header-rows: 1

   * - attempt
     - hold cells
     - judged
   * - hold margin of the repair on the global routes 0 ps in place of 3 ps
     - 1,075
     - no gain: few ends lie between 0 and 3 ps there
   * - the same at -5 ps, the rest left to the pad on the extracted routes
     - 438
     - dropped: the SRAM write-data pins of ``g_way[2]`` ended at 0.9 to
       1.8 ps of hold in the flow, which sign-off reads about 2 ps lower,
       since the pad on the extracted routes reaches register pins only
   * - the same with a pad at each SRAM pin on the routed database
     - not finished
     - dropped: 10 pad pins beside the macro's pin wall had no access
       point (DRT-0073)
   * - the same with a pad at each SRAM pin short of 3 ps on the global
       routes
     - 433
     - dropped: the global routes put one SRAM pin short; the extracted
       routes still left the flow's hold at 0.9 ps

The item is in signoff/pending (``shard_hold_cells``).

Trial runs
----------

Shard (flow figures of the routed shard at SS and FF; hold cells where
counted; all detailed routes ended with no violation):

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup / hold (ps)
     - overflow after maze / repair
     - hold cells
     - power (mW)
   * - ``outline_s1``
     - the outline alone
     - 86.4 / 8.8
     - 548 / 83
     - 986
     - not measured
   * - ``outline_s2``
     - s1, subtrees by distance
     - 60.5 / 7.5
     - 486 / not read
     - not counted
     - not measured
   * - ``outline_s4``
     - s2, long hops buffered, margin 30 ps
     - 91.1 / 4.0
     - 145 / 103
     - not counted
     - not measured
   * - ``outline_s5``
     - s4, margin 0
     - 52.6 / 3.9
     - 727 / 106
     - not counted
     - not measured
   * - ``outline_s7``
     - s4, root ``BUFx12f``, margin 15 ps
     - 74.0 / 7.1
     - 778 / 133
     - 1,055
     - 30.11
   * - ``outline_s8``
     - s7, margin 30 ps
     - 55.3 / 6.6
     - 146 / 80
     - 1,057
     - 30.06
   * - ``outline_s9``
     - s7, port-path cells in the fence
     - 72.8 / 3.3
     - 624 / 47
     - 1,066
     - not measured
   * - ``outline_s11``
     - s9, leaves untangled
     - 69.1 / 3.4
     - 652 / 68
     - 1,074
     - 29.67
   * - ``shard_route_16``
     - s11, each chain ending on its end flop nearer the mean
     - 71.8 / 3.1
     - 505 / 49
     - 1,150
     - 29.79
   * - ``outline_s12``
     - s11, margin 30 ps
     - 81.7 / 3.3
     - 610 / 42
     - 1,112
     - 30.08
   * - ``outline_s16``
     - s11 without the root buffer set
     - 57.8 / 3.5
     - 86 / 51
     - 1,142
     - not measured

Top (on the shard of its time):

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup / hold (ps)
     - hold cells
     - SLVT
   * - ``outline_t2``
     - new die, shard of s4
     - 73.7 / 6.0
     - 2,172
     - 25.3%
   * - ``outline_t4``
     - new die, shard of ``shard_route_16``
     - 88.6 / 6.2
     - 2,095
     - 16.9%
   * - ``outline_t3``
     - t4, header gate two tree stages early
     - 53.4 / 5.3
     - 1,359
     - 16.1%
   * - ``outline_t5``
     - t4, root ``BUFx16f`` SLVT
     - 80.0 / 5.7
     - 1,731
     - 26.6%
   * - ``outline_t6``
     - t5 on ``shard_route_16``, chains ending nearer the mean
     - 119.4 / 3.8
     - 1,817
     - 24.6%
   * - ``top_route_20``
     - t6, input-port paths padded against the engine's reference
     - 114.1 / 4.7
     - 1,817 and one pad
     - 24.6%

``outline_t3`` met the hold-cell target but lost 35 ps of setup on the
paths from the shards' outputs to ``u_merge`` and ``u_maint``, whose top
logic came out 74 ps slower after its repair; it was dropped.

New checks seen to fail
-----------------------

``make bump-check-rse_top`` compares ``[power.sources]`` of the sign-off
configuration with what ``scripts/bump_sources.py`` gives for the routed
top. On the new die the list is the same as before, since the bumps and the
M9 straps both stand from the die's origin, and the check passes (104
bumps, 420 VDD and 447 VSS feed points). It failed on two bad inputs: a copy
of a routed top's DEF with the die cut to 382.32 um, and a copy of the
configuration with one feed point taken out.

.. code-block:: text

   bump-sources: 91 bumps, 777 feed points on a 642.276 x 382.32 um die
   bump-sources: FAIL the die holds 91 bumps, not 104
   bump-sources: FAIL 46 VDD bumps, not 52
   bump-sources: FAIL 45 VSS bumps, not 52
   bump-sources: FAIL [power.sources] of signoff/rse_top.toml differs from the DEF's: 23 committed lines not generated, 1 generated lines not committed

   bump-sources: FAIL [power.sources] of stale.toml differs from the DEF's: 1 committed lines not generated, 1 generated lines not committed

The floorplan check now holds every M5 signal pin clear of the M5 straps'
tracks. It passed on release 1.2's top (501 M5 pins clear of 244 straps) and
failed on a copy of that top's DEF with the clock pin moved onto a strap
(``FAIL 501 M5 pins clear of 244 M5 straps, not clk``).

Before and after
----------------

Release 1.2 (``shard_route_15``, ``top_route_19``, ``release_1_2_clone``)
against release 1.3 (``shard_route_16``, ``top_route_20``,
``shard_signoff_7``, ``top_signoff_9`` and the project's own checks on
them):

.. code-block:: text

   figure                                release 1.2              release 1.3
   shard outline (um, um2)               73.818 x 330.48, 24,395  72.792 x 328.32, 23,899
   die (um, um2)                         649.998 x 384.48,        642.276 x 383.13,
                                         249,911                  246,075
   shard pitch, channels (um)            81.792, 7.974            80.784, 7.992
   bumps on the die                      104                      104
   shard utilization                     52.8%                    53.9%
   shard design area (um2)               12,879                   12,887
   engine design area, flow (um2)        198,916                  194,941
   top: cells, taps and macros / core    79.8% of 249,209         79.5% of 245,382
   logic cells, shard / top              25,555 / 22,224          25,892 / 22,546
   hold cells, shard / top               831 / 1,259              1,150 / 1,817 (and one
                                                                  engine-reference pad)
   SLVT share, shard / top               9.1% / 26.6%             12.4% / 24.6%
   shard setup SS / hold FF (ps)         +65.7 / +3.1             +81.8 / +1.5
   top setup SS / hold FF (ps)           +72.6 / +6.1             +112.0 / +4.3
   flat setup SS / hold FF / hold SS     +63.0 / +3.5 / +8.8      +71.7 / +4.7 / +15.1
   skew across the hierarchy SS / FF     87.4 / 58.9              82.4 / 63.8
   shard median clock arrival SS (ps)    315.9                    337.5
   top median clock arrival SS (ps)      541.3                    512.2
   shard power (mW)                      29.88                    29.79
     macro / clock / seq. / comb.        20.42/2.31/4.25/2.90     20.45/2.12/4.19/3.03
   top's own cells (mW)                  16.80                    16.39
     macro / clock / seq. / comb.        1.11/2.23/4.91/8.54      1.11/2.52/4.72/8.04
   engine (mW)                           255.86                   254.71
   shard scan hops, flop to flop (um)    21,357 (147 over 20 um)  16,595 (60 over 20 um)
   shard wire (um)                       406,555                  401,020
   shard global route: first / maze /    49,537 / 767 / 193       51,078 / 505 / 49
     after repair (tracks over)
   top global route: first / maze /      516,920 / 137 / 51       482,355 / 127 / 21
     after repair
   shard IR at 1.25x, VDD / VSS          0.57% / 0.59%            0.44% / 0.47%
   top split-pin IR at 1.25x             1.38% / 1.27%            1.06% / 1.09%
   engine flat IR at 1.25x               1.39% / 1.32%            1.08% / 1.08%
   sign-off's top VSS at the virus power 2.41%                    2.54%

The shard's setup rose by 16 ps and the top's by 39 ps, and no figure of
timing fell by more than 5 ps but the shard's hold at FF (1.6 ps lower,
still met). The top's own cells draw 0.41 mW less and the shard 0.09 mW
less. The shard's hold cells rose by 319, nearly all from the repair on the
global routes (777 against 625), and its SLVT share by 3.3 points.

What was not run
----------------

- The trial runs' power was measured only where the table gives it.
- The budget of the fullest rows was read from the global route after the
  maze passes of ``outline_s11``; no row table was made for the state after
  repair, nor for ``shard_route_16``.
- The engine-reference pad is named ``engine_hold_pad_0``, and ``make
  targets-rse_top``, which counts cells named ``hold*``, leaves it out of its
  1,817.
