Closure sign-off
================

``closure_clone``: ``git clone`` of the project at commit 5163ad9 beside the
specification folder, ``build`` linked to an empty folder, then ``make
signoff SIGNOFF_ARGS=--record`` (04:01 to 06:01 UTC, signoff 1.6d, flows at
8 threads). Commit 5163ad9 differs from 8b5a34b, at which ``shard_route_14``
and ``top_route_18`` were built, only in run records, the pending list and
the Makefile's ``SIGNOFF_ARGS``. The clone rebuilt both levels from an empty
folder to the same layouts as the project's own build and the trial build:
the routed DEFs of the shard and of the top have the MD5 sums
``27f3333b...`` and ``cb63f688...`` in all three.

With ``--record`` each level's sign-off wrote its figures into the clone's
runs/signoff.csv, which is committed as it came out; the record check itself
is then not applicable. ``make signoff`` reported no failed target.

.. code-block:: text

   SIGNOFF PASS rse_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SCAN FLUSH PASS: 4 chains
   XCHECK PASS
   targets: all implementation targets are met
   ir-map: every rail of rse_shard is within 1.25%
   latency: the shard meets its latency bound

   OPEN  ir           1 of 2 items passed, 1313 s
         fail drop/VSS: 2.1503 % (at most 1.4), 13.5 mV at u_shard0 (38.765, 116.39) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 3524 s
   SIGNOFF OPEN rse_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   SCAN FLUSH PASS: 9 chains
   XCHECK PASS
   targets: all implementation targets are met
   ir-spread: VDD 5.50 mV (0.87%) at 1.25 times, 0.70% at the virus power, at FILLER_7_7178 (387.6, 3.0)
   ir-spread: VSS 6.22 mV (0.99%) at 1.25 times, 0.79% at the virus power, at clkbuf_2_1__f_u_ingress__0813_ (334.2, 3.8)
   ir-spread: PASS, every rail within 1.4% at the virus power
   ir-map: every rail of rse_top is within 1.75%
   slow   func         47.1          0.0       0       23.4          0.0       0 PASS
   fast   func        230.0          0.0       0       10.2          0.0       0 PASS
   slow   clk      52773     579.9     642.1      62.3 PASS
   fast   clk      52773     323.0     381.9      58.9 PASS
   drc strip: PASS, no marker of the rules ^V[0-9]\.S\. in the strip [0.0, 50.0, 650.0, 58.0]

Main figures (runs/signoff.csv):

.. list-table::
   :header-rows: 1

   * - figure
     - shard
     - top
   * - setup at SS, hold at FF
     - +64.5 ps, +7.0 ps
     - +57.4 ps, +12.0 ps (with the shard views)
   * - power at the virus load, SS
     - 26.6 mW
     - 225.6 mW with its eight shards
   * - cell area, wire length
     - 4,447.6 um2, 391,430 um
     - 3,757.8 um2, 790,671 um
   * - coverage, lines and branches
     - 99.8%, 99.7%
     - 99.9%, 99.8%
   * - mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 20 of 20

The IR map of the top's own analysis names ``clkbuf_leaf_14_u_ingress__0813_``
as the worst VDD instance (5.5 mV; the worst node is a filler's pin beside
it) and ``clkbuf_2_1__f_u_ingress__0813_`` on VSS (6.22 mV). Sign-off's DRC
ran on 507 of the top's 2,535 windows, its default draw; the strip check
covers the whole south edge of the shards.

``make ci`` in fresh clones of f2d8c75 and a9e8b0b (``bash .ci/run``, empty
HOME): ``ci: 12 passed, 0 failed`` both times.
