Release 1.5 sign-off
====================

Release 1.5 is commit d17dd6d (release notes: Barletta-RSE releases, section
Release 1.5). Both levels are laid out anew from the mended RTL (run records
Shard routing: a threshold swap on the extracted routes, and Top routing: the
header registers' early clock, the port reference and the SLVT share).

Project build
-------------

The project's build folder at commit 1947cc3 gave the layouts of record,
``shard_route_20`` (routed DEF MD5 ``0d0bf8b7``) and ``top_route_29``
(``4344bfee``), the same as a scratch build folder at 6 threads. On them
``make signoff-rse_shard SIGNOFF_ARGS=--record`` (``shard_signoff_12``) and
``make signoff-rse_top SIGNOFF_ARGS=--record`` (``top_signoff_13``) wrote
runs/signoff.csv, and ``make checks-rse_shard checks-rse_top``
(``checks_1_5``) ran the project's own checks.

.. code-block:: text

   SIGNOFF PASS rse_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  ir           1 of 2 items passed, 566 s
         fail drop/VSS: 2.5394 % (at most 1.4), 16 mV at u_shard6 (523.11, 116.867) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 1660 s
   SIGNOFF OPEN rse_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   targets: FAIL 1127 hold cells, at most 1000 (BUFx2_ASAP7_75t_R 2, HB1xp67_ASAP7_75t_R 922, HB2xp67_ASAP7_75t_R 184, HB3xp67_ASAP7_75t_R 19)
   ir-map: every rail of rse_shard is within 1.25%
   latency: the shard meets its latency bound
   power-groups: rse_shard 29.79 mW: macro 20.41, clock 2.16, sequential 4.25, combinational 2.96 mW (336 clock instances)
   SCAN FLUSH PASS: 9 chains
   XCHECK PASS
   targets: ok   1451 hold cells, at most 2000
   ir-spread: PASS, every rail within 1.4% at the virus power
   slow   func         54.9          0.0       0        5.0          0.0       0 PASS
   fast   func        222.6          0.0       0        6.9          0.0       0 PASS
   slow   clk      53054     610.4     704.6      94.2 PASS
   fast   clk      53054     353.3     432.0      78.7 PASS
   drc strip: PASS, no marker of the rules ^V[0-9]\.S\. in the strip [0.0, 51.0, 643.0, 59.0]
   power-groups: rse_top own cells 15.31 mW: macro 1.11, clock 2.22, sequential 4.57, combinational 7.41 mW
   ir-flat: PASS, every rail within 3% at 1.25 times the virus power
   bump-sources: PASS signoff/rse_top.common.toml feeds the 104 bumps of the DEF, 420 VDD and 447 VSS feed points

The first sign-off of the top on the layout before the final port padding
(``top_signoff_12``) failed one item, hold at FF by 3.5 ps on
``hdr_data[693]``; that run was stopped in its DRC, and its record was not
kept. ``make handoff`` on the same build checked every chain's length and
sense against the integration notes.

Fresh clone: make signoff
-------------------------

``git clone`` of the project at commit d17dd6d beside the specification
folder, ``build`` linked to an empty folder, then ``make signoff
SIGNOFF_ARGS=--record`` (``release_1_5_clone``, 09:24 to 10:28 UTC, flows at
8 threads, beside the landing checks for its first eight minutes).

- Both routed DEFs came out byte for byte: ``0d0bf8b7...`` for the shard and
  ``4344bfee...`` for the top, as ``shard_route_20`` and ``top_route_29``.
- Both sign-offs with ``--record`` left the clone's runs/signoff.csv equal to
  the release commit's (``git status`` clean after the run).
- The own checks gave the figures of ``checks_1_5`` again, line for line in
  the lines below, and ``make signoff`` exited 2 on ``checks-rse_shard``
  alone, whose implementation targets fail on the listed hold cells.

.. code-block:: text

   SIGNOFF PASS rse_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   targets: FAIL 1127 hold cells, at most 1000 (BUFx2_ASAP7_75t_R 2, HB1xp67_ASAP7_75t_R 922, HB2xp67_ASAP7_75t_R 184, HB3xp67_ASAP7_75t_R 19)
   signoff: checks-rse_shard failed
   SIGNOFF OPEN rse_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   ir-spread: VDD 6.30 mV (1.00%) at 1.25 times, 0.80% at the virus power, at FILLER_191_9805 (529.6, 52.6)
   ir-spread: VSS 6.48 mV (1.03%) at 1.25 times, 0.82% at the virus power, at clkbuf_0_u_ingress__0813_ (335.9, 3.8)
   slow   func         54.9          0.0       0        5.0          0.0       0 PASS
   fast   func        222.6          0.0       0        6.9          0.0       0 PASS
   slow   clk      53054     610.4     704.6      94.2 PASS
   fast   clk      53054     353.3     432.0      78.7 PASS
   ir-flat: VDD worst engine: u_shard6/sram_clkbuf_7 (BUFx12f_ASAP7_75t_R) 6.56 mV, 1.04% at (541.2, 171.7)
   ir-flat: VSS worst engine: u_shard4/sram_clkbuf_7 (BUFx12f_ASAP7_75t_R) 6.68 mV, 1.06% at (379.6, 171.4)

The split-pin analysis names the node nearest its worst VDD point
(``FILLER_191_9805``); its map names the worst cell there,
``u_dispatch/rebuffer4509``, which the documents give.

Landing checks
--------------

``bash .ci/run`` in a fresh clone of commit d17dd6d, with the environment
emptied but for the PATH and a HOME that does not exist (``ci_1_5``, 09:24 to
09:32 UTC, beside the fresh clone's layout and shard sign-off):

.. code-block:: text

   === coverage_shard: PASS (172 s)
   === coverage_top: PASS (80 s)
   === bench_mutants_shard: PASS (494 s)
   === bench_mutants_top: PASS (494 s)
   ci: 12 passed, 0 failed

What was not run
----------------

- The release bars (``signoff run --release``) on either level.
- Sign-off's DRC of the top with other seeds.
- New attempts on the shard's three listed misses on this layout.
