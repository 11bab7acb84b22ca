Release 1.2 sign-off
====================

Release 1.2 is commit e5d3d6e (release notes: Barletta-RSE releases, section
Release 1.2).

Fresh clone: make signoff
-------------------------

``git clone`` of the project at commit 2e92a2c beside the specification
folder, ``build`` linked to an empty folder, then ``make signoff
SIGNOFF_ARGS=--record`` (``release_1_2_clone``, 22:24 to 23:51 UTC, signoff
1.6d, flows at 8 threads, beside the project's own sign-off runs of the
shard and the top). Commit e5d3d6e, which the release runs below ran at,
differs from 2e92a2c in runs/signoff.csv and in documents, none of which a
build reads.

The clone rebuilt both levels from an empty folder to the project's layouts:
the routed DEFs of the shard and the top have the MD5 sums ``7586f416...``
and ``e366a555...``, as ``shard_route_15`` and ``top_route_19``. With ``--record`` each level's sign-off wrote its figures
into the clone's runs/signoff.csv; the clone's file came out equal, line
for line, to runs/signoff.csv of commit e5d3d6e, whose figures the
project's own runs ``shard_signoff_6`` and ``top_signoff_8`` recorded.

.. code-block:: text

   SIGNOFF PASS rse_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SCAN FLUSH PASS: 4 chains
   XCHECK PASS
   targets: FAIL utilization 52.8% of the 24395 um2 core is 54% within one point
   targets: ok   831 hold cells, at most 1000 (HB1xp67_ASAP7_75t_R 738, HB2xp67_ASAP7_75t_R 93)
   targets: 1 failures
   ir-map: every rail of rse_shard is within 1.25%
   latency: the shard meets its latency bound
   BENCH PASS
   power-groups: rse_shard 29.88 mW: macro 20.42, clock 2.31, sequential 4.25, combinational 2.90 mW (354 clock instances)
   signoff: checks-rse_shard failed

   OPEN  ir           1 of 2 items passed, 781 s
         fail drop/VSS: 2.414 % (at most 1.4), 15.2 mV at u_shard0 (38.765, 116.39) [open: tool: ...]
   SIGNOFF OPEN rse_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   SCAN FLUSH PASS: 9 chains
   XCHECK PASS
   targets: ok   1259 hold cells, at most 2000 (HB1xp67_ASAP7_75t_R 492, HB2xp67_ASAP7_75t_R 95, HB3xp67_ASAP7_75t_R 153, HB4xp67_ASAP7_75t_R 519)
   targets: all implementation targets are met
   ir-spread: VDD 8.67 mV (1.38%) at 1.25 times, 1.10% at the virus power, at u_dispatch/rebuffer5711 (372.8, 51.6)
   ir-spread: VSS 8.01 mV (1.27%) at 1.25 times, 1.02% at the virus power, at u_dispatch/rebuffer4735 (367.9, 52.4)
   ir-spread: PASS, every rail within 1.4% at the virus power
   ir-map: every rail of rse_top is within 1.75%
   slow   func         63.0          0.0       0        8.8          0.0       0 PASS
   fast   func        232.5          0.0       0        3.5          0.0       0 PASS
   slow   clk      52773     502.8     590.2      87.4 PASS
   fast   clk      52773     317.2     376.0      58.9 PASS
   drc strip: PASS, no marker of the rules ^V[0-9]\.S\. in the strip [0.0, 50.0, 650.0, 58.0]
   BENCH PASS
   power-groups: rse_top own cells 16.80 mW: macro 1.11, clock 2.23, sequential 4.91, combinational 8.54 mW
   power-groups: rse_top 255.86 mW: macro 164.47, clock 20.75, sequential 38.89, combinational 31.75 mW (257 clock instances, 8 x rse_shard)
   ir-flat: VDD worst engine: u_dispatch/rebuffer5711 (BUFx6f_ASAP7_75t_SL) 8.76 mV, 1.39% at (372.8, 51.6)
   ir-flat: VSS worst engine: u_dispatch/rebuffer4735 (BUFx4_ASAP7_75t_SL) 8.30 mV, 1.32% at (367.9, 52.4)
   ir-flat: PASS, every rail within 3% at 1.25 times the virus power

``make signoff`` exited 2, with one failed target: ``checks-rse_shard``,
whose implementation targets fail on the shard's routed utilization (52.8%
against 53% to 55%), a miss listed in signoff/pending as
``shard_utilization``. Every other own check of both levels passed. With the
open IR item on the pending list, the top's SIGNOFF OPEN ends with exit 0,
so the release is not signed off although that command passes. The IR item
was tried again here and in ``top_signoff_8`` and gave the same 2.414% on
VSS at ``u_shard0`` (2.3905% in release 1.1), so the tool item stays open
with the flat and split-pin analyses standing in.

Release bars
------------

``signoff run signoff/rse_shard.toml --release --out
build/signoff_release/rse_shard`` (``shard_release_1_2``) and ``signoff run
signoff/rse_top.toml --release --out build/signoff_release/rse_top``
(``top_release_1_2``) ran side by side in the project's own checkout at
commit e5d3d6e (23:27 to 23:40 and 23:27 to 00:02 UTC), on the layouts of ``shard_route_15``
and ``top_route_19``, with the shard's power from ``shard_signoff_6``.
Under the release bars a pending item is no excuse, so the open IR item
fails the top:

.. code-block:: text

   PASS  record       134 of 134 items passed, 0 s
   SIGNOFF PASS rse_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   FAIL  ir           1 of 2 items passed, 844 s
         fail drop/VSS: 2.414 % (at most 1.4), 15.2 mV at u_shard0 (38.765, 116.39) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 2064 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       135 of 135 items passed, 0 s
   SIGNOFF FAIL rse_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

Every other check passed, the record check compared every figure with
runs/signoff.csv, and the levels check found the shard's GDS judged by its
own run ``shard_signoff_6``.

Landing checks
--------------

``bash .ci/run`` in a fresh clone of commit e5d3d6e with an empty build
folder and an empty HOME (``ci_1_2``, 23:56 to 00:04 UTC) ran the landing
checks of the README:

.. code-block:: text

   === place_shard: PASS (70 s)
   === equivalence_shard: PASS (11 s)
   === early_shard: PASS (123 s)
   === early_top: PASS (46 s)
   === bench_mutants_shard: PASS (456 s)
   === bench_mutants_top: PASS (456 s)
   ci: 12 passed, 0 failed

A first try, with the whole environment emptied (``env -i``, HOME and PATH
set), failed 7 of 12 steps: synthesis reads the flow's folder from
``FLOW_HOME``, which the machine sets and ``env -i`` had removed
(``can't read "::env(FLOW_HOME)"``), and every step after synthesis
followed. It is listed in the README's known weaknesses.
