Release 1.1 sign-off
====================

Release 1.1 is commit 71f569b (release notes: Barletta-RSE releases, section
Release 1.1).

Fresh clone: make signoff
-------------------------

``git clone`` of the project at commit e0eea98 beside the specification
folder, ``build`` linked to an empty folder, then ``make signoff
SIGNOFF_ARGS=--record`` (``release_1_1_clone``, 14:38 to 16:09 UTC,
signoff 1.6d, flows at 8 threads, beside the project's own sign-off of the
top). Commit 71f569b differs from e0eea98 in the top's recorded figures in
runs/signoff.csv, the wording of the ``rse_top:ir`` row in signoff/pending,
documents, pictures and run records, none of which a build reads.

The clone rebuilt both levels from an empty folder to the project's layouts:
the routed DEFs of the shard and the top have the MD5 sums ``27f3333b...``
and ``cb63f688...``, as ``shard_route_14`` and ``top_route_18``. With
``--record`` each level's sign-off wrote its figures into the clone's
runs/signoff.csv, and the record check is then not applicable; the clone's
file came out equal, line for line, to runs/signoff.csv of commit 71f569b,
whose figures the project's own runs ``shard_signoff_4`` and
``top_signoff_6`` recorded.

.. code-block:: text

   SIGNOFF PASS rse_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SCAN FLUSH PASS: 4 chains
   XCHECK PASS
   targets: all implementation targets are met
   ir-map: every rail of rse_shard is within 1.25%
   latency: the shard meets its latency bound
   BENCH PASS
   power-groups: rse_shard 29.59 mW: macro 20.43, clock 2.31, sequential 4.15, combinational 2.70 mW (354 clock instances)

   OPEN  ir           1 of 2 items passed, 921 s
         fail drop/VSS: 2.3905 % (at most 1.4), 15.1 mV at u_shard0 (38.765, 116.39) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 3063 s
   SIGNOFF OPEN rse_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   SCAN FLUSH PASS: 9 chains
   XCHECK PASS
   targets: all implementation targets are met
   ir-spread: VDD 7.27 mV (1.15%) at 1.25 times, 0.92% at the virus power, at u_dispatch/load_slew15475 (291.8, 52.6)
   ir-spread: VSS 7.07 mV (1.12%) at 1.25 times, 0.90% at the virus power, at u_dispatch/rebuffer4409 (291.9, 52.4)
   ir-spread: PASS, every rail within 1.4% at the virus power
   ir-map: every rail of rse_top is within 1.75%
   slow   func         47.1          0.0       0       23.4          0.0       0 PASS
   fast   func        230.0          0.0       0       10.2          0.0       0 PASS
   slow   clk      52773     579.9     642.1      62.3 PASS
   fast   clk      52773     323.0     381.9      58.9 PASS
   drc strip: PASS, no marker of the rules ^V[0-9]\.S\. in the strip [0.0, 50.0, 650.0, 58.0]
   BENCH PASS
   power-groups: rse_top 254.17 mW: macro 164.51, clock 20.75, sequential 38.03, combinational 30.88 mW (367 clock instances, 8 x rse_shard)
   ir-flat: VDD worst engine: u_dispatch/load_slew15475 (BUFx4f_ASAP7_75t_SL) 7.15 mV, 1.14% at (291.8, 52.6)
   ir-flat: VSS worst engine: u_dispatch/rebuffer4409 (BUFx6f_ASAP7_75t_SL) 7.25 mV, 1.15% at (291.9, 52.4)
   ir-flat: PASS, every rail within 3% at 1.25 times the virus power

``make signoff`` reported no failed target. With the open item on the pending
list, SIGNOFF OPEN ends with exit 0, so the release is not signed off although
the command passes.

The shard's timing views, which the top reads, are written in a session a
corner from constraints without the port drivers, as the sign-off command's
notes ask: the fast view gives ``res_hit`` a clock-to-output of 245 ps at the
smallest load, against 443 ps in the slow view and 317 ps in the typical one.

Release bars
------------

``signoff run signoff/rse_shard.toml --release --out
build/signoff_release/rse_shard`` (``shard_release_1_1``) and ``signoff run
signoff/rse_top.toml --release --out build/signoff_release/rse_top``
(``top_release_1_1``) ran side by side in the project's own checkout at
commit 71f569b (15:27 to 15:49 and 15:27 to 16:10 UTC), on the same layouts
and with the shard's power from ``shard_signoff_4``. Under the release bars a
pending item is no excuse, so the open IR item fails the top; every other
check passed, and the record check compared every figure with
runs/signoff.csv:

.. code-block:: text

   PASS  record       134 of 134 items passed, 0 s
   SIGNOFF PASS rse_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   FAIL  ir           1 of 2 items passed, 1383 s
         fail drop/VSS: 2.3905 % (at most 1.4), 15.1 mV at u_shard0 (38.765, 116.39) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 2582 s
   PASS  record       135 of 135 items passed, 0 s
   SIGNOFF FAIL rse_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The IR item was tried again in each of these runs, as in ``top_signoff_6``,
and gave the same 2.3905% on VSS at ``u_shard0``, so the tool item stays
open with the flat and split-pin analyses standing in.

Landing checks
--------------

``bash .ci/run`` in a fresh clone of commit 71f569b with an empty build
folder (``ci_1_1``, 16:14 to 16:23 UTC) ran the landing checks of the README,
the virus of the new window among the benches:

.. code-block:: text

   === early_shard: PASS (82 s)
   === coverage_top: PASS (75 s)
   === bench_mutants_shard: PASS (385 s)
   === bench_mutants_top: PASS (385 s)
   ci: 12 passed, 0 failed

