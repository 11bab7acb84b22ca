Release 1.4 sign-off
====================

Release 1.4 is commit 48d658c (release notes: Barletta-RSE releases, section
Release 1.4). It adds the not-steered drop to the top as a functional ECO on
release 1.3's routed top (run record Not-steered drop: a functional ECO on
release 1.3's routed top).

Fresh clone: make signoff
-------------------------

``git clone`` of the project at commit 48d658c beside the specification
folder, ``build`` linked to an empty folder, then ``make signoff
SIGNOFF_ARGS=--record`` (``release_1_4_clone``, from 14:00 UTC, signoff
1.6d, flows at 8 threads, beside the project's own release runs below).

The run had not ended when this record was last written (17:25 UTC), and
the session that ran it ended before it could; what it had given by then:

- It rebuilt all three layouts from an empty folder byte for byte: the
  routed DEFs of the shard, release 1.3's top and the changed top have the
  MD5 sums ``da7d757e...``, ``db01c74f...`` and ``83fc5a31...``, as
  ``shard_route_16``, ``top_route_20`` and ``top_eco_1``.
- The shard's sign-off and release 1.3's top's sign-off, with ``--record``,
  left the clone's runs/signoff.csv equal to the release commit's.
- The shard's own checks failed on the listed miss ``shard_hold_cells``
  alone, as in release 1.3, and release 1.3's top passed every own check.
- The changed top's sign-off had passed every item up to its IR item, which
  is open as in ``top_eco_signoff_2``, and was in its DRC; its own checks had
  not started.

.. code-block:: text

   SIGNOFF PASS rse_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SCAN FLUSH PASS: 4 chains
   XCHECK PASS
   targets: FAIL 1150 hold cells, at most 1000 (BUFx2_ASAP7_75t_R 7, HB1xp67_ASAP7_75t_R 1009, HB2xp67_ASAP7_75t_R 126, HB3xp67_ASAP7_75t_R 8)
   ir-map: every rail of rse_shard is within 1.25%
   latency: the shard meets its latency bound
   power-groups: rse_shard 29.79 mW: macro 20.45, clock 2.12, sequential 4.19, combinational 3.03 mW (315 clock instances)
   signoff: checks-rse_shard failed
   OPEN  ir           1 of 2 items passed, 1759 s
   PASS  drc          3 of 3 items passed, 3543 s
   SIGNOFF OPEN rse_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   SCAN FLUSH PASS: 9 chains
   XCHECK PASS
   targets: all implementation targets are met
   ir-spread: PASS, every rail within 1.4% at the virus power
   slow   func         71.7          0.0       0       15.1          0.0       0 PASS
   fast   func        255.8          0.0       0        4.7          0.0       0 PASS
   slow   clk      52773     484.9     567.2      82.4 PASS
   fast   clk      52773     301.0     364.8      63.8 PASS
   drc strip: PASS, no marker of the rules ^V[0-9]\.S\. in the strip [0.0, 51.0, 643.0, 59.0]
   BENCH PASS
   power-groups: rse_top own cells 16.39 mW: macro 1.11, clock 2.52, sequential 4.72, combinational 8.04 mW
   ir-flat: PASS, every rail within 3% at 1.25 times the virus power
   bump-sources: PASS signoff/rse_top.common.toml feeds the 104 bumps of the DEF, 420 VDD and 447 VSS feed points
   PASS  frozen       7 of 7 items passed, 259 s
   OPEN  ir           1 of 2 items passed, 1203 s

The fresh-clone run of release 1.4 is therefore not complete: the changed
top's sign-off verdict, its recorded figures and its own checks in the clone
were not seen. A whole ``make signoff`` now takes about four hours on this
machine, since the three sign-offs and the flat drop analyses run one after
another; it must start early in a session.

Release bars
------------

``signoff run signoff/rse_shard.toml --release --out ...``
(``shard_release_1_4``) and ``signoff run
signoff/rse_top_not_steered_drop.toml --release --out ...``
(``top_eco_release_1_4``) ran side by side in the project's own checkout at
commit 48d658c with only the release notes changed, on the layouts of
``shard_route_16`` and ``top_eco_1`` as rebuilt in this checkout, with the
shard's power from ``shard_signoff_8``, beside the fresh clone. Under the
release bars a pending item is no excuse, so the open IR item fails the
changed top:

.. code-block:: text

   PASS  record       134 of 134 items passed, 0 s
   SIGNOFF PASS rse_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 231 s
   FAIL  ir           1 of 2 items passed, 2609 s
         fail drop/VSS: 2.5395 % (at most 1.4), 16 mV at u_shard6 (523.11, 116.867) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 5102 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       135 of 135 items passed, 0 s
   SIGNOFF FAIL rse_top_not_steered_drop (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults

The shard's run took 14:00 to 14:43 UTC and the changed top's 14:00 to 15:26
UTC. Every other check passed; the record checks compared every figure with
runs/signoff.csv of the release commit, and the levels check found the
shard's GDS judged by its own run.

Landing checks
--------------

``bash .ci/run`` in a fresh clone of commit 9b9dd2a with an empty build
folder, with the whole environment emptied but for an empty HOME and the
PATH (``env -i``; ``ci_1_4``, 13:44 to 13:54 UTC, alone on the machine but
for the changed top's flat drop analysis). Commit 9b9dd2a is two commits
before the release commit, which changed only documents, signoff/pending and
runs/signoff.csv, none of which the landing checks read.

.. code-block:: text

   === sram_power: PASS (0 s)
   === place_shard: PASS (59 s)
   === equivalence_shard: PASS (8 s)
   === floorplan_shard: PASS (4 s)
   === early_shard: PASS (117 s)
   === shard_views: PASS (13 s)
   === synth_top: PASS (6 s)
   === early_top: PASS (51 s)
   === coverage_shard: PASS (166 s)
   === coverage_top: PASS (94 s)
   === eco_copy: PASS (0 s)
   === eco_bench: PASS (73 s)
   === bench_mutants_shard: PASS (591 s)
   === bench_mutants_top: PASS (591 s)
   ci: 14 passed, 0 failed

The changed top's step, ``signoff run signoff/rse_top_not_steered_drop.toml
--only lock,design,bench`` on the patched copy, gave ``SIGNOFF PARTIAL
rse_top_not_steered_drop (not signed off): 3 passed`` (lock 2 of 2, design
14 of 14, bench 15 of 15). The whole run took 9 minutes 58 seconds.

What was not run
----------------

- Release 1.3's top under the release bars; its ordinary sign-off ran in the
  clone and as ``top_signoff_10``.
- Sign-off's DRC of the top with other seeds; the kit's deck on the whole
  strip along the shards' south edge covers the windows there.
- The release runs shared the machine with the clone, so their times are not
  those of a quiet machine.
