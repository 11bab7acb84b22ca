Static drop on the random-entry virus, by level and flat
========================================================

The virus window with random entries (run record Power virus) raises a
shard's power from 26.62 to 29.59 mW and the top's own cells from 12.66 to
17.46 mW, 254.2 mW for the engine. This record gives the static drop of each
level on it, and the drop of the whole engine solved as one network. No level
exceeds its share, so the grid is unchanged.

Runs
----

- ``shard_signoff_4``: ``make signoff-rse_shard SIGNOFF_ARGS=--record`` on
  ``shard_route_14`` at commit 95c563f, then ``make ir-map-rse_shard``.
- ``top_signoff_6``: ``make signoff-rse_top SIGNOFF_ARGS=--record`` on
  ``top_route_18``, with the shard's power from ``shard_signoff_4``, then
  ``make ir-spread-rse_top``, ``make ir-map-rse_top`` and ``make
  ir-flat-rse_top`` on both runs' instance power.
- The old window's figures: ``closure_clone`` for the levels, and ``make
  ir-flat-rse_top`` on the power of ``shard_virus_old`` and ``top_virus_old``
  (the power and IR checks alone, with the bench of commit dd8c987, on the
  same layouts; the top's own power 12.66 mW, as in ``closure_clone``).

Drop at each level
------------------

Worst instance of each rail, at the virus power and at 1.25 times, of the
0.63 V supply at SS. The shard's figures are its own sign-off's solution fed
at its M7 pins; the top's are the split-pin analysis, with each shard's
current entering its pins where the shard's M6 straps meet them.

.. list-table::
   :header-rows: 1
   :widths: 14 8 24 18 18 18

   * - level
     - rail
     - worst instance
     - at 1.0 times
     - at 1.25 times
     - old window, 1.0 and 1.25 times
   * - shard (share 1.25%)
     - VDD
     - ``sram_clkbuf_5``
     - 3.06 mV, 0.49%
     - 3.82 mV, 0.61%
     - 3.02 and 3.78 mV, 0.48 and 0.60% (``sram_clkbuf_5``)
   * - shard
     - VSS
     - ``sram_clkbuf_4``
     - 2.98 mV, 0.47%
     - 3.73 mV, 0.59%
     - 2.98 and 3.73 mV, 0.47 and 0.59% (``sram_clkbuf_4``)
   * - top (share 1.75%)
     - VDD
     - ``u_dispatch/load_slew15475``
     - 5.81 mV, 0.92%
     - 7.27 mV, 1.15%
     - 4.40 and 5.50 mV, 0.70 and 0.87% (``clkbuf_leaf_14_u_ingress__0813_``)
   * - top
     - VSS
     - ``u_dispatch/rebuffer4409``
     - 5.66 mV, 0.90%
     - 7.07 mV, 1.12%
     - 4.98 and 6.22 mV, 0.79 and 0.99% (``clkbuf_2_1__f_u_ingress__0813_``)

The shard's worst drop does not move: it lies at the SRAM clock buffers, whose
power the new window does not change. The top's worst instance moves from the
clock buffers of ``u_ingress`` to the buffers of ``u_dispatch`` at the
strip's north edge, under the shards' south edge (291.8, 52.6 um), whose key
buses to the eight shards now carry random keys.

Sign-off's own analysis of the top, with each shard's current at one node in
the middle of its pins (the tool item in signoff/pending), gives VSS 2.39%
(15.1 mV) at the virus power against its 1.4%, at ``u_shard0``, and VDD 1.19%
at ``u_shard3``; 2.15% and 1.07% on the old window.

.. code-block:: text

   OPEN  ir           1 of 2 items passed, 669 s
         fail drop/VSS: 2.3905 % (at most 1.4), 15.1 mV at u_shard0 (38.765, 116.39) [open: tool: ...]
   ir-spread: VDD 7.27 mV (1.15%) at 1.25 times, 0.92% at the virus power, at u_dispatch/load_slew15475 (291.8, 52.6)
   ir-spread: VSS 7.07 mV (1.12%) at 1.25 times, 0.90% at the virus power, at u_dispatch/rebuffer4409 (291.9, 52.4)
   ir-map: VDD: worst instance sram_clkbuf_5 (BUFx12f_ASAP7_75t_R) 3.82 mV at (55.458, 245.43) um, 0.606% of 0.63 V, limit 1.25%: pass
   ir-map: VSS: worst instance sram_clkbuf_4 (BUFx12f_ASAP7_75t_R) 3.73 mV at (55.458, 329.4) um, 0.592% of 0.63 V, limit 1.25%: pass

The engine solved flat
----------------------

``make ir-flat-rse_top`` writes one DEF of the whole engine: the top's cells
and rule table, and each shard's 85,707 components (cells, macros, taps and
fillers) renamed under its instance and moved through its placement and
orientation, with the supply wiring of the top and of every shard. Signal
nets are left out. Each rail is fed at the bump points of the top's sign-off
configuration, and OpenROAD's grid solver takes every instance at its own
level's sign-off power, the top's from ``top_signoff_6`` and every shard cell
from ``shard_signoff_4``, times 1.25. The limit is the two shares together,
3% (18.9 mV).

.. list-table::
   :header-rows: 1
   :widths: 8 30 20 20 22

   * - rail
     - worst instance
     - at 1.0 times
     - at 1.25 times
     - worst inside a shard, 1.25 times
   * - VDD
     - ``u_dispatch/load_slew15475``
     - 5.72 mV, 0.91%
     - 7.15 mV, 1.14%
     - ``u_shard3/sram_clkbuf_5``, 6.80 mV, 1.08%
   * - VSS
     - ``u_dispatch/rebuffer4409``
     - 5.80 mV, 0.92%
     - 7.25 mV, 1.15%
     - ``u_shard4/sram_clkbuf_6``, 6.53 mV, 1.04%

.. code-block:: text

   ir-flat: power at the virus window: top's own 17.458 mW, each shard 29.590 mW, engine 254.178 mW; 0 cells with no power figure
   ir-flat: VDD solved in 294 s, peak 7.24 GB, 3419910 nodes, 6685258 resistors
   ir-flat: VDD worst engine: u_dispatch/load_slew15475 (BUFx4f_ASAP7_75t_SL) 7.15 mV, 1.14% at (291.8, 52.6)
   ir-flat: VSS solved in 522 s, peak 7.31 GB, 3429032 nodes, 6625463 resistors
   ir-flat: VSS worst engine: u_dispatch/rebuffer4409 (BUFx6f_ASAP7_75t_SL) 7.25 mV, 1.15% at (291.9, 52.4)
   ir-flat: PASS, every rail within 3% at 1.25 times the virus power

Compared at 1.25 times:

.. list-table::
   :header-rows: 1

   * - analysis
     - VDD
     - VSS
   * - flat, whole engine
     - 7.15 mV, 1.14%
     - 7.25 mV, 1.15%
   * - the two levels' worst drops added
     - 11.09 mV, 1.76%
     - 10.80 mV, 1.71%
   * - split-pin analysis of the top alone
     - 7.27 mV, 1.15%
     - 7.07 mV, 1.12%
   * - flat, old window
     - 6.43 mV, 1.02%
     - 6.28 mV, 1.00%

The sum of the levels' drops is pessimistic, because the two worst instances
are far apart: a shard's own worst lies at its SRAM clock buffers, where the
top's grid drops only about 3 mV, and the top's worst lies in the strip,
outside every shard. The flat worst within a shard (6.3 to 6.8 mV on VDD
and 5.7 to 6.5 mV on VSS over the eight shards) is the shard's own 3.7 to
3.8 mV plus the top's grid above it. The flat and split-pin figures of the
top's own cells agree within 0.2 mV, which supports the split-pin model that
stands in for sign-off's top analysis.

Each rail's network has 3.42 million nodes and 6.6 to 6.7 million resistors
for 828,464 instances. The solver took 294 s (VDD) and 522 s (VSS, while two
sign-off runs shared the machine), 7.3 GB at its peak, and the whole target
14 minutes; it ran on one thread for most of the solve.

.. image:: ../doc/images/rse_engine_VSS_ir.png
   :width: 600
   :alt: VSS drop of the whole engine at 1.25 times the virus power

The maps of both rails are doc/images/rse_engine_VDD_ir.png and
rse_engine_VSS_ir.png: blue is no drop and red 3%, grey no cell, and the worst
instance is crossed.

Checks seen to fail
-------------------

Each was run once on a bad input and gave exit 2 from make:

- ``FLAT_ARGS='--limit-pct 1 --rail VDD'``: ``FAIL VDD above 1% at 1.25 times the virus power``.
- A copy of the top's DEF without the 1,876 V7 vias over ``u_shard0``: ``FAIL the solver stopped on VDD ([ERROR PSM-0069] Check connectivity failed on VDD.)``.
- A missing power file, a shard DEF with one unreadable coordinate, and a solver that exits 1: each fails with its cause.

Limits
------

- Every shard draws the shard run's per-instance power. The eight shards see
  different headers, but the virus loads them alike.
- The flat analysis judges only the engine's 3%. The levels' shares are
  judged by the shard's own sign-off and ``make ir-spread-rse_top``.
- The worst instance leaves out fillers, decaps and taps, as the maps do.
- The shards' pin shapes are not copied into the flat DEF, because the
  shards' own M7 straps cover them. The solver found every shape connected.
- Shard orientations other than the placed one were tried only on a made-up
  DEF with made-up power.
