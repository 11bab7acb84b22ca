Barletta-RSE release 1.0
========================

Release 1.0 of Barletta-RSE is commit bf663e9. It is released as **not signed off**. The shard passes its whole sign-off, also under the release bars. The top passes every sign-off item but one, its static IR drop, which stays open, because the sign-off command's analysis draws each shard's current at one point; the project's own analysis, with the current where the shard's grid feeds its pins, meets the limit and stands in.

Contents
--------

- The RTL of the engine, frozen at commit 749ec57, and its specification, interface, integration notes and design review in doc/.
- The testbenches of the top and of the shard, with the reference model and the power virus, which loads every way of every shard and checks each way's read data.
- Constraints of the functional and shift modes, and the layout flow of both levels: floorplan, grid, clock tree, routing, the top's clock balance and hold repair on its extracted routes, extraction, GDS and timing views.
- Hand-off views of both levels from ``make handoff``: GDS, LEF, Liberty at SS, TT and FF, the netlist with its scan chains, SPEF, the SDC of each mode and the order of each scan chain.
- The project's own checks: scan flush, four-state reset check, implementation targets, IR maps and the spread IR analysis of the top, shard latency, flat timing and skew of the top with its shards, and the kit's DRC deck along the shards' south edge.

Sign-off runs of the release
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - run
     - what
     - verdict
   * - ``release_clone``
     - ``make signoff`` in a fresh clone beside the project's specification folder, with an empty build folder
     - ``SIGNOFF PASS rse_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` and ``SIGNOFF OPEN rse_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults``. Every own check of both levels passed, and ``make signoff`` reported no failed target
   * - ``shard_release``
     - ``signoff run signoff/rse_shard.toml --release`` on the shard of ``shard_route_11``
     - ``SIGNOFF PASS rse_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - ``top_signoff_5``
     - ``signoff run signoff/rse_top.toml --record`` on the top of ``top_route_12``
     - ``SIGNOFF FAIL rse_top (not signed off): 27 passed; failed: ir, drc``; drc failed only on the pending row that the run showed to be empty, which was then removed
   * - ``top_release``
     - ``signoff run signoff/rse_top.toml --release`` on the top of ``top_route_12``, in the same clone, after these notes were first written
     - ``SIGNOFF FAIL rse_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults``. Under the release bars the open IR item fails; every other check passed (run record Release 1.0 sign-off)

The clone was made at commit b512c4d and fast-forwarded to bf663e9 at 01:00 UTC, while the shard's sign-off ran a second time (the top's target repeated it) and before the top's sign-off started. The commits between them change only the recorded figures of the top in runs/signoff.csv, the pending list (the DRC row removed), the documents and the run records, none of which the builds read.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - shard (``shard_signoff_3``)
     - top (``top_signoff_5``)
   * - setup at SS, hold at FF
     - +64.5 ps, +1.3 ps
     - +27.5 ps, +11.9 ps; flat with the shards +23.7 ps, +9.8 ps
   * - core skew across the hierarchy
     -
     - 66.8 ps at SS, 69.0 ps at FF (limit 100 ps)
   * - power at the virus load, SS
     - 26.6 mW
     - 226.5 mW with the eight shards
   * - static drop at 1.25 times the virus power
     - VDD 0.60%, VSS 0.59% (share 1.25%)
     - own analysis VDD 1.09%, VSS 1.17% (share 1.75%); sign-off's VSS 2.69%
   * - cells after synthesis, routed without and with taps
     - 21,536; 27,137 and 30,342
     - 11,604; 27,222 and 30,307
   * - die
     - 73.818 um by 330.48 um, 24,395 um2
     - 650 um by 384.48 um, 249,911 um2

The power and IR figures rest on SRAM views whose power is the specification's full-access figure, and the SRAM timing on typical-only views derated by 10%, so they are estimates.

Open items
----------

These are in signoff/pending, each with its best figure:

- ``rse_top:ir``, a tool item: the sign-off analysis joins each shard's supply pins to one current node at their middle and gives VSS 2.15% at the virus power against 1.4%. The project's analysis with the current spread over the pins gives 0.93% (1.17% at 1.25 times) and stands in.
- ``top_setup_margin``: flat setup at SS is +23.7 ps, on the port paths ``scan_in[7]`` and ``desc_ready``, against the 30 ps aimed at; setup moves 46 ps from the placement estimate to the routed top.
- ``shard_hold_margin``: the shard keeps +1.3 ps of hold at FF on its input ports; hold repair on the routed shard changed its abstract, and the top built on it missed setup.
- ``shard_overflow``: the shard's global route ends 131 tracks over the adjusted capacity (85 after repair); detailed routing ends with no violation.

Known weaknesses
----------------

See the README at commit bf663e9, section Known weaknesses; the README of later commits gives the state after the release.

Not run
-------

- Sign-off's DRC of the top with other seeds: six of the 65 windows along the shards' south edge were not in the default draw; the kit's deck on the whole strip covers them.
