Release 1.3 sign-off
====================

Release 1.3 is commit 193c1d1 (release notes: Barletta-RSE releases, section
Release 1.3).

Fresh clone: make signoff
-------------------------

``git clone`` of the project at commit 193c1d1 beside the specification
folder, ``build`` linked to an empty folder, then ``make signoff
SIGNOFF_ARGS=--record`` (``release_1_3_clone``, 05:44 to 07:09 UTC, signoff
1.6d, flows at 8 threads, beside the project's own release runs below and,
for its first ten minutes, the landing checks).

The clone rebuilt both levels from an empty folder to the project's layouts:
the routed DEFs of the shard and the top have the MD5 sums ``da7d757e...``
and ``db01c74f...``, as ``shard_route_16`` and ``top_route_20``. With
``--record`` each level's sign-off wrote its figures into the clone's
runs/signoff.csv; the clone's file came out equal, line for line, to
runs/signoff.csv of commit 193c1d1, which the project's own runs
``shard_signoff_7`` and ``top_signoff_9`` recorded.

.. code-block:: text

   SIGNOFF PASS rse_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SCAN FLUSH PASS: 4 chains
   XCHECK PASS
   targets: ok   utilization 53.9% of the 23899 um2 core is 54% within one point
   targets: FAIL 1150 hold cells, at most 1000 (BUFx2_ASAP7_75t_R 7, HB1xp67_ASAP7_75t_R 1009, HB2xp67_ASAP7_75t_R 126, HB3xp67_ASAP7_75t_R 8)
   ir-map: every rail of rse_shard is within 1.25%
   latency: ok   9 cycles without a retry, at most 9
   BENCH PASS
   power-groups: rse_shard 29.79 mW: macro 20.45, clock 2.12, sequential 4.19, combinational 3.03 mW (315 clock instances)
   signoff: checks-rse_shard failed

   OPEN  ir           1 of 2 items passed, 852 s
         fail drop/VSS: 2.5395 % (at most 1.4), 16 mV at u_shard6 (523.11, 116.867) [open: tool: ...]
   SIGNOFF OPEN rse_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   SCAN FLUSH PASS: 9 chains
   XCHECK PASS
   targets: ok   1817 hold cells, at most 2000 (HB1xp67_ASAP7_75t_R 503, HB2xp67_ASAP7_75t_R 597, HB3xp67_ASAP7_75t_R 599, HB4xp67_ASAP7_75t_R 118)
   ir-spread: VDD 6.70 mV (1.06%) at 1.25 times, 0.85% at the virus power, at rebuffer2818 (367.1, 52.6)
   ir-spread: VSS 6.84 mV (1.09%) at 1.25 times, 0.87% at the virus power, at u_dispatch/rebuffer4692 (287.2, 53.5)
   ir-spread: PASS, every rail within 1.4% at the virus power
   slow   func         71.7          0.0       0       15.1          0.0       0 PASS
   fast   func        255.8          0.0       0        4.7          0.0       0 PASS
   slow   clk      52773     484.9     567.2      82.4 PASS
   fast   clk      52773     301.0     364.8      63.8 PASS
   drc strip: PASS, no marker of the rules ^V[0-9]\.S\. in the strip [0.0, 51.0, 643.0, 59.0]
   BENCH PASS
   power-groups: rse_top own cells 16.39 mW: macro 1.11, clock 2.52, sequential 4.72, combinational 8.04 mW
   power-groups: rse_top 254.71 mW: macro 164.72, clock 19.51, sequential 38.20, combinational 32.28 mW (301 clock instances, 8 x rse_shard)
   ir-flat: VDD worst engine: rebuffer2818 (BUFx3_ASAP7_75t_L) 6.80 mV, 1.08% at (367.1, 52.6)
   ir-flat: VSS worst engine: u_dispatch/rebuffer4692 (BUFx6f_ASAP7_75t_SL) 6.83 mV, 1.08% at (287.2, 53.5)
   ir-flat: PASS, every rail within 3% at 1.25 times the virus power
   bump-sources: PASS signoff/rse_top.toml feeds the 104 bumps of the DEF, 420 VDD and 447 VSS feed points

``make signoff`` exited 2, with one failed target: ``checks-rse_shard``,
whose implementation targets fail on the shard's 1,150 hold cells against
at most 1,000, a miss listed in signoff/pending as ``shard_hold_cells``.
Every other own check of both levels passed, the flat timing in both modes
and the shift mode's rows too (not shown). With the open IR item on the
pending list, the top's SIGNOFF OPEN ends with exit 0, so the release is not
signed off although that command passes. The IR item was tried again here
and in ``top_signoff_9`` and gave the same 2.5395% on VSS at ``u_shard6``
(2.414% at ``u_shard0`` in release 1.2), so the tool item stays open with
the flat and split-pin analyses standing in.

Release bars
------------

``signoff run signoff/rse_shard.toml --release --out ...`` (``shard_release_1_3``)
and ``signoff run signoff/rse_top.toml --release --out ...``
(``top_release_1_3``) ran side by side in the project's own checkout at
commit 193c1d1 with only the README changed (05:52 to 06:09 and 05:52 to 06:40
UTC), on the layouts of ``shard_route_16`` and ``top_route_20``, with the
shard's power from ``shard_signoff_7``. Under the release bars a pending
item is no excuse, so the open IR item fails the top:

.. code-block:: text

   PASS  record       134 of 134 items passed, 0 s
   SIGNOFF PASS rse_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1160 s
         fail drop/VSS: 2.5395 % (at most 1.4), 16 mV at u_shard6 (523.11, 116.867) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 2966 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       135 of 135 items passed, 0 s
   SIGNOFF FAIL rse_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

Every other check passed, the record check compared every figure with
runs/signoff.csv, and the levels check found the shard's GDS judged by its
own run ``shard_signoff_7``.

Landing checks
--------------

``bash .ci/run`` in a fresh clone of commit 193c1d1 with an empty build
folder, run with the whole environment emptied but for an empty HOME and
the PATH (``env -i``; ``ci_1_3``, 05:44 to 05:54 UTC), ran the landing
checks of the README. Release 1.2's landing checks had failed so, since
synthesis read the flow's folder from the environment; synthesis now takes
the build's default.

.. code-block:: text

   === place_shard: PASS (51 s)
   === equivalence_shard: PASS (7 s)
   === early_shard: PASS (112 s)
   === synth_top: PASS (11 s)
   === early_top: PASS (48 s)
   === coverage_shard: PASS (137 s)
   === coverage_top: PASS (169 s)
   === bench_mutants_shard: PASS (556 s)
   === bench_mutants_top: PASS (556 s)
   ci: 12 passed, 0 failed

What was not run
----------------

- Sign-off's DRC of the top with other seeds; the kit's deck on the whole
  strip along the shards' south edge covers the windows there.
- The release runs and the landing checks shared the machine with the
  clone, so their times are not those of a quiet machine.
