# Barletta-RSE

Barletta-RSE is the receive GID steering engine of a container RoCE NIC. It takes one 1024-bit packet header per core clock at 1.125 GHz, finds the destination GID and the VXLAN network ID, looks the 152-bit key up in a cuckoo hash table split over eight lookup shards, applies the rule of the entry's function, and returns a 48-bit steering descriptor per header, in order, 17 cycles after the header. Software maintains the table and the rules through a register port on a 200 MHz management clock. The engine is built on ASAP7 in two levels: the shard (`rse_shard`, four ways of a 256x128 and a 256x64 SRAM each, a stash and an insert engine) is hardened and placed eight times under the top (`rse_top`: parser, dispatch, merge, rule table, descriptor queue and register port), 65 SRAM macros in all, on a die of 642.276 um by 383.13 um.

<img src="doc/images/rse_top_routed.png" width="560" alt="The routed top: eight shards in a row over the top's logic strip">

## State

Release 1.6 is the work on top of release 1.5 (commit d17dd6d) that this README describes; it is released as not signed off. The shard takes a minimum input delay of 25 ps on its lookup and command inputs, measured from the top's arrival at its pins, mends slew and gives back unneeded SLVT thresholds after routing, and the top's output queue works out both next values of its outstanding count from registers. The shard gives SIGNOFF PASS (`shard_signoff_13`) and now meets every implementation target but its global-routing overflow; the top gives SIGNOFF OPEN on the IR tool item alone (`top_signoff_15`), with its setup above release 1.1's floor again. Flat skew at SS fails (135.3 ps against 100 ps), so `make signoff` exits 2. Since the release, the top's bench reads KEY, ENTRY, LOC and COUNT back against the reference model after writes of all ones, random values and zeros, and while and after a RELOAD runs (`+test=stash_parity`, commit 2cb928e); no RTL, constraint or layout changed, so every layout figure below stands. Releases 1.5 (commit d17dd6d), 1.4 (commit 48d658c), 1.3 (commit 193c1d1), 1.2 (commit e5d3d6e), 1.1 (commit 71f569b) and 1.0 (commit bf663e9) were all released as not signed off; the notes of every release are in doc/release.rst.

Closed: the specification, interface and design review (doc/), the two protocol models (`make model`), the reference model and both testbenches with coverage and mutants, the whole RTL, constraints by mode with the scan enable timed in the shift mode, both levels routed to GDS with their hand-off views (`make handoff`), and the power virus. The shard (`shard_route_23`) is signed off: SIGNOFF PASS (`shard_signoff_13`), with setup +80.9 ps at SS, hold +8.0 ps at FF and 29.57 mW at the virus window, and its own checks pass, 723 hold cells among them. On the top (`top_route_32`) every sign-off check but one passes (`top_signoff_15`: setup +94.2 ps, hold +8.4 ps), and so do flat timing at SS and FF in both modes (setup +75.0 ps, hold +7.9 ps at FF and +22.4 ps at SS), the top's targets (1,313 hold cells, 2.5% SLVT), the split-pin drop the DRC of the cut spacing along the shards' south edge over its whole length, the bump feed points against the routed top, and the engine's static drop solved flat (`checks_1_6`).

Open: the top is not signed off, so the design is not signed off. Its sign-off ends SIGNOFF OPEN on the static IR drop of VSS alone, 2.52% at the virus power against 1.4% (`top_signoff_15`). The sign-off command's analysis draws each shard's current at the middle of its supply pins, which the project records as a tool item in signoff/pending (`rse_top:ir`); it was tried again this session on release 1.5's top rebuilt (`top_signoff_14`, 2.54% as before) and on the new top. The project's own analyses stand in: the top's share by the split-pin analysis (`make ir-spread-rse_top`) is VDD 1.07% (6.76 mV, `u_dispatch/load_slew10733`) and VSS 1.07% (6.75 mV, `clkbuf_leaf_10_u_ingress__0813_`) at 1.25 times the virus power, within 1.75% (`checks_1_6`); the whole engine solved flat (`make ir-flat-rse_top`) drops VDD 1.08% (6.81 mV, `u_dispatch/load_slew10733`) and VSS 1.08% (6.80 mV, `u_dispatch/rebuffer4835`) at 1.25 times the virus power, within the specification's 3% (`checks_1_6`). Core skew across the hierarchy at SS is 135.3 ps against 100 ps (`make flat-skew` on `top_route_32`; 70.4 ps at FF): the rule table's SRAM is clocked 68 ps after the top registers' median, since the tree builder drove its leaf net with a delay cell and the SRAM's feed only moves above a buffer; two attempts are recorded and the item is listed in signoff/pending (`top_flat_skew`). The shard's global route still overflows in the channel, by 51 tracks after repair (`shard_overflow`; detailed routing ends clean).

## Targets and results

Each figure names the run that made it. The runs are listed in runs/runs.csv (layout) and runs/signoff.csv (the figures that sign-off recorded), with a record in runs/ for each run that decided something. The layouts `shard_route_23` and `top_route_32` are the build of commit 5d82b7f (routed DEF MD5 63d6b3ac and 623e1e33), which later commits of the release do not change; both came out the same in two build folders, and the top again after an unkept trial had been built in the same folder. `shard_signoff_13` and `top_signoff_15` are the project's own sign-off runs on them with `--record`. The file that `top_signoff_15` wrote was lost from the working tree before it was committed; `top_signoff_16`, the same sign-off with `--record` on the same layout, gave the same verdict and figures and wrote the top's rows of runs/signoff.csv. `checks_1_6` is `make checks-rse_shard checks-rse_top` on the same build. `top_signoff_14` is release 1.5's top (`top_route_29`, rebuilt byte for byte on this machine at commit ad498f2 with `make signoff`), whose figures equal release 1.5's. No fresh clone of this release has been built and signed off yet. The landing checks passed in a fresh clone of commit 99c2075 with an emptied environment (`ci_1_6`: 12 passed), and again in a fresh clone of commit 2cb928e, which adds the operand registers' read-back to the top's bench (`ci_operands`: 12 passed). Sign-off is the installed `signoff` command; its figures are at the slow corner (SS) for setup and the fast corner (FF) for hold, from extracted wires with 5% OCV. Power and IR figures rest on SRAM views whose power is scaled to the specification's figures, and every path that touches an SRAM is timed on its typical-only view derated by 10%, so those figures are estimates. Release 1.5's figures are in brackets.

| target | specification | measured | run | state |
|---|---|---|---|---|
| shard utilization | 54% (within one point) | 53.8% of 23,899 um2 (53.9%) | `make targets-rse_shard` on `shard_route_23` | met |
| outline | shard 4.5:1, every pin on the south edge, at most 24,400 um2; top at most 250,000 um2 | shard 72.792 x 328.32 um, 4.51:1, 23,899 um2, 593 pins on the south edge; die 642.276 x 383.13 um, 246,075 um2 (the same) | `make targets-LEVEL`, sign-off `size` of both levels | met |
| channels between shards | at most 10 um | 7.992 um (7.992 um) at a pitch of 80.784 um | `make targets-rse_top` on `top_route_32` | met |
| bumps | 50 um checkerboard, all on the die | 104 (52 VDD, 52 VSS), 420 VDD and 447 VSS feed points, equal to the routed top's | `make bump-check-rse_top` on `top_route_32` | met |
| hold cells | at most 1,000 a shard and 2,000 at the top | shard 723 (1,127), top 1,313 (1,451) | `make targets-LEVEL`, `make hold-census-LEVEL` | met |
| core clock, shard | 1.125 GHz at SS, 0.63 V, 100 C; setup no lower than release 1.1's +64.5 ps | setup +80.9 ps (+70.5) at SS, hold +8.0 ps (+7.8) at FF, both modes | `shard_signoff_13` on `shard_route_23` | met; SIGNOFF PASS |
| core clock, top | 1.125 GHz; setup no lower than release 1.1's +57.4 ps, flat +47.1 ps | sign-off with the shard views: setup +94.2 ps (+56.6) at SS, hold +8.4 ps (+6.7) at FF; flat with the eight shards: setup +75.0 ps (+54.9) at SS, hold +7.9 ps (+6.9) at FF and +22.4 ps (+5.0) at SS, both modes | `top_signoff_15` and `make flat-timing` on `top_route_32` | met |
| management clock, scan shift | 200 MHz, asynchronous; 100 MHz, the scan enable timed | timed in both modes, crossings listed and checked; in the shift mode the scan enable is an input with 2.5 ns of the 10 ns period, setup +6.36 ns at the shard's scan flops and clock gates (+5.18 ns at the top) | `shard_signoff_13`, `top_signoff_15` | met |
| throughput | 1 header per clock | 1000 headers per 1000 cycles | `rse_tb +test=sustained`, in both sign-off runs | met in simulation |
| header to descriptor | at most 18 cycles | 17 cycles | every traffic run of `rse_tb` | met in simulation |
| shard latency | at most 9 cycles, without a retry | 9 cycles, with and without a retry | `make latency-rse_shard` in `checks_1_6` | met in simulation |
| power virus | full-rate lookups on random headers over a loaded table, every shard reloading, every macro accessed in every cycle | every header a hit, the reload writing all four ways, every macro in 100% of the window's 512 cycles; lowest share of a way's read data bits toggling a cycle on the routed netlists 31.8, 31.6, 32.1 and 27.7% in ways 0 to 3 (at least 25%) | `rse_tb +test=virus` on the routed netlists (`make virus-netlist-LEVEL` in `checks_1_6`) | met in simulation; hits only, see below |
| power at the virus window | no higher than release 1.2's: 29.88 mW a shard, 16.80 mW for the top's own cells, 255.86 mW for the engine; the shard no higher than release 1.1's 29.59 mW | shard 29.57 mW (29.79): macro 20.40, clock 2.17, sequential 4.21, combinational 2.80; top's own cells 14.89 mW (15.31): macro 1.11, clock 2.38, sequential 4.45, combinational 6.95; engine 251.48 mW (253.61) | sign-off and `make power-groups-LEVEL` in `checks_1_6` | met |
| port budgets | header in 400 ps, descriptor out 360 ps, control 2.2 ns | in the SDC of both modes; timed by sign-off | `top_signoff_15` | met |
| skew across the hierarchy | 100 ps | 135.3 ps at SS, 70.4 ps at FF (94.2 and 78.7): the rule table's SRAM 68 ps after the top registers' median | `make flat-skew` on `top_route_32` | missed at SS, in signoff/pending |
| SLVT share | at most 28% of cells | shard 6.5% (11.4%), top 2.5% (6.4%) | `make targets-LEVEL` | met |
| signal layers | shard M1 to M6, top M1 to M7 | within them; M8 and M9 carry only power | sign-off routing check of both levels | met |
| static IR drop, shard | 1.25% per rail at 1.25 times virus power (its share of 3%) | VDD 0.51% (3.18 mV, `sram_clkbuf_7`), VSS 0.63% (3.98 mV, `sram_clkbuf_7`) | sign-off and `make ir-map-rse_shard` on `shard_route_23` | met (estimate) |
| static IR drop, top | 1.75% per rail at 1.25 times virus power | split-pin analysis: VDD 1.07% (6.76 mV, `u_dispatch/load_slew10733`), VSS 1.07% (6.75 mV, `clkbuf_leaf_10_u_ingress__0813_`) (1.00% and 1.03%); sign-off: VSS 2.52% at the virus power, at a shard's single load node | `make ir-spread-rse_top`; sign-off in `top_signoff_15` | own analysis met; sign-off fails, a tool item in signoff/pending |
| static IR drop, both levels | 3% (19 mV) per rail at 1.25 times virus power | solved flat, every shard's own grid and cells with the top's: VDD 1.08% (6.81 mV, `u_dispatch/load_slew10733`), VSS 1.08% (6.80 mV, `u_dispatch/rebuffer4835`) (1.04% and 1.06%) | `make ir-flat-rse_top` in `checks_1_6` | met (estimate, own analysis) |
| DRC along the shards' south edge | no marker | no cut spacing marker in the whole strip y = 51 to 59 um; none in sign-off's 507 windows | `make drc-strip-rse_top` and `top_signoff_15` | met |
| cells | first estimate about 24,000 per shard, 14,000 top, 206,000 in all | synthesis 21,547 per shard and 11,616 top (183,992 in all); routed 25,308 and 22,094 logic cells (28,489 and 25,209 with taps); design area 12,863 um2 a shard (12,893) and 194,910 um2 for the top with its shards (195,076) | sign-off, `make targets-LEVEL`, flow reports of `shard_route_23` and `top_route_32` | recorded |
| shard global routing | no overflow | 51 tracks over the adjusted capacity after repair, 99 after the maze passes (48 and 98), all in the channel; detailed routing with no violation | `shard_route_23` | missed, in signoff/pending |
| top global routing | recorded | first routes 436,874 tracks over (376,050), 91 after the maze passes (178), 49 after repair (169) | `top_route_32` | recorded |
| coverage | 90% of lines and branches | shard 99.8% and 99.7%, top 99.9% and 99.8% | sign-off of both levels | met |
| mutants | 85% of 30, 70% of 20 in control | shard 30 of 30 and 18 of 20 (two survivors, listed below), top 30 of 30 (one more proved equivalent) and 20 of 20 | sign-off of both levels | met |

## Known weaknesses

- Core skew across the hierarchy at SS is 135.3 ps against 100 ps (signoff/pending, `top_flat_skew`), so `make flat-skew` and `make signoff` fail. The tree builder drove the rule table's leaf net with a delay cell, the SRAM's feed moves only above a buffer, and the routed top's balance adds delay but takes none; moving the feed higher on the routed top met skew but took the top's setup under its floors (run record Top setup: the output queue's count). Flat setup and hold pass.
- The shard's global route ends 51 tracks over the adjusted capacity of M3 and M5 in the channel beside the GID macros of ways 1 and 3 (signoff/pending, `shard_overflow`). Detailed routing ends with no violation.
- The shard's power, 29.57 mW, is 0.02 mW under release 1.1's 29.59 mW; the threshold recovery after routing that brought it there swaps every SLVT cell with 120 ps of setup, so a change that adds SLVT cells with less slack can take it over again. The shard's port registers still carry delay cells that the extracted routes do not need (`lookup_key_q[17]`: three, with 40.6 ps of hold at FF and 77.8 ps at SS); estimates from the extraction rules removed most of them but cost 11 ps of setup and raised the overflow (run record Shard minimum input delay, slew and thresholds).
- The shard's lookup and command inputs take a minimum input delay of 25 ps, which the top meets by 19 ps or more at FF on `top_route_30`; a top that brings a shard input faster must be checked against it (the top's sign-off and flat timing do).
- Every stash slot can hold an entry, but slot 11 holds one only while a walk runs: a walk's leftover stays in the lowest free slot at its start, so at rest at most slots 0 to 10 are full and READ_LOC of slot 11 reads empty between commands. The top's bench checks slot 11 through the model and through lookups of the keys that a walk moves while it runs.
- The protocol models cannot tell the rule of two free stash slots from a rule of one at their size (copies with the rule of one passed); the top's bench covers the rule.
- The three tests of the walk's parity, `hdr_ready` on a core reset and the stash's last slot run inside the stash and core-reset runs, after a CLEAR each, since sign-off allows the top's bench 12 runs; `+test=parity_walk`, `+test=reset_ready` and `+test=stash_depth` run each alone.
- A header taken after `rst_n` falls and before `hdr_ready` falls at the third clock edge gets no descriptor. The interface's ordering rule says so; a receive parser must not count on a descriptor for it.
- The top's port padding holds each input-port path to a gap measured on release 1.5's layouts, 7 ps at SS against flat timing's reference and 8 ps at FF against sign-off's (`ENGINE_HOLD_GAP`); the gaps follow the trees of both levels and were not measured again on `top_route_32`, where no port path needed a pad and flat and sign-off hold pass (+22.4 ps at SS, +7.9 ps and +8.4 ps at FF).
- The clock advance of the top's header registers uses a `BUFx2` on the gate's clock input to stay within 20 ps of the mean; a new tree may need another cell (run record Top routing: the header registers' early clock, the port reference and the SLVT share).
- The scan chains are ordered by the clock tree, so each layout's chain order differs; chains 0 to 6 of the top now invert from end to end, and a test program must take each chain's length, sense and order from `scan_chains.json` of the release it tests (integration notes, section Test).
- The tree builder sizes each level's root by the outline, so the roots are set in the settings; a new outline must check them again (run record Shard outline of release 1.3).
- The sign-off command's IR analysis of the top joins each supply pin shape of a shard to the shard's one current node at the shape's middle, so each shard's current enters the top at mid-height of its M7 pins, and the VSS pin middles lie between the M8 VSS straps. Its VSS figure is therefore the solver's placement of the current (run record Top IR drop: where the shards' current enters the grid). A top sign-off started while the shard's own run is still going, or beside a shard run that checked only some items, takes the shards at 0 mW, and so does one whose shard GDS was written again after the shard's run, even with the same layout, since the GDS header holds its date: run the shard's whole sign-off on the GDS at hand first, as `make signoff` does.
- The top's result follows small changes of the shard's views, and the top balances the shards by the median clock arrival of the shard's registers, which the shard's routed views give; a change in the shard that moves that median moves the shards against the top in flat timing (run record Hold recovery, section Flat timing and the shards' balance).
- The virus window holds hits only: a miss leaves the rule table unread in its cycle, so a share of misses would break the specification's every-macro-every-cycle load. Its hits are drawn from the entries of way 3 outside the reloaded range, which reads an entry in each of a key's four buckets. The window lasts 512 cycles, because the reload takes 1.84 cycles a key and the range already holds up to 49% of the entries of ways 0 and 1 (run record Power virus).
- Way 3, about 40% full, toggles the fewest read data bits: 27.0% in its worst shard against the 25% floor. The table comes from a fixed seed so that the RTL and netlist runs measure the same one.
- The virus table is written into the memory models, not inserted through the register port: the engine's own insert path, deletes and updates play no part in it, and the stash is empty.
- Every shard in the flat drop analysis draws the shard run's per-instance power; the flat analysis judges only the engine's 3%, and the levels' shares rest on the shard's sign-off and the split-pin analysis.
- Two control mutants of the shard survive: the walk's move flag latched again where nothing it reads has changed (`rse_insert_engine.sv:913`), and a stash update on a miss that addresses a slot that a 12-entry stash does not have (`rse_insert_engine.sv:650`). Release 1.5's sign-off proved both equivalent; this session's runs, of release 1.5's shard and of the new one, proved neither within sign-off's time and count them as survivors (18 of 20, above the 14 that the bar asks). No test was added for them, since release 1.5's proof showed that no input can tell them apart; that proof was not repeated this session.
- One line of the reload engine is never reached (`rse_engine_reload.sv:359`, a new key taken in the cycle that an insert inside a reload ends), because a reload fills its lanes faster than an insert completes.
- The hand-off SPEF is the flow's single extraction; sign-off extracts its own at SS and FF.
- Flat timing finds drivers without parasitics; each is a full adder's CON output that drives nothing (run record Setup repair on the routed top).
- Figures that rest on the SRAM views are estimates: their timing is typical only (derated by 10%), and their power is the specification's full-access figure charged at every clock edge.
- Two make calls on one build folder at the same time can rewrite the shard's typical view and abstract under each other, after which the top's flow runs again from synthesis with mixed inputs; run one such make at a time.

## Hand-off

The integration notes (doc/integration.rst) tell the integrator how to use each view. `make handoff` builds them for both levels into `build/handoff/LEVEL/`: the GDS, the LEF abstract with its cut obstructions and supply pins, Liberty at SS, TT and FF, the routed netlist with its scan chains stitched, the SPEF, the SDC of the `func` and `shift` modes with every port budget resolved, and the order of each scan chain, whose length and sense it checks against the integration notes. Each mode's SDC is written from that mode's file alone on the routed database; before release 1.5 both files also carried the flow's own exceptions, and the shift file held the scan enable at 0. The layout pictures are doc/images/rse_top_routed.png and doc/images/rse_shard_routed.png, and the IR maps of each rail at 1.25 times the virus power, of each level and of the whole engine solved flat, are beside them.

## RTL freeze

The RTL was frozen at commit 749ec57. Since then an RTL change needs a reason from a report, a review or a failing test, and the commit that makes it states the reason. The last such change is commit 2652293 (the output queue's outstanding count worked out for both values of `desc_ready`, from the sign-off setup report of release 1.5), after commit a6b3af1 (the walk's parity state, `hdr_ready` from its register alone, and the rule of two free stash slots) and commit abce029, which took release 1.4's not-steered drop into the RTL.

## Using the repository

The project needs the `signoff` command (version 1.6d), the OpenROAD flow scripts with OpenROAD and KLayout, the synthesis, place-and-route, simulation and equivalence tools named in tools/README.rst (which also gives their versions and the step that each runs), Verilator, Python 3 with NumPy and the klayout module, and Debian's `rumur` for the protocol models. Make `build/` a link to a folder outside the checkout if you want results to survive a fresh clone.

| command | what it does |
|---|---|
| `make ci` | the landing checks, as CI runs them: lock, design, bench and mutants of both levels, the shard through placement, equivalence of its placed netlist with the RTL, the floorplan and scan check, early sign-off of both levels, and coverage of both levels |
| `make signoff` | both levels from a clean checkout to GDS and their views, the whole sign-off of each, and the project's own checks of each; it fails at the end if any of them failed (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make final-rse_shard`, `make final-rse_top` | a level through routing, the threshold swap, slew mend, hold padding and threshold recovery of the routed shard, or the clock balance, setup and hold repair, port padding and threshold recovery of the routed top, extraction, GDS and its timing views |
| `make handoff` | the hand-off views of both routed levels |
| `make checks-rse_shard`, `make checks-rse_top` | the project's own checks of a routed level: scan flush, four-state reset check, implementation targets, IR maps, shard latency, the virus on the routed netlists, power by group, and at the top flat timing, flat skew, the flat drop of the engine, the DRC of the shards' south edge and the bump feed points |
| `make flat-timing`, `make flat-skew` | the top timed flat with its eight shards at SS and FF in both modes, and core skew across the hierarchy |
| `make drc-strip-rse_top` | the kit's DRC deck on the whole strip along the shards' south edge, judging the cut spacing rules (`DRC_STRIP_ARGS=--plant` plants a V4 fault) |
| `make ir-map-LEVEL`, `make ir-spread-rse_top`, `make ir-flat-rse_top` | per-rail IR maps at 1.25 times virus power naming the worst instance; the top's drop solved with each shard's current spread over its supply pins; the whole engine's drop solved flat, every shard's grid and cells with the top's |
| `make power-groups-LEVEL` | sign-off's virus power of a level split into macro, clock, sequential and combinational |
| `make virus-netlist-LEVEL` | the virus run on the level's routed netlist in the simulator (`VIRUS_ARGS=+virus_ranged_preload` gives the old preload, which fails) |
| `make scan-flush-LEVEL`, `make xcheck-LEVEL` | a pattern through every scan chain of the routed netlist, and the control outputs from reset in four-state simulation |
| `make targets-LEVEL`, `make latency-rse_shard` | utilization, channels, pin sides, SLVT share and hold cells; the shard's latency run |
| `make bump-check-rse_top` | the bump feed points of the sign-off configuration against those of the routed top, all 104 bumps on the die |
| `make hold-census-LEVEL` | the routed level's hold cells by the stage that made them and the pin they pad, and the clock arrivals at each scan hop (outside `make signoff`) |
| `make sram-power` | the SRAM power views that sign-off reads |
| `make model` | the two Murphi models of the shard's protocol (outside CI) |

CI runs `bash .ci/run`, which installs its packages and calls `make ci`.

Release 1.4's functional ECO, the not-steered drop grafted onto release 1.3's routed top, is kept in the tree outside the build and the landing checks: its patches (eco/not_steered_drop), its make include (tools/eco.mk), its layout settings (flow/rse_top_not_steered_drop), its sign-off configuration (signoff/rse_top_not_steered_drop.toml) and its scripts (scripts/eco_copy.py, scripts/eco_patch.py, flow/scripts/eco_*.tcl) run at commit 48d658c, where `make eco-not_steered_drop` builds it. The drop itself is now part of the RTL.

The documents are in doc/ (start with doc/index.rst), the run table and records in runs/, and what each tool does in tools/README.rst. The release notes are doc/release.rst.
