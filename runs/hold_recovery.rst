Hold recovery
=============

Release 1.2 recovers the hold padding of release 1.1 at its causes, on the
same RTL, outlines and constraints. The diagnosis is in the runs record Hold
census of release 1.1; this record gives the fixes, the attempts that were
judged and dropped, and the figures before and after.

Runs
----

- ``shard_route_15`` and ``top_route_19``: the build of commit e8745a1 at
  8 threads from an empty folder (the shard was built once more from its
  floorplan at that commit, since the wire-value script that every step
  reads had changed; its layout came out the same). Counted by ``make
  hold-census-LEVEL`` and ``make targets-LEVEL``.
- ``shard_signoff_5`` and ``top_signoff_7``: ``make signoff
  SIGNOFF_ARGS=--record`` on those layouts, which recorded the figures of
  runs/signoff.csv.
- The variants below ran at 4 threads in build folders of their own, each
  with one setting changed on the command line; their folders are not kept.
  The shard's variants A to E ran in an earlier build of the same scripts,
  before the census tables had their final form.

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
   header registers 14.9 ps before the mean (-18.3 to +4.2 ps), inside
   sign-off's window for registers on port paths (30 ps). Two stages, tried
   in the shard, cost 25 ps of setup (variant C). The plan's section Clocks
   derives the need: about 33 ps a header bit, which one ``HB4xp67`` covers.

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
     - kept (``top_route_19``, the same figures at 8 threads)
   * - T6
     - T4 with a global-route hold margin of -30 ps
     - 1,291
     - 61.2
     - dropped: setup

A first attempt that left hold to the global routes (no hold repair after
the tree) gave the top 2,165 hold cells and 21.4 ps of setup, and was
dropped.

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
     - 1,287 (5,553)
     - 801 / 0 / 486 (2,320 / 2,593 / 640)
     - 0 (2,363 on 1,546)
     - 1,284 on 923 (3,115 on 1,131): u_ingress 1,152 on 797, u_maint 96
       on 94
     - 3 on 3 (75 on 73)

Scan hops: in the shard 5,792 hops join flops of one leaf and 230 join two
leaves, of which 4 take 5 hold cells; at the top 4,036 and 156, none
padded (release 1.1: 1,991 and 4,030 in the shard with 1,596 padded, 1,362
and 2,830 at the top with 1,541 padded). 88 of the shard's and 70 of the
top's hops between leaves capture on a leaf clocked 0 to 15 ps later, where
the walk passes from one branch to the next.

What stays
----------

- The header bits still carry 1.45 cells each. A bit traced at FF on the
  routed top meets hold by 22.4 ps with an ``HB4xp67`` from the repair
  after the tree and an ``HB1xp67`` from the repair on the extracted routes,
  where the need was 33.1 ps: the second cell was not needed on the final
  routes. That repair runs after the top's clock balance on its own
  extraction of the routed top, before the changed nets are routed again;
  why it read the bit short was not traced.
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
