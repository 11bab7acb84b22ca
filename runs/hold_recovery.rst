Hold recovery
=============

Release 1.2 recovers the hold padding of release 1.1 at its causes, on the
same RTL, outlines and constraints. The diagnosis is in the runs record Hold
census of release 1.1; this record gives the fixes, the attempts that were
judged and dropped, and the figures before and after.

Runs
----

- ``shard_route_15`` and ``top_route_19``: the build of commits e8745a1
  (shard) and 84a920c (top) at 8 threads. The shard was built from an empty
  folder, and once more from its tree stage at 84a920c, whose step keys had
  changed, to the same routed DEF. Counted by ``make hold-census-LEVEL`` and
  ``make targets-LEVEL``.
- ``shard_signoff_6`` and ``top_signoff_8``: ``signoff run`` with
  ``--record`` and the project's own checks on those layouts, which wrote
  the figures of runs/signoff.csv. ``shard_signoff_5`` was the same
  sign-off of the shard on its first build. ``top_signoff_7`` is not a
  result: the shard's GDS had been written again (the same DEF, a new date
  in the GDS header) after ``shard_signoff_5``, so the levels check failed,
  the top took the shards at 0 mW and its IR item passed on the top's own
  16.8 mW.
- ``release_1_2_clone``: ``make signoff SIGNOFF_ARGS=--record`` in a fresh
  clone (run record Release 1.2 sign-off).
- The variants below ran at 4 threads in build folders of their own, each
  with one setting changed on the command line; their folders are not kept.
  The shard's variants A to D ran in an earlier build of the same scripts,
  before the census tables had their final form. Power of a variant was
  measured by ``signoff run --only power`` in a worktree whose build folder
  held that variant; release 1.1's shard was rebuilt at its commit 71f569b
  for the same measure (routed DEF MD5 27f3333b, as ``shard_route_14``).

Causes and fixes
----------------

Scan hops between leaves
   The chains were stitched by location after global placement, before the
   tree existed, and two hops in three joined flops on different leaves,
   whose separate clock paths take the early and late derates in full. Now,
   once the tree is built and before timing repair, every chain is taken
   apart and stitched again in the order of a walk of the tree
   (``flow/scripts/scan_restitch.tcl``): flops of one leaf together, nearest
   first, and the children of each tree cell latest first. The chains keep
   their count, port ends, clocks and equal lengths; the shards' chains stay
   joined as the RTL joins them. No lockup latch is needed (each chain holds
   one clock, falling-edge flops last). Scan flush passes through every
   chain of both levels.

Header and command capture
   An input port's hold check counts from the mean clock arrival, early
   derated, with a minimum input delay of zero, while the capturing register
   is late derated and sits behind a clock gate. The gates of the shard's
   command registers and the top's header registers now take their clock one
   tree stage up (``flow/scripts/clock_advance.tcl``), which puts the
   header registers 15.0 ps before the mean (-18.0 to +4.1 ps), inside
   sign-off's window for registers on port paths (30 ps). Two stages, tried
   in the shard, cost 25 ps of setup (variant C). The Barletta-RSE specification, section Clocks,
   derives the need: about 29 ps a header bit, which one delay cell covers.

Estimates of the repairs
   The top's repair on the global routes read the header registers' clock
   150 ps late against the extraction (512 against 356 ps at FF on one
   bit), and gave each header bit a second and third delay cell: with one
   ``HB4xp67``, a header bit read -34.3 ps on the global routes of the tree
   stage's database and about 0 ps on the extracted routes. The top now
   takes its estimates from the extraction rules (a hook in tools/), and its
   repair on the global routes leaves ends up to 15 ps short of hold to the
   repair on the extracted routes, which even from the rules the header
   bits read short of their extracted slack.

Margins
   The hold margin is the measured difference between the flow's and
   sign-off's fast-corner hold on release 1.1: 3 ps in the shard (10.0
   against 7.0 ps) and 1 ps at the top (12.3 against 12.0 ps), in place of
   10 ps, at every repair stage, on top of the 8 ps hold uncertainty. The
   repairs choose among ``HB1xp67`` to ``HB4xp67``, so a need is met by a
   cell sized to it; the census shows one to one and a half cells an end.
   The shard repairs setup with a margin of 30 ps, since with the lower hold
   margin and none it ended 7 ps below release 1.1's flow slack (variant B).

Attempts
--------

Shard (flow figures of the routed shard; release 1.1: 2,697 hold cells,
setup 58.2 ps at SS):

.. list-table::
   :header-rows: 1

   * - variant
     - settings
     - hold cells
     - setup SS (ps)
     - judged
   * - A
     - restitch, command gate and ``lookup_key_q`` leaves two stages up
     - 682
     - 47.5
     - dropped: registers 31 ps before the mean, setup
   * - B
     - restitch, command gate one stage up, no setup margin
     - 745
     - 51.0
     - dropped: setup
   * - C
     - restitch, command gate two stages up
     - not counted
     - 32.6
     - dropped: setup
   * - E
     - B with a setup margin of 30 ps
     - 831
     - 63.0
     - kept (``shard_route_15``)
   * - P1
     - E with one sized delay cell a bit at the port and SRAM ends before
       the repair after the tree
     - 693
     - 59.3
     - dropped: setup; the repair on the global routes still gave the
       ``lookup_key_q`` bits a second cell
   * - S2
     - E with estimates from the extraction rules
     - not counted
     - 47.8
     - dropped: setup

Top (flow figures of the routed top on the shard of ``shard_route_15``;
release 1.1: 5,553 hold cells):

.. list-table::
   :header-rows: 1

   * - variant
     - settings
     - hold cells (header bits)
     - setup SS (ps)
     - judged
   * - main 1
     - restitch, header gate one stage up, margin 1 ps
     - 2,348 (1,970 on 809)
     - 58.3
     - over 2,000: the global-route repair padded the header bits again
   * - T2
     - main 1 with one sized delay cell a header bit before the repair
     - 2,415 (2,242 on 809)
     - 57.6
     - dropped: the global-route repair padded on top of it
   * - T3
     - main 1 with a global-route hold margin of -30 ps
     - 2,003 (1,796 on 808)
     - 61.5
     - dropped: over 2,000
   * - T4
     - main 1 with estimates from the extraction rules
     - 1,503 (1,294 on 799)
     - 59.5
     - met; the global routes still added 668
   * - T5
     - T4 with a global-route hold margin of -15 ps
     - 1,287 (1,152 on 797)
     - 66.9
     - kept; at 8 threads the same figures. Its sign-off gave +62.4 ps at
       SS and +7.2 ps at FF, but flat with the shards +38.1 ps at SS and a
       skew of 98.5 ps (see below)
   * - T6
     - T4 with a global-route hold margin of -30 ps
     - 1,291
     - 61.2
     - dropped: setup

   * - I
     - T5 with the shards' clock pins balanced by the median arrival of
       their registers
     - 1,259 (1,044 on 792)
     - 74.8
     - kept (``top_route_19``, the same figures at 4 and 8 threads); flat
       +63.0 ps at SS, skew 87.4 ps

A first attempt that left hold to the global routes (no hold repair after
the tree) gave the top 2,165 hold cells and 21.4 ps of setup, and was
dropped.

Flat timing and the shards' balance
-----------------------------------

On T5 the top's own sign-off met setup by +62.4 ps, but flat timing with
the eight shards gave +38.1 ps at SS, against release 1.1's +47.1 ps, and a
skew of 98.5 ps. The worst flat path is ``desc_ready`` into
``u_outq/outstanding[4]``, whose input delay counts from the mean arrival of
all registers, shards included; the shards' registers arrived after the
top's. The top balances each shard's clock pin by the shard's insertion
delay, which it took as the mean of the shortest and longest clock paths of
the shard's slow view: 282.8 ps. With the command registers clocked a stage
early the shortest path is theirs, and the median arrival of the shard's
6,071 registers is 315.9 ps at SS. The routed shard's views now give that
median beside each timing view, and the top balances by it
(``flow/scripts/clock_balance.tcl``, variant I): flat setup at SS +63.0 ps,
hold at FF +3.5 ps, skew 87.4 ps at SS and 58.9 ps at FF. The earliest
sinks are now the header registers clocked a stage early (547.8 ps at SS),
and the latest a shard's SRAM (about 635 ps).

Power
-----

Sign-off's power at the virus window (SS), split by ``make
power-groups-LEVEL`` and, for the shard, by cell class from sign-off's
instance table:

.. code-block:: text

   shard, mW                release 1.1   release 1.2   change
   clock tree buffers          2.174         2.179       +0.005
   flops                       4.154         4.247       +0.093   LVT flops 211 -> 483
   SLVT logic                  0.339         0.757       +0.418   cells 1,220 -> 2,259
   RVT and LVT logic           2.288         2.085       -0.203
   hold cells                  0.076         0.059       -0.017   2,697 -> 831
   clock gates                 0.133         0.135       +0.002
   macros                     20.425        20.420       -0.005
   total                      29.590        29.881       +0.291

The hold cells drew little in release 1.1, since most stood on scan inputs
that switch only when the flop before them does. The shard's power rose
because the setup repair, which keeps its sign-off setup at +65.7 ps,
moved cells to the faster thresholds. Three attempts at the shard's power
missed:

.. list-table::
   :header-rows: 1

   * - variant
     - settings
     - power (mW)
     - setup SS (ps)
   * - V2
     - E with a setup margin of 15 ps
     - 30.04
     - 66.2 (flow)
   * - R2
     - E with a power recovery after the tree, setup margin 30 ps
     - 30.12
     - 61.6 (sign-off)
   * - R3
     - V2 with the same recovery
     - not measured
     - 49.9 (flow)

Without a setup margin the shard ended at 51.0 ps in the flow (B), and at
42.7 ps without the command gate clocked early as well (V1, 9.0% and 9.1%
SLVT in every variant but release 1.1's 4.7%), so the setup that the
recovery costs is not caused by the early command registers alone; what
else lowered the shard's setup before repair was not found. The item is in
signoff/pending (``shard_power``). The top's own cells draw 16.80 mW against release 1.1's 17.46 mW
(``top_signoff_8``: macro 1.11 (1.07), clock 2.23 (2.27), sequential 4.91 (4.83), combinational 8.54 (9.28); release 1.1's groups are
the engine's less eight shards), and the engine 255.86 mW against 254.17 mW.

Before and after
----------------

Release 1.1 (``shard_route_14``, ``top_route_18``, its sign-off runs) against
release 1.2 (``shard_route_15``, ``top_route_19``, ``shard_signoff_6``,
``top_signoff_8`` and their own checks):

.. code-block:: text

   figure                              release 1.1          release 1.2
   shard hold cells                    2,697                831
     on SI / on D / other              1,964 / 571 / 162    7 / 593 / 231
   top hold cells                      5,553                1,259
     on SI / on D / other              2,363 / 3,115 / 75   0 / 1,257 / 2
   engine hold cells                   27,129               7,907
   shard routed cells, with taps       27,158, 30,363       25,555, 28,760
   top routed cells, with taps         27,051, 30,136       22,224, 25,309
   shard cell area (sign-off)          4,447.6 um2          4,358.6 um2
   shard design area (flow)            12,968 um2           12,879 um2
   top design area with shards         199,362 um2          198,916 um2
   shard power                         29.59 mW             29.88 mW
     macro/clock/seq/comb              20.43/2.31/4.15/2.70 20.42/2.31/4.25/2.90
   top's own cells                     17.46 mW             16.80 mW
     macro/clock/seq/comb              1.07/2.27/4.83/9.28  1.11/2.23/4.91/8.54
   engine                              254.17 mW            255.86 mW
   shard setup SS / hold FF            +64.5 / +7.0 ps      +65.7 / +3.1 ps
   top setup SS / hold FF              +57.4 / +12.0 ps     +72.6 / +6.1 ps
   flat setup SS / hold FF             +47.1 / +10.2 ps     +63.0 / +3.5 ps
   skew across the hierarchy SS / FF   62.3 / 58.9 ps       87.4 / 58.9 ps
   shard drop VDD / VSS (1.25x)        0.61 / 0.59%         0.57 / 0.59%
   top drop, split pins VDD / VSS      1.15 / 1.12%         1.38 / 1.27%
   engine drop flat VDD / VSS          1.14 / 1.15%         1.39% / 1.32%
   sign-off's top VSS drop (virus)     2.39%                2.41%

The top's split-pin drop rose with the shards' power and the top's own
cells moved by the repairs; both levels' drops stay within their shares.

Where the hold cells stand
--------------------------

``make hold-census-LEVEL`` on ``shard_route_15`` and ``top_route_19``
(release 1.1 in brackets, from the census of release 1.1):

.. list-table::
   :header-rows: 1

   * - level
     - hold cells
     - after the tree / global routes / routed database
     - on SI
     - on D
     - other
   * - rse_shard
     - 831 (2,697)
     - 206 / 625 / 0 (1,027 / 1,649 / 21)
     - 7 on 5 pins (1,964 on 1,606)
     - 593 on 387 (571 on 436): ``lookup_key_q`` 328 on 164, ways 201
       on 177, u_engine 64 on 46
     - 231 on 141 (150 on 112), before the SRAM pins
   * - rse_top
     - 1,259 (5,553)
     - 811 / 0 / 448 (2,320 / 2,593 / 640)
     - 0 (2,363 on 1,546)
     - 1,257 on 963 (3,115 on 1,131): u_ingress 1,044 on 792, u_maint 167
       on 131
     - 2 on 2 (75 on 73)

Scan hops: in the shard 5,792 hops join flops of one leaf and 230 join two
leaves, of which 4 take 5 hold cells; at the top 4,036 and 156, none
padded (release 1.1: 1,991 and 4,030 in the shard with 1,596 padded, 1,362
and 2,830 at the top with 1,541 padded). 88 of the shard's and 70 of the
top's hops between leaves capture on a leaf clocked 0 to 15 ps later, where
the walk passes from one branch to the next.

What stays
----------

- The header bits still carry 1.3 cells each (1,044 on 792). Bit 918,
  traced at FF on ``top_route_19``, needs 28.7 ps and has one
  ``HB4xp67`` from the repair after the tree, which gives 41.9 ps: 13.2 ps
  more than needed. On T5's layout the same bit had a second cell
  (``HB1xp67``) from the repair on the extracted routes and 22.4 ps to
  spare; why that repair read it short was not traced.
- The SRAMs' inputs in the shard hold 231 cells (150 in release 1.1): the
  SRAM views ask for hold at every corner, and the restitched chains and the
  lower margin moved those needs to the global routes.
- The shard's global routes overflow more than release 1.1's: 767 tracks
  over the adjusted capacity after global routing and 193 after its repair
  (131 and 85 in release 1.1), with 49,537 in the first routes (41,153).
  Detailed routing ends with no violation. The restitched chains run leaf
  by leaf rather than by location, which the first routes see; this was not
  measured apart from the other changes.
- Shard utilization: the routed shard fills 52.8% of its core (53.2% in
  release 1.1), since the outline is kept and 1,866 hold cells are gone;
  the target of 54% within one point is missed by 0.2 points.
