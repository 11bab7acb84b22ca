Barletta-RSE releases
=====================

Release 1.6
-----------

Release 1.6 of Barletta-RSE is the layout work after release 1.5 (code commit 5d82b7f; the documents follow it). Like releases 1.1 to 1.5 it is released as **not signed off**: the shard passes its whole sign-off and now meets its hold-cell and power targets, and the top passes every sign-off item but its static IR drop, the tool item of release 1.1, with its setup above release 1.1's floor again. Flat skew at SS misses its target (135.3 ps against 100 ps), and the shard's global routing overflow stands; both are in signoff/pending. No fresh clone of the release has been built and signed off.

Changes since release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~

- The output queue works out the next outstanding count for both values of ``desc_ready`` from registers, and ``desc_ready`` only selects one (commit 2652293). Release 1.5's sign-off setup of the top was bound by ``desc_ready`` through the count's carry chain (run record Top setup: the output queue's count).
- The shard's lookup and command inputs take a minimum input delay of 25 ps in both modes, from the top's measured arrival at the shard pins (Barletta-RSE specification, section Port budgets; commit 9c6c192). The routed shard holds 723 hold cells in place of 1,127.
- After detailed routing the shard gives each driver within 5% of its slew limit a buffer for its loads, and returns SLVT cells with 120 ps of setup to LVT, with a take-back margin of 80 ps (commit 5d82b7f). The shard draws 29.57 mW at the virus window in place of 29.79 mW (run record Shard minimum input delay, slew and thresholds).

Sign-off runs of the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - run
     - what
     - verdict
   * - ``shard_signoff_13``
     - ``make signoff-rse_shard SIGNOFF_ARGS=--record`` on ``shard_route_23`` (the build of commit 5d82b7f)
     - ``SIGNOFF PASS rse_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
   * - ``top_signoff_15``
     - ``make signoff-rse_top SIGNOFF_ARGS=--record`` on ``top_route_32``, after ``shard_signoff_13``
     - ``SIGNOFF OPEN rse_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record``
   * - ``top_signoff_16``
     - the same as ``top_signoff_15``, on the same layout, after its record was lost from the working tree
     - the same verdict and figures; it wrote the top's rows of runs/signoff.csv
   * - ``top_signoff_14``
     - ``make signoff`` at commit ad498f2 on release 1.5's layouts, rebuilt byte for byte (``top_route_29``), to try the IR tool item again
     - ``SIGNOFF OPEN rse_top (not signed off): 29 passed; open: ir`` (VSS 2.54%, as in release 1.5)
   * - ``checks_1_6``
     - ``make checks-rse_shard checks-rse_top`` on the same build
     - the shard's checks pass; of the top's, scan flush, the four-state run, targets, the split-pin drop, flat timing, the DRC strip, the virus on the routed netlist and power by group pass and flat skew fails at SS; the flat drop of the engine and the bump check pass

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.5
     - release 1.6
   * - shard setup SS / hold FF, sign-off
     - +70.5 / +7.8 ps
     - +80.9 / +8.0 ps
   * - shard power at the virus window
     - 29.79 mW
     - 29.57 mW
   * - shard hold cells, SLVT share
     - 1,127, 11.4%
     - 723, 6.5%
   * - shard overflow after repair
     - 48 tracks
     - 51 tracks
   * - top setup SS / hold FF, sign-off
     - +56.6 / +6.7 ps
     - +94.2 / +8.4 ps
   * - flat setup SS / hold FF and SS
     - +54.9 / +6.9 and +5.0 ps
     - +75.0 / +7.9 and +22.4 ps
   * - flat skew SS / FF
     - 94.2 / 78.7 ps
     - 135.3 / 70.4 ps
   * - top hold cells, SLVT share
     - 1,451, 6.4%
     - 1,313, 2.5%
   * - top's own cells, engine power
     - 15.31 mW, 253.61 mW
     - 14.89 mW, 251.48 mW
   * - split-pin drop VDD / VSS at 1.25 times
     - 1.00 / 1.03%
     - 1.07 / 1.07%
   * - flat drop VDD / VSS at 1.25 times
     - 1.04 / 1.06%
     - 1.08 / 1.08%
   * - sign-off drop of the top (tool item)
     - 2.54% VSS
     - 2.52% VSS

Release 1.5's figures are from its release notes below.

Release 1.5
-----------

Release 1.5 of Barletta-RSE is commit d17dd6d. It lays both levels out anew from RTL that holds release 1.4's not-steered drop and three repairs, and it times the scan enable in sign-off's shift mode. Like releases 1.1 to 1.4 it is released as **not signed off**: the shard passes its whole sign-off, and the top passes every sign-off item but its static IR drop, the tool item of release 1.1, whose stand-ins meet their limits. The top's sign-off setup is 0.8 ps under the floor of release 1.1, on a port path whose hold leaves no room, and the shard's three listed misses stand, with no new attempt on this layout; all four are in signoff/pending.

Changes since release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

- The not-steered drop is part of the RTL (``rse_maint``, ``rse_rules``, ID 0x52534502), and its test runs in the top's bench; release 1.4's ECO scripts and patches stay in the tree, outside the build and the landing checks, and run at commit 48d658c.
- A walk keeps an upset entry detectably bad: each way registers its GID and meta parity checks apart, the relocation bus carries the captured word's two checks a cycle after it, each stash slot keeps them with its entry, a flagged slot never hits and reports a parity error to a lookup of its key, READ_LOC of it sets the parity flag, and the engine writes a flagged entry into a bucket with its parity bits as they were read (Barletta-RSE interface, section Table behaviour).
- ``hdr_ready`` is the ready register alone, so it changes only at a rising edge of ``clk`` and falls at the third edge after ``rst_n`` falls; a header taken before then gets no descriptor (interface, sections Header link and Ordering). The reset synchronizer's flop output and the ports that carried it are gone.
- An insert whose buckets are full starts a walk when two stash slots are free, in place of three, so every stash slot can hold an entry and up to 11 keys can be left in the stash.
- The shift mode of both levels leaves ``scan_en`` free as an input with the tester's 2.5 ns of the 10 ns period, so sign-off times it into every scan flop and clock gate.
- The top's bench has three new tests, run inside the stash and core-reset runs: the walk's parity (``parity_walk``), ``hdr_ready`` on a core reset at six phases between edges (``reset_ready``), and walks through the stash's last slot (``stash_depth``). Each fails on release 1.4's RTL. The shard's bench checks the same rules at its pins, and the reference and shard models predict them.
- The hand-off writes each mode's constraints in a session of its own; before, both files also carried the flow's exceptions, and the shift file held the scan enable at 0.
- The routed shard swaps the threshold of cells on paths under 75 ps of setup on the extracted routes (run record Shard routing: a threshold swap on the extracted routes).
- The top's header registers are held within 20 ps of the mean clock arrival by a buffer on their gate's clock, the top's input-port paths are padded on the final routes against measured gaps to flat timing's reference at SS and sign-off's at FF, and SLVT cells with 120 ps of setup go back to LVT on the extracted routes (run record Top routing: the header registers' early clock, the port reference and the SLVT share).

Sign-off runs of the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - run
     - what
     - verdict
   * - ``shard_signoff_12``
     - ``make signoff-rse_shard SIGNOFF_ARGS=--record`` on ``shard_route_20`` (the build of commit 1947cc3)
     - ``SIGNOFF PASS rse_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
   * - ``top_signoff_13``
     - ``make signoff-rse_top SIGNOFF_ARGS=--record`` on ``top_route_29``, after ``shard_signoff_12``
     - ``SIGNOFF OPEN rse_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record``
   * - ``checks_1_5``
     - ``make checks-rse_shard checks-rse_top`` on the same build
     - every check passes but ``targets-rse_shard``, on the listed hold-cell miss
   * - ``release_1_5_clone``
     - ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of the release commit with an empty build folder
     - Both routed DEFs byte for byte (``0d0bf8b7``, ``4344bfee``); ``SIGNOFF PASS rse_shard: 28 passed``; ``SIGNOFF OPEN rse_top (not signed off): 28 passed; open: ir``; runs/signoff.csv unchanged by either record; every own check as in ``checks_1_5``, and ``make signoff`` exits 2 on the shard's hold-cell target alone. 09:24 to 10:28 UTC
   * - ``ci_1_5``
     - ``bash .ci/run`` in a fresh clone of the release commit, with the environment emptied but for the PATH and a HOME that does not exist
     - ``ci: 12 passed, 0 failed`` in 8 minutes 19 seconds


Figures against release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.5
     - release 1.4
   * - shard sign-off setup at SS, hold at FF
     - +70.5 ps, +7.8 ps
     - +81.8 ps, +1.5 ps
   * - top sign-off setup at SS, hold at FF
     - +56.6 ps, +6.7 ps
     - +112.0 ps, +4.4 ps
   * - flat setup at SS; hold at FF and SS
     - +54.9 ps; +6.9 and +5.0 ps
     - +71.7 ps; +4.7 and +15.4 ps
   * - core skew across the hierarchy, SS and FF
     - 94.2 and 78.7 ps
     - 82.4 and 63.8 ps
   * - scan enable in the shift mode, setup at SS
     - +6.37 ns at the shard, +5.30 ns at the top
     - not timed
   * - scan chains
     - top 0 to 6 6,623 flops, inverting; 7 6,624, not inverting; 8 91, inverting; shard 1,524 and 1,525
     - top 0 to 2 and 4 to 7 6,588, chain 3 6,589, not inverting; 8 91, inverting
   * - hold cells, shard and top
     - 1,127 and 1,451
     - 1,150 and 1,818
   * - SLVT share, shard and top
     - 11.4% and 6.4%
     - 12.4% and 24.6%
   * - synthesized cells, shard and top
     - 21,547 and 11,602
     - 21,536 and 11,609
   * - power at the virus window: shard, top's own cells, engine
     - 29.79, 15.31, 253.60 mW
     - 29.79, 16.40, 254.71 mW
   * - shard's drop at 1.25 times, VDD and VSS
     - 0.55%, 0.63%
     - 0.44%, 0.47%
   * - split-pin drop at 1.25 times, VDD and VSS
     - 1.00%, 1.03%
     - 1.06%, 1.09%
   * - engine's flat drop at 1.25 times, VDD and VSS
     - 1.04% (6.56 mV, ``u_shard6/sram_clkbuf_7``), 1.06% (6.68 mV, ``u_shard4/sram_clkbuf_7``)
     - 1.08%, 1.08%
   * - sign-off's VSS drop at the virus power
     - 2.54% at ``u_shard6``
     - 2.54% at ``u_shard6``
   * - shard global routing after repair
     - 48 tracks over
     - 49 tracks over
   * - coverage of lines and branches; mutants
     - shard 99.8% and 99.7%, top 99.9% and 99.8%; 30 of 30 and 20 of 20 at each level
     - the same

Release 1.5's figures are from ``shard_signoff_12``, ``top_signoff_13`` and ``checks_1_5``, release 1.4's from its release notes (``shard_signoff_8``, ``top_eco_signoff_2``, ``top_eco_checks_2``).


Open items
~~~~~~~~~~

These are in signoff/pending, each with its best figure:

- ``rse_top:ir``, the tool item: the sign-off analysis joins each shard's supply pins to one current node at their middle and gives VSS 2.54% at the virus power against 1.4%. The engine solved flat and the top's split-pin analysis stand in (README, section State).
- ``top_setup``: +56.6 ps at SS in sign-off against release 1.1's +57.4 ps, on ``desc_ready`` into ``u_outq/outstanding[4]``, which keeps +7.3 ps of hold at FF; flat timing gives +54.9 ps against its floor of +47.1 ps.
- ``shard_hold_cells`` (1,127 against 1,000), ``shard_power`` (29.79 mW against release 1.1's 29.59 mW) and ``shard_overflow`` (48 tracks after repair), with no new attempt on this layout.

Known weaknesses
~~~~~~~~~~~~~~~~

See the README, section Known weaknesses. New in this release: slot 11 of the stash holds an entry only while a walk runs; the protocol models cannot tell the rule of two free slots from a rule of one; the three new tests run inside existing runs; the port padding rests on gaps measured on this layout; and chains 0 to 6 of the top now invert.

Not run
~~~~~~~

- No new attempt on the shard's three listed misses (hold cells, power against release 1.1, overflow) on this layout; their rows give the attempts of earlier releases.
- The release bars (``signoff run --release``) on either level.
- Sign-off's DRC of the top with other seeds, as for earlier releases.
- The protocol models with a fourth key, which would tell the rule of two free stash slots from a rule of one.

Release 1.4
-----------

Release 1.4 of Barletta-RSE is commit 48d658c. It adds one function to the top: while MISS_ACTION bit 13 (``drop_not_steered``) is set, every header that is not steered gets ``drop`` in its descriptor, and ID reads 0x52534502 (Barletta-RSE interface, section Registers; Barletta-RSE specification, section Not-steered drop). The change is a functional ECO on release 1.3's routed top: release 1.3's RTL, testbenches, constraints and scripts are unchanged, make rebuilds release 1.3's routed top byte for byte and grafts the change onto it with 12 new cells, none removed, moved or resized. The shard does not change. Like releases 1.1 to 1.3 it is released as **not signed off**: the shard passes its whole sign-off, and each top passes every sign-off item but its static IR drop, the tool item of release 1.1, now listed for each top, whose stand-ins meet their limits. Every target of the changed top is met; the shard's three misses of release 1.3 stand.

Changes since release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

- MISS_ACTION bit 13 and ID revision 2, in ``eco/not_steered_drop/rtl.patch``: one new scan flop in ``rse_maint``, an OR term into the rule stage's drop register, the read-back of bit 13, and two bits of ID's constant in ``rse_csr``.
- The testbench's patch, ``eco/not_steered_drop/tb.patch``: the reference model takes bit 13 and ID, a directed run ``+test=not_steered_drop`` sends not-steered headers of every kind in mid-traffic with the bit toggled between them and after each reset, and the random runs set the bit at random.
- ``make eco-not_steered_drop`` copies the sources that synthesis, equivalence and the bench read to ``build/eco/not_steered_drop``, applies both patches, synthesizes the copy, finds the changed registers by function against the rebuilt routed top, places and routes the new cells with every other cell locked, and extracts, streams and writes the views as the flow does (run record Not-steered drop: a functional ECO on release 1.3's routed top).
- The changed top has its own sign-off configuration, ``signoff/rse_top_not_steered_drop.toml``, with the top's locked limits, a ``[frozen]`` table against release 1.3's rebuilt top and the ECO's goals; release 1.3's top keeps ``signoff/rse_top.toml``, and the two share ``signoff/rse_top.common.toml``.
- ``make signoff``, ``make handoff`` and the landing checks take the changed top in; the hand-off checks every chain's length and sense against the integration notes.
- ``make targets-rse_top`` counts every hold cell, the engine-reference pad and an ECO's pads among them: release 1.3's top now counts 1,818.
- Design review rows E1 to E4 cover the changed chain's sense, the IR tool row of the new configuration, the clock tree in the frozen table, and the copy of the whole source tree.

Release 1.3 stays buildable from the same commit, with ``make signoff-rse_top``; ``make signoff`` rebuilds and signs off both tops.

Sign-off runs of the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - run
     - what
     - verdict
   * - ``release_1_4_clone``
     - ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 48d658c beside the project's specification folder, with an empty build folder
     - Started at 14:00 UTC and not complete: the session that ran it ended first. It rebuilt all three routed DEFs byte for byte (``da7d757e``, ``db01c74f``, ``83fc5a31``), gave ``SIGNOFF PASS rse_shard: 28 passed`` and ``SIGNOFF OPEN rse_top (not signed off): 28 passed; open: ir`` with runs/signoff.csv unchanged, every own check of both levels but the shard's hold-cell target, and the changed top's sign-off up to its open IR item; the changed top's verdict, record and own checks in the clone were not seen (run record Release 1.4 sign-off)
   * - ``shard_release_1_4``
     - ``signoff run signoff/rse_shard.toml --release`` at commit 48d658c on the rebuilt shard of ``shard_route_16``
     - ``SIGNOFF PASS rse_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``; the record check compared all 134 figures with runs/signoff.csv
   * - ``top_eco_release_1_4``
     - ``signoff run signoff/rse_top_not_steered_drop.toml --release`` at commit 48d658c on the changed top of ``top_eco_1``
     - ``SIGNOFF FAIL rse_top_not_steered_drop (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults``. Under the release bars the open IR item fails; every other check passed, frozen 7 of 7, goals 7 of 7, levels and the record of 135 figures among them
   * - ``ci_1_4``
     - ``bash .ci/run`` (``make ci``, the landing checks) in a fresh clone of commit 9b9dd2a, two commits before the release commit, which changed only documents, the pending list and the recorded figures, none of which the landing checks read, with the environment emptied but for an empty HOME and the PATH
     - ``ci: 14 passed, 0 failed`` in 10 minutes; the patched copy's lock, design and bench (``eco_bench``) took 73 s

The release commit records the sign-off figures of all three configurations in runs/signoff.csv; the commits after it change documents and run records only, none of which a build reads (run record Release 1.4 sign-off).

Figures against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure of the top
     - release 1.4, changed top
     - release 1.3
   * - cells added, removed, moved, resized by the ECO; nets routed again
     - 12, 0, 0, 0; 47 in sign-off (37 by the ECO)
     -
   * - sign-off setup at SS, hold at FF
     - +112.0 ps, +4.4 ps
     - +112.0 ps, +4.3 ps
   * - flat setup at SS; hold at FF and SS
     - +71.7 ps; +4.7 and +15.4 ps
     - +71.7 ps; +4.7 and +15.1 ps
   * - core skew across the hierarchy, SS and FF
     - 82.4 and 63.8 ps
     - 82.4 and 63.8 ps
   * - scan chains
     - chain 3 6,589 flops, not inverting; 0 to 2 and 4 to 7 6,588, not inverting; 8 91, inverting
     - 0 to 7 6,588, not inverting; 8 91, inverting
   * - logic cells, hold cells, SLVT share
     - 22,558; 1,818; 24.6%
     - 22,546; 1,818; 24.6%
   * - design area with the shards
     - 194,943 um2
     - 194,941 um2
   * - power at the virus window: own cells, engine
     - 16.40, 254.71 mW
     - 16.39, 254.71 mW
   * - split-pin drop at 1.25 times, VDD and VSS
     - 1.06%, 1.09%
     - 1.06%, 1.09%
   * - engine's flat drop at 1.25 times, VDD and VSS
     - 1.08% (6.80 mV, ``rebuffer2818``), 1.08% (6.83 mV, ``u_dispatch/rebuffer4692``)
     - 1.08%, 1.08%
   * - sign-off's VSS drop at the virus power
     - 2.54% at ``u_shard6``
     - 2.54% at ``u_shard6``
   * - coverage of lines and branches; mutants
     - 99.9% of lines and 99.8% of branches; 30 of 30, and 20 of 20 in control
     - 99.9% and 99.8%; 30 of 30 and 20 of 20

The changed top's figures are from ``top_eco_signoff_2`` and ``top_eco_checks_2`` on ``top_eco_1``, release 1.3's from ``top_signoff_9`` and its checks on ``top_route_20`` (hold cells counted as release 1.4 counts them). The shard's figures are release 1.3's (``shard_signoff_7``); its sign-off on the rebuilt shard (``shard_signoff_8``) recorded the same figures. The fresh clone ``release_1_4_clone`` gave the same figures for the shard and release 1.3's top; it did not complete on the changed top (sign-off runs of the release, above).

Open items
~~~~~~~~~~

These are in signoff/pending, each with its best figure:

- ``rse_top:ir`` and ``rse_top_not_steered_drop:ir``, the tool item, tried again on both tops: the sign-off analysis joins each shard's supply pins to one current node at their middle and gives VSS 2.54% at the virus power against 1.4% on each. The engine solved flat and the top's split-pin analysis stand in (figures above).
- ``shard_hold_cells``, ``shard_power`` and ``shard_overflow``, as in release 1.3: the shard has not changed.

Known weaknesses
~~~~~~~~~~~~~~~~

See the README, section Known weaknesses. New in this release: the changed top keeps the old, now unloaded, gates of ``csr_rdata[0]`` and ``csr_rdata[1]``; the ECO's patch takes only changes that keep every register's name and proves each point within a time limit; the changed top's hold pad rests on release 1.3's measured gap; chain 3's order has the new register after ``u_maint/miss_drop``; the ECO needs GNU ``patch`` and ``z3``; and two make calls on one build folder at once can mix the shard's views.

Not run
~~~~~~~

- The fresh clone's sign-off verdict, record and own checks of the changed top: the run did not complete.
- Release 1.3's top was not signed off under the release bars again; its configuration now shares its items with the changed top's, and its ordinary sign-off (``top_signoff_10`` and the fresh clone's) recorded the same figures as release 1.3.
- A sign-off of the changed top with any other ECO placement; the change took one layout.
- Sign-off's DRC of the top with other seeds, as for releases 1.0 to 1.3.

Release 1.3
-----------

Release 1.3 of Barletta-RSE is commit 193c1d1. It sizes the shard's outline again for the specification's 54% utilization on the routed area of release 1.2, places the top around it and clears the causes of release 1.2's routing and setup losses, on the same RTL (frozen at commit 749ec57), constraints and testbenches. Like releases 1.1 and 1.2 it is released as **not signed off**: the shard passes its whole sign-off, also under the release bars, and the top passes every sign-off item but its static IR drop, the tool item of release 1.1, whose stand-ins meet their limits. Utilization, the die, timing at both levels and flat, the top's hold cells and every target of release 1.2 but three are met; the shard's hold cells (1,150 against 1,000), its power against release 1.1 (29.79 against 29.59 mW, below release 1.2's 29.88 mW) and its global routing overflow (49 tracks after repair) are in signoff/pending.

Changes since release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

- The shard is 72.792 um by 328.32 um (23,899 um2, was 73.818 by 330.48 um), its south end 76.032 um tall and its channel 39.352 um wide. The top die is 642.276 um by 383.13 um (246,075 um2, was 649.998 by 384.48 um), with a shard pitch of 80.784 um and channels of 7.992 um; it stays tall enough for all 104 bumps (floorplan document, sections Shard outline and Top floorplan).
- The scan restitch walks the tree by distance, untangles each leaf's flops, buffers each hop over 20 um beside its launching flop, puts each chain's output buffer beside its last flop, and ends each chain on whichever end flop is clocked nearer the mean. Release 1.2's long hops loaded functional outputs and had cost the shard 197 ps of setup before repair and doubled its scan wire. The chain order changes again (integration notes, section Test).
- The port buffers, the hold cells on port paths and the cells between a port register and its pin join the south end's fence, which had kept them out and made its edge the fullest row of the shard.
- Both levels' clock trees have their roots set (``BUFx12f`` in the shard, SLVT ``BUFx16f`` at the top), which the tree builder had chosen smaller on the new outlines, adding 38 and 62 to 66 ps of insertion.
- The shard repairs setup with a margin of 15 ps in place of 30 ps.
- The top's repair on the extracted routes holds each input-port path to its margin plus the gap by which flat timing's port reference stands earlier than the top's (15 ps at SS).
- ``make checks-rse_top`` compares the committed bump feed points with those of the routed top (``make bump-check-rse_top``), and the floorplan check holds every M5 pin clear of the straps; the top's clock pin now keeps off them.
- Synthesis takes the flow's folder from the build's default, so the landing checks run in an emptied environment.

Release 1.2 is kept at its own commit e5d3d6e. It was not rebuilt during this work: its layouts and reports were read from the build folder of its own fresh-clone run (``release_1_2_clone``).

Sign-off runs of the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - run
     - what
     - verdict
   * - ``release_1_3_clone``
     - ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 193c1d1 beside the project's specification folder, with an empty build folder
     - ``SIGNOFF PASS rse_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`` and ``SIGNOFF OPEN rse_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record``. Every own check of both levels passed but ``make targets-rse_shard``, which fails on the shard's hold cells, so ``make signoff`` exited 2 with ``checks-rse_shard`` failed. Both routed DEFs came out byte for byte as the project's, and the recorded figures equal runs/signoff.csv of the release commit line for line
   * - ``shard_release_1_3``
     - ``signoff run signoff/rse_shard.toml --release`` at commit 193c1d1 on the shard of ``shard_route_16``
     - ``SIGNOFF PASS rse_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - ``top_release_1_3``
     - ``signoff run signoff/rse_top.toml --release`` at commit 193c1d1 on the top of ``top_route_20``
     - ``SIGNOFF FAIL rse_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults``. Under the release bars the open IR item fails; every other check passed, the record of 135 figures among them
   * - ``ci_1_3``
     - ``bash .ci/run`` (``make ci``, the landing checks) in a fresh clone of commit 193c1d1, with the environment emptied but for an empty HOME and the PATH
     - ``ci: 12 passed, 0 failed``

The release commit records the sign-off figures in runs/signoff.csv; the commits after it change documents and run records only, none of which a build reads (run record Release 1.3 sign-off).

Figures against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - shard, release 1.3 (1.2)
     - top, release 1.3 (1.2)
   * - outline
     - 72.792 x 328.32 um, 23,899 um2 (73.818 x 330.48 um, 24,395 um2); 53.9% used (52.8%)
     - 642.276 x 383.13 um, 246,075 um2 (649.998 x 384.48 um, 249,911 um2); channels 7.992 um (7.974); 104 bumps (104)
   * - hold cells
     - 1,150 (831): 25 on scan inputs (7), 918 on data pins (593), 198 before the SRAM pins (231)
     - 1,817 (1,259) and one engine-reference pad: 3 on scan inputs (0), 1,808 on data pins (1,257), 1,583 of them on the header bits (1,044)
   * - setup at SS, hold at FF
     - +81.8 ps (+65.7), +1.5 ps (+3.1)
     - +112.0 ps (+72.6), +4.3 ps (+6.1); flat with the shards +71.7 ps (+63.0), +4.7 ps (+3.5), and hold at SS +15.1 ps (+8.8)
   * - core skew across the hierarchy
     -
     - 82.4 ps at SS (87.4), 63.8 ps at FF (58.9), limit 100 ps
   * - power at the virus load, SS
     - 29.79 mW (29.88): macros 20.45 (20.42), clock 2.12 (2.31), registers 4.19 (4.25), other logic 3.03 (2.90)
     - own cells 16.39 mW (16.80): macro 1.11 (1.11), clock 2.52 (2.23), registers 4.72 (4.91), other logic 8.04 (8.54); 254.71 mW with the eight shards (255.86)
   * - static drop at 1.25 times the virus power
     - VDD 0.44% (0.57%), VSS 0.47% (0.59%), share 1.25%
     - split-pin analysis VDD 1.06% (6.70 mV, ``rebuffer2818``) (1.38%), VSS 1.09% (6.84 mV, ``u_dispatch/rebuffer4692``) (1.27%), share 1.75%; sign-off's VSS 2.54% at the virus power (2.41%)
   * - the engine's drop solved flat, 1.25 times the virus power
     -
     - VDD 1.08% (6.80 mV, ``rebuffer2818``) (1.39%), VSS 1.08% (6.83 mV, ``u_dispatch/rebuffer4692``) (1.32%), limit 3%
   * - routed cells without and with taps
     - 25,892 and 29,073 (25,555 and 28,760)
     - 22,546 and 25,661 (22,224 and 25,309)
   * - design area, cells and macros
     - 12,887 um2 (12,879)
     - 194,941 um2 with the shards (198,916)
   * - global routing
     - 49 tracks over after repair, 505 after the maze passes (193, 767), 51,078 in the first routes (49,537)
     - 21 after repair (51), 127 after the maze passes (137), 482,355 in the first routes (516,920)
   * - scan hops, flop to flop
     - 16,595 um, 60 over 20 um (21,357 um, 147)
     -

The figures are from the project's own runs ``shard_signoff_7`` and ``top_signoff_9`` and their checks, on ``shard_route_16`` and ``top_route_20``, and the flow figures from those layouts. The fresh clone ``release_1_3_clone`` gave the same figures. Power and IR rest on SRAM views whose power is the specification's full-access figure, and the SRAM timing on typical-only views derated by 10%, so they are estimates.

Open items
~~~~~~~~~~

These are in signoff/pending, each with its best figure:

- ``rse_top:ir``, a tool item, tried again: the sign-off analysis joins each shard's supply pins to one current node at their middle and gives VSS 2.54% at the virus power against 1.4%. The engine solved flat and the top's split-pin analysis stand in (figures above).
- ``shard_hold_cells``: 1,150 hold cells against 1,000, 777 of them from the repair on the global routes; four attempts (hold margins of 0 and -5 ps on the global routes, pads at the SRAM pins on the global and on the extracted routes) gained nothing or left SRAM pins short of hold. ``make targets-rse_shard`` fails on it, so ``make signoff`` ends with ``checks-rse_shard`` failed.
- ``shard_power``: 29.79 mW against release 1.1's 29.59 mW, below release 1.2's 29.88 mW.
- ``shard_overflow``: 49 tracks over after global routing's repair, all in the channel beside the GID macros of ways 1 and 3; detailed routing ends with no violation.

Known weaknesses
~~~~~~~~~~~~~~~~

See the README, section Known weaknesses. New in this release: the scan order has changed again; the top's engine-reference pad rests on a gap measured once (15 ps at SS) and must be measured again when either level changes; the shard's hold at FF is +1.5 ps.

Not run
~~~~~~~

- A sign-off of the trial layouts; only their flow figures and, for some, sign-off's power were read (run record Shard outline of release 1.3).
- Sign-off's DRC of the top with other seeds, as for releases 1.0 to 1.2.

Release 1.2
-----------

Release 1.2 of Barletta-RSE is commit e5d3d6e. It recovers the hold padding of release 1.1 at its causes, on the same RTL (frozen at commit 749ec57), outlines, constraints and testbench. Like release 1.1 it is released as **not signed off**: the shard passes its whole sign-off, also under the release bars, and the top passes every sign-off item but its static IR drop, the tool item of release 1.1, whose stand-ins (the engine solved flat and the top's split-pin analysis) meet their limits. The recovery met its hold-cell targets and gave no timing back at either level or flat; it missed three: the shard's virus power rose by 1% (29.88 against 29.59 mW), its routed utilization fell to 52.8%, below the band around 54%, and its global route overflows more than before. All three are in signoff/pending.

Changes since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

- The scan chains are stitched again once the clock tree stands, in the order of a walk of the tree, flops of one leaf together (``flow/scripts/scan_restitch.tcl``). Hops between leaves fell from 4,030 to 230 in the shard and from 2,830 to 156 at the top, and the hold cells on scan inputs from 1,964 to 7 and from 2,363 to none. The chains keep their ports, clocks, lengths and sense; their order within each chain has changed, and no lockup latch was needed (integration notes, section Test).
- The clock gates of the shard's command registers and the top's header registers take their clock one tree stage early (``flow/scripts/clock_advance.tcl``), 15 ps before the mean at the top, within sign-off's window for registers on port paths. A header bit then needs about 29 ps of hold, which one delay cell meets (specification, section Clocks).
- The hold margins are the measured difference between the flow's and sign-off's hold at FF: 3 ps in the shard and 1 ps at the top, in place of 10 ps. The shard repairs setup with a margin of 30 ps.
- The top's wire estimates follow the extraction rules, and its repair on the global routes leaves ends up to 15 ps short of hold to the repair on the extracted routes; the estimate there had put the header registers' clock 150 ps late and padded each header bit two and three times.
- The top balances each shard's clock pin by the median clock arrival of the shard's registers, which the routed shard's views now give, in place of the mean of the timing view's shortest and longest clock paths.
- ``make hold-census-LEVEL`` counts the hold cells by stage, end and scan hop, and ``make targets-LEVEL`` holds them to at most 1,000 a shard and 2,000 at the top.

Release 1.1 stays buildable from its own commit: its shard was rebuilt at commit 71f569b during this work, for the power comparison, to the same routed DEF as ``shard_route_14`` (MD5 27f3333b); its top was not rebuilt.

Sign-off runs of the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - run
     - what
     - verdict
   * - ``release_1_2_clone``
     - ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 2e92a2c beside the project's specification folder, with an empty build folder
     - ``SIGNOFF PASS rse_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`` and ``SIGNOFF OPEN rse_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record``. Every own check of both levels passed but ``make targets-rse_shard``, which fails on the shard's routed utilization, so ``make signoff`` exited 2 with ``checks-rse_shard`` failed
   * - ``shard_release_1_2``
     - ``signoff run signoff/rse_shard.toml --release`` at commit e5d3d6e on the shard of ``shard_route_15``
     - ``SIGNOFF PASS rse_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - ``top_release_1_2``
     - ``signoff run signoff/rse_top.toml --release`` at commit e5d3d6e on the top of ``top_route_19``
     - ``SIGNOFF FAIL rse_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults``. Under the release bars the open IR item fails; every other check passed, the record of 135 figures among them
   * - ``ci_1_2``
     - ``bash .ci/run`` (``make ci``, the landing checks) in a fresh clone of commit e5d3d6e
     - ``ci: 12 passed, 0 failed``

The clone was made at commit 2e92a2c, whose builds and checks are those of the release commit: the commits between them record the sign-off figures in runs/signoff.csv and change documents and run records, none of which a build reads (run record Release 1.2 sign-off).

Figures against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - shard, release 1.2 (1.1)
     - top, release 1.2 (1.1)
   * - hold cells
     - 831 (2,697): 7 on scan inputs (1,964), 593 on data pins (571), 231 before the SRAM pins (150)
     - 1,259 (5,553): none on scan inputs (2,363), 1,257 on data pins (3,115), 1,044 of them on the header bits (2,560)
   * - setup at SS, hold at FF
     - +65.7 ps (+64.5), +3.1 ps (+7.0)
     - +72.6 ps (+57.4), +6.1 ps (+12.0); flat with the shards +63.0 ps (+47.1), +3.5 ps (+10.2)
   * - core skew across the hierarchy
     -
     - 87.4 ps at SS (62.3), 58.9 ps at FF (58.9), limit 100 ps
   * - power at the virus load, SS
     - 29.88 mW (29.59): macros 20.42 (20.43), clock 2.31 (2.31), registers 4.25 (4.15), other logic 2.90 (2.70)
     - own cells 16.80 mW (17.46): macro 1.11 (1.07), clock 2.23 (2.27), registers 4.91 (4.83), other logic 8.54 (9.28); 255.86 mW with the eight shards (254.17)
   * - static drop at 1.25 times the virus power
     - VDD 0.57% (0.61%), VSS 0.59% (0.59%), share 1.25%
     - split-pin analysis VDD 1.38% (8.67 mV, ``u_dispatch/rebuffer5711``) (1.15%), VSS 1.27% (8.01 mV, ``u_dispatch/rebuffer4735``) (1.12%), share 1.75%; sign-off's VSS 2.41% at the virus power (2.39%)
   * - the engine's drop solved flat, 1.25 times the virus power
     -
     - VDD 1.39% (8.76 mV, ``u_dispatch/rebuffer5711``) (1.14%), VSS 1.32% (8.30 mV, ``u_dispatch/rebuffer4735``) (1.15%), limit 3%
   * - routed cells without and with taps
     - 25,555 and 28,760 (27,158 and 30,363)
     - 22,224 and 25,309 (27,051 and 30,136)
   * - design area, cells and macros
     - 12,879 um2 (12,968)
     - 198,916 um2 with the shards (199,362)
   * - global routing
     - 767 tracks over after global routing, 193 after repair (131, 85), 49,537 in the first routes (41,153)
     - 516,920 tracks over in the first routes (506,175), 137 after global routing (20)
   * - setup from the tree to routing (flow, SS)
     - +62.4, +46.2 on the global routes, +63.0 routed (+58.2 routed)
     - +58.9, +67.4 on the global routes, +74.8 routed (+72.5, +21.6 after detailed routing, +57.4 after the repair on the extracted routes)

The figures are from ``release_1_2_clone`` and equal to those of the project's own runs ``shard_signoff_6`` and ``top_signoff_8``, and the flow figures from ``shard_route_15`` and ``top_route_19``. Power and IR rest on SRAM views whose power is the specification's full-access figure, and the SRAM timing on typical-only views derated by 10%, so they are estimates.

Open items
~~~~~~~~~~

These are in signoff/pending, each with its best figure:

- ``rse_top:ir``, a tool item, tried again: the sign-off analysis joins each shard's supply pins to one current node at their middle and gives VSS 2.41% at the virus power against 1.4%. The engine solved flat and the top's split-pin analysis stand in (figures above).
- ``shard_power``: 29.88 mW against release 1.1's 29.59 mW; three attempts (a lower setup margin, power recovery after the tree, both) drew more or lost setup.
- ``shard_utilization``: 52.8% of the core, 0.2 points below the band of 54% within one point, with the outline kept and the hold cells gone. ``make targets-rse_shard`` fails on it, and so ``make signoff`` ends with ``checks-rse_shard`` failed.
- ``shard_overflow``: 767 tracks over after global routing (193 after repair); detailed routing ends with no violation.

Known weaknesses
~~~~~~~~~~~~~~~~

See the README, section Known weaknesses. New in this release: the scan order has changed (integration notes, section Test); skew across the hierarchy rose to 87.4 ps at SS, as the header registers are clocked a stage early; the header bits still carry 1.3 delay cells each where one would do; flat hold at FF is +3.5 ps.

Not run
~~~~~~~

- A sign-off of the shard variants that were dropped in the flow; only their flow figures and, for two, sign-off's power were read (run record Hold recovery).
- Sign-off's DRC of the top with other seeds, as for releases 1.0 and 1.1; the kit's deck on the whole strip along the shards' south edge covers the windows there.
- A virus window with a share of misses, and the flat drop analysis with a different power for each shard, as for release 1.1.

Release 1.1
-----------

Release 1.1 of Barletta-RSE is commit 71f569b. Like release 1.0 it is released as **not signed off**: the shard passes its whole sign-off, also under the release bars, and the top passes every sign-off item but its static IR drop, a tool item whose stand-ins are now the whole engine's drop solved flat and the top's split-pin analysis, both within their limits. The RTL is unchanged since release 1.0 (frozen at commit 749ec57), and so are the layouts' scripts since commit 8b5a34b.

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

- The routed top's setup is repaired on its extracted wires before its hold repair, and the hold repair uses the kit's delay cells with room under a raised buffer cap (run record Setup repair on the routed top). Flat setup at SS rose from +23.7 to +47.1 ps, so the pending row on the top's setup margin was closed.
- The shard's input hold paths are padded on its routed database (run record Shard hold padding and the top's hold repair). Its hold at FF rose from +1.3 to +7.0 ps, so the pending row on the shard's hold margin was closed.
- The power virus loads every way of every shard with 768 random entries, looks up random keys held in all five header forms while every shard's reload writes all four ways, and fails a way whose read data bits toggle less than 25% of the time (run record Power virus). A shard draws 29.6 mW on it and the engine 254.2 mW, against 26.6 and 225.6 mW on the old window.
- The engine's static drop is solved flat, the top's grid and every shard's own grid, cells and macros in one network from the bumps (``make ir-flat-rse_top``), and sign-off's power is given by group (``make power-groups-LEVEL``). Both, and the virus on the routed netlists (``make virus-netlist-LEVEL``), are among the own checks of ``make signoff`` (run record Static drop on the random-entry virus, by level and flat).

Sign-off runs of the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - run
     - what
     - verdict
   * - ``release_1_1_clone``
     - ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit e0eea98 beside the project's specification folder, with an empty build folder
     - ``SIGNOFF PASS rse_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`` and ``SIGNOFF OPEN rse_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record``. Every own check of both levels passed, and ``make signoff`` reported no failed target
   * - ``ci_1_1``
     - ``bash .ci/run`` (``make ci``, the landing checks) in a fresh clone of commit 71f569b
     - ``ci: 12 passed, 0 failed``
   * - ``shard_release_1_1``
     - ``signoff run signoff/rse_shard.toml --release`` at commit 71f569b on the shard of ``shard_route_14``
     - ``SIGNOFF PASS rse_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - ``top_release_1_1``
     - ``signoff run signoff/rse_top.toml --release`` at commit 71f569b on the top of ``top_route_18``
     - ``SIGNOFF FAIL rse_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults``. Under the release bars the open IR item fails; every other check passed, the record of 135 figures among them

The clone was made at commit e0eea98, whose builds and checks are those of the release commit: the commits between them add the top's recorded figures to runs/signoff.csv, reword the ``rse_top:ir`` row of signoff/pending, and change documents, pictures and run records. The clone rebuilt both levels byte for byte (the routed DEFs of ``shard_route_14`` and ``top_route_18``), and its recorded figures equal those of the release commit line for line (run record Release 1.1 sign-off).

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - shard
     - top
   * - setup at SS, hold at FF
     - +64.5 ps, +7.0 ps
     - +57.4 ps, +12.0 ps; flat with the shards +47.1 ps, +10.2 ps
   * - core skew across the hierarchy
     -
     - 62.3 ps at SS, 58.9 ps at FF (limit 100 ps)
   * - power at the virus load, SS
     - 29.6 mW: macros 20.4, clock 2.3, registers 4.2, other logic 2.7
     - 254.2 mW with the eight shards: macros 164.5, clock 20.8, registers 38.0, other logic 30.9
   * - static drop at 1.25 times the virus power
     - VDD 0.61%, VSS 0.59% (share 1.25%)
     - split-pin analysis VDD 1.15%, VSS 1.12% (share 1.75%); sign-off's VSS 2.99%
   * - the engine's drop solved flat, 1.25 times the virus power
     -
     - VDD 1.14% (7.15 mV), VSS 1.15% (7.25 mV), at ``u_dispatch`` buffers (limit 3%)
   * - cells after synthesis, routed without and with taps
     - 21,536; 27,158 and 30,363
     - 11,604; 27,051 and 30,136
   * - die
     - 73.818 um by 330.48 um, 24,395 um2
     - 650 um by 384.48 um, 249,911 um2

The figures are from ``release_1_1_clone`` and equal to those of the project's own runs ``shard_signoff_4`` and ``top_signoff_6``. The power and IR figures rest on SRAM views whose power is the specification's full-access figure, and the SRAM timing on typical-only views derated by 10%, so they are estimates.

Open items
~~~~~~~~~~

These are in signoff/pending, each with its best figure:

- ``rse_top:ir``, a tool item: the sign-off analysis joins each shard's supply pins to one current node at their middle and gives VSS 2.39% at the virus power against 1.4%. The whole engine solved flat gives VSS 1.15% and VDD 1.14% at 1.25 times against 3%, and the top's split-pin analysis 1.12% and 1.15% against 1.75%; these stand in.
- ``shard_overflow``: the shard's global route ends 131 tracks over the adjusted capacity (85 after repair); detailed routing ends with no violation.

Known weaknesses
~~~~~~~~~~~~~~~~

See the README, section Known weaknesses. For the virus: it holds hits only, because a miss leaves the rule table unread in its cycle; its table is written into the memory models rather than inserted by the engine; and way 3 toggles 27.0% of its read data bits in its worst shard against the 25% floor.

Not run
~~~~~~~

- A virus window with a share of misses, which would leave the rule table idle in those cycles.
- The flat drop analysis with a different power for each shard: all eight draw the shard run's figures.
- Sign-off's DRC of the top with other seeds, as for release 1.0; the kit's deck on the whole strip along the shards' south edge covers the windows there.

Release 1.0
-----------

Release 1.0 of Barletta-RSE is commit bf663e9. It is released as **not signed off**. The shard passes its whole sign-off, also under the release bars. The top passes every sign-off item but one, its static IR drop, which stays open, because the sign-off command's analysis draws each shard's current at one point; the project's own analysis, with the current where the shard's grid feeds its pins, meets the limit and stands in.

Contents
~~~~~~~~

- The RTL of the engine, frozen at commit 749ec57, and its specification, interface, integration notes and design review in doc/.
- The testbenches of the top and of the shard, with the reference model and the power virus, which loads every way of every shard and checks each way's read data.
- Constraints of the functional and shift modes, and the layout flow of both levels: floorplan, grid, clock tree, routing, the top's clock balance and hold repair on its extracted routes, extraction, GDS and timing views.
- Hand-off views of both levels from ``make handoff``: GDS, LEF, Liberty at SS, TT and FF, the netlist with its scan chains, SPEF, the SDC of each mode and the order of each scan chain.
- The project's own checks: scan flush, four-state reset check, implementation targets, IR maps and the spread IR analysis of the top, shard latency, flat timing and skew of the top with its shards, and the kit's DRC deck along the shards' south edge.

Sign-off runs of the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~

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
~~~~~~~~~~

These are in signoff/pending, each with its best figure:

- ``rse_top:ir``, a tool item: the sign-off analysis joins each shard's supply pins to one current node at their middle and gives VSS 2.15% at the virus power against 1.4%. The project's analysis with the current spread over the pins gives 0.93% (1.17% at 1.25 times) and stands in.
- ``top_setup_margin``: flat setup at SS is +23.7 ps, on the port paths ``scan_in[7]`` and ``desc_ready``, against the 30 ps aimed at; setup moves 46 ps from the placement estimate to the routed top.
- ``shard_hold_margin``: the shard keeps +1.3 ps of hold at FF on its input ports; hold repair on the routed shard changed its abstract, and the top built on it missed setup.
- ``shard_overflow``: the shard's global route ends 131 tracks over the adjusted capacity (85 after repair); detailed routing ends with no violation.

Known weaknesses
~~~~~~~~~~~~~~~~

See the README at commit bf663e9, section Known weaknesses; the README of later commits gives the state after the release.

Not run
~~~~~~~

- Sign-off's DRC of the top with other seeds: six of the 65 windows along the shards' south edge were not in the default draw; the kit's deck on the whole strip covers them.
