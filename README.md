# Barletta-RSE

Barletta-RSE is the receive GID steering engine of a container RoCE NIC. It takes one 1024-bit packet header per core clock at 1.125 GHz, finds the destination GID and the VXLAN network ID, looks the 152-bit key up in a cuckoo hash table split over eight lookup shards, applies the rule of the entry's function, and returns a 48-bit steering descriptor per header, in order, 17 cycles after the header. Software maintains the table and the rules through a register port on a 200 MHz management clock. The engine is built on ASAP7 in two levels: the shard (`rse_shard`, four ways of a 256x128 and a 256x64 SRAM each, a stash and an insert engine) is hardened and placed eight times under the top (`rse_top`: parser, dispatch, merge, rule table, descriptor queue and register port), 65 SRAM macros in all, on a die of 642.276 um by 383.13 um.

<img src="doc/images/rse_top_routed.png" width="560" alt="The routed top: eight shards in a row over the top's logic strip">

## State

Release 1.4 is commit 48d658c, released as not signed off. It adds one function to the top, the drop of headers that are not steered (MISS_ACTION bit 13, ID revision 2), as a functional ECO on release 1.3's routed top: release 1.3's RTL, testbenches and scripts stay as they were, make rebuilds release 1.3's routed top byte for byte, applies the change's patches (eco/not_steered_drop) to a copy of the sources, and grafts the changed registers' inputs onto the rebuilt top with 12 new cells, no cell moved, removed or resized (run record Not-steered drop: a functional ECO on release 1.3's routed top). The shard does not change. Release 1.3 (commit 193c1d1) stays buildable from the same commit, with its own configuration and `make signoff-rse_top`. Releases 1.3, 1.2 (commit e5d3d6e), 1.1 (commit 71f569b) and 1.0 (commit bf663e9) were all released as not signed off; the notes of every release are in doc/release.rst. The shard's sign-off gives SIGNOFF PASS and both tops' SIGNOFF OPEN, on the IR tool item alone (`shard_signoff_8`, `top_signoff_10`, `top_eco_signoff_2`); every own check passes but the shard's implementation targets, which fail on its hold cells, so `make signoff` exits 2. Under the release bars the shard passes (`shard_release_1_4`: SIGNOFF PASS, 29 passed) and the changed top fails on the IR item alone (`top_eco_release_1_4`: 30 passed; failed: ir). The fresh clone of the release commit (`release_1_4_clone`, run record Release 1.4 sign-off) rebuilt all three routed layouts byte for byte and gave the shard's and release 1.3's top's verdicts, recorded figures and own checks again, but did not complete on the changed top: its sign-off verdict and own checks in the clone were not seen, so the changed top's figures rest on the project's own runs `top_eco_signoff_2` and `top_eco_checks_2`.

Closed: the specification, interface and design review (doc/), the two protocol models (`make model`), the reference model and both testbenches with coverage and mutants, the whole RTL (frozen), constraints by mode, both levels routed to GDS with their hand-off views (`make handoff`), and the power virus, which loads every way of every shard with random entries, reloads a range in every shard that writes all four ways, and accesses every macro in every cycle, with at least 25% of each way's read data bits toggling a cycle. The shard (`shard_route_16`) is signed off: SIGNOFF PASS (`shard_signoff_7`), with setup +81.8 ps at SS and hold +1.5 ps at FF. On the top (`top_route_20`) every sign-off check but one passes (`top_signoff_9`: setup +112.0 ps, hold +4.3 ps), and so do flat timing at SS and FF in both modes (setup +71.7 ps, hold +4.7 ps at FF and +15.1 ps at SS), core skew across the hierarchy (82.4 ps at SS), the DRC of the cut spacing along the shards' south edge over its whole length, the bump feed points against the routed top, and the engine's static drop solved flat. Release 1.4's changed top (`top_eco_1`, the ECO on the rebuilt `top_route_20`) keeps release 1.3's ports, pins, outline, placement and clock tree but for the new register (sign-off `frozen`; 12 cells added, none removed, moved or resized), passes every sign-off check but the same one (`top_eco_signoff_2`: setup +112.0 ps, hold +4.4 ps) and every own check (`top_eco_checks_2`): the proof of its netlist against the patched RTL, flat timing (setup +71.7 ps, hold +4.7 ps at FF and +15.4 ps at SS), core skew (82.4 ps at SS), the scan flush with chain 3 one flop longer and still not inverting, the four-state reset check, the split-pin and flat drop, the DRC strip and the bump feed points.

Open: neither top is signed off, so the design is not signed off, and the fresh-clone run of release 1.4 did not complete on the changed top. The sign-off of each ends SIGNOFF OPEN on the static IR drop of VSS alone, 2.54% at the virus power against 1.4% (`top_signoff_9` for release 1.3's top, `top_eco_signoff_2` for the changed top). The sign-off command's analysis draws each shard's 29.8 mW at the middle of its supply pins, which the project records as a tool item in signoff/pending, once for each top (`rse_top:ir`, `rse_top_not_steered_drop:ir`); it was tried again in this release and gave the same result. The project's own analyses stand in: the whole engine solved flat (`make ir-flat-rse_top`) drops 1.08% (6.80 mV, `rebuffer2818`) on VDD and 1.08% (6.83 mV, `u_dispatch/rebuffer4692`) on VSS at 1.25 times the virus power, within the specification's 3%, and the top's share by the split-pin analysis (`make ir-spread-rse_top`) is 1.06% (6.70 mV, `rebuffer2818`) and 1.09% (6.84 mV, `u_dispatch/rebuffer4692`), within 1.75%; the changed top gives the same figures (`top_eco_checks_2`). Three targets are missed and listed in signoff/pending: the shard holds 1,150 hold cells against at most 1,000 (`shard_hold_cells`, four attempts), which fails `make targets-rse_shard` and so `make signoff`; it draws 29.79 mW at the virus window, below release 1.2's 29.88 mW but above release 1.1's 29.59 mW (`shard_power`); and its global route still overflows in the channel, by 49 tracks after repair (`shard_overflow`; detailed routing ends clean).

## Targets and results

Each figure names the run that made it. The runs are listed in runs/runs.csv (layout) and runs/signoff.csv (the figures that sign-off recorded), with a record in runs/ for each run that decided something. The layouts `shard_route_16` and `top_route_20` are the build of commit 636b49d (routed DEF MD5 da7d757e and db01c74f); the shard had come out the same at commit 97e2463. `shard_signoff_7` and `top_signoff_9` are the project's own sign-off runs on them with `--record`, which wrote runs/signoff.csv. `release_1_3_clone`, a fresh clone of the release commit 193c1d1, rebuilt both from an empty build folder and ran `make signoff SIGNOFF_ARGS=--record`; its recorded figures equal those of runs/signoff.csv line for line, and its own checks gave every figure below again (run record Release 1.3 sign-off). Sign-off is the installed `signoff` command; its figures are at the slow corner (SS) for setup and the fast corner (FF) for hold, from extracted wires with 5% OCV. Power and IR figures rest on SRAM views whose power is scaled to the specification's figures, and every path that touches an SRAM is timed on its typical-only view derated by 10%, so those figures are estimates. Release 1.2's figures are in brackets.

| target | specification | measured | run | state |
|---|---|---|---|---|
| shard utilization | 54% (within one point) | 53.9% of 23,899 um2 (52.8% of 24,395 um2) | `make targets-rse_shard` on `shard_route_16` | met |
| outline | shard 4.5:1, every pin on the south edge, at most 24,400 um2; top at most 250,000 um2 | shard 72.792 x 328.32 um, 4.51:1, 23,899 um2, 593 pins on the south edge; die 642.276 x 383.13 um, 246,075 um2 (24,395 and 249,911 um2) | `make targets-LEVEL`, sign-off `size` of both levels | met |
| channels between shards | at most 10 um | 7.992 um (7.974 um) at a pitch of 80.784 um | `make targets-rse_top` on `top_route_20` | met |
| bumps | 50 um checkerboard, all on the die | 104 (52 VDD, 52 VSS), feed points equal to the routed top's | `make bump-check-rse_top` on `top_route_20` | met |
| hold cells | at most 1,000 a shard and 2,000 at the top | shard 1,150 (831), top 1,817 (1,259) and one delay cell of the engine-reference pad | `make targets-LEVEL`, `make hold-census-LEVEL` | top met; shard missed, in signoff/pending |
| core clock, shard | 1.125 GHz at SS, 0.63 V, 100 C; setup no lower than release 1.1's +64.5 ps | setup +81.8 ps (+65.7) at SS, hold +1.5 ps (+3.1) at FF, both modes | `shard_signoff_7` on `shard_route_16` | met; SIGNOFF PASS |
| core clock, top | 1.125 GHz; setup no lower than release 1.1's +57.4 ps, flat +47.1 ps | sign-off with the shard views: setup +112.0 ps (+72.6) at SS, hold +4.3 ps (+6.1) at FF; flat with the eight shards: setup +71.7 ps (+63.0) at SS, hold +4.7 ps (+3.5) at FF and +15.1 ps (+8.8) at SS, both modes | `top_signoff_9` and `make flat-timing` on `top_route_20` | met |
| management clock, scan shift | 200 MHz, asynchronous; 100 MHz | timed in both modes, crossings listed and checked | `shard_signoff_7`, `top_signoff_9` | met |
| throughput | 1 header per clock | 1000 headers per 1000 cycles | `rse_tb +test=sustained`, in both sign-off runs | met in simulation |
| header to descriptor | at most 18 cycles | 17 cycles | every traffic run of `rse_tb` | met in simulation |
| shard latency | at most 9 cycles, without a retry | 9 cycles, with and without a retry | `make latency-rse_shard` | met in simulation |
| power virus | full-rate lookups on random headers over a loaded table, every shard reloading, every macro accessed in every cycle | as in release 1.2: every header a hit, the reload writing all four ways, every macro in 100% of the window's 512 cycles; lowest share of a way's read data bits toggling a cycle 31.9, 32.4, 31.2 and 27.0% in ways 0 to 3 (at least 25%) | `rse_tb +test=virus` on the routed netlists (`make virus-netlist-LEVEL`) | met in simulation; hits only, see below |
| power at the virus window | no higher than release 1.2's: 29.88 mW a shard, 16.80 mW for the top's own cells, 255.86 mW for the engine | shard 29.79 mW: macro 20.45, clock 2.12, sequential 4.19, combinational 3.03; top's own cells 16.39 mW: macro 1.11, clock 2.52, sequential 4.72, combinational 8.04; engine 254.71 mW | sign-off and `make power-groups-LEVEL` | met; the shard stays above release 1.1's 29.59 mW, in signoff/pending |
| port budgets | header in 400 ps, descriptor out 360 ps, control 2.2 ns | in the SDC of both modes; timed by sign-off | `top_signoff_9` | met |
| skew across the hierarchy | 100 ps | 82.4 ps at SS, 63.8 ps at FF (87.4 and 58.9), over 52,773 clock pins | `make flat-skew` on `top_route_20` | met |
| SLVT share | at most 28% of cells | shard 12.4% (9.1%), top 24.6% (26.6%) | `make targets-LEVEL` | met |
| signal layers | shard M1 to M6, top M1 to M7 | within them; M8 and M9 carry only power | sign-off routing check of both levels | met |
| static IR drop, shard | 1.25% per rail at 1.25 times virus power (its share of 3%) | VDD 0.44% (2.78 mV, `sram_clkbuf_5`), VSS 0.47% (2.98 mV, `sram_clkbuf_7`) | sign-off and `make ir-map-rse_shard` on `shard_route_16` | met (estimate) |
| static IR drop, top | 1.75% per rail at 1.25 times virus power | split-pin analysis: VDD 1.06% (6.70 mV, `rebuffer2818`), VSS 1.09% (6.84 mV, `u_dispatch/rebuffer4692`); sign-off: VSS 2.54% at the virus power, at a shard's single load node | `make ir-spread-rse_top`; sign-off in `top_signoff_9` | own analysis met; sign-off fails, a tool item in signoff/pending |
| static IR drop, both levels | 3% (19 mV) per rail at 1.25 times virus power | solved flat, every shard's own grid and cells with the top's: VDD 1.08% (6.80 mV, `rebuffer2818`), VSS 1.08% (6.83 mV, `u_dispatch/rebuffer4692`) | `make ir-flat-rse_top` | met (estimate, own analysis) |
| DRC along the shards' south edge | no marker | no cut spacing marker in the whole strip y = 51 to 59 um; none in sign-off's 507 windows | `make drc-strip-rse_top` and `top_signoff_9` | met |
| cells | first estimate about 24,000 per shard, 14,000 top, 206,000 in all | synthesis 21,536 per shard and 11,609 top (183,897 in all); routed 25,892 and 22,546 logic cells (29,073 and 25,661 with taps; 229,682 in all); design area 12,887 um2 a shard (12,879) and 194,941 um2 for the top with its shards (198,916) | sign-off, `make targets-LEVEL`, flow reports of `shard_route_16` and `top_route_20` | recorded |
| shard global routing | no overflow | 49 tracks over the adjusted capacity after repair, 505 after the maze passes (193 and 767), all in the channel; detailed routing with no violation | `shard_route_16` | missed, in signoff/pending |
| top global routing | recorded | first routes 482,355 tracks over (516,920), 127 after the maze passes (137), 21 after repair (51) | `top_route_20` | recorded |
| coverage | 90% of lines and branches | shard 99.8% and 99.7%, top 99.9% and 99.8% | sign-off of both levels | met |
| mutants | 85% of 30, 70% of 20 in control | shard 30 of 30 and 20 of 20, top 30 of 30 and 20 of 20 | sign-off of both levels | met |

### The changed top of release 1.4

The changed top is release 1.3's routed top with the not-steered drop grafted on by `make eco-not_steered_drop` (`top_eco_1`, routed DEF MD5 83fc5a31, run record Not-steered drop: a functional ECO on release 1.3's routed top). `top_eco_signoff_2` is its sign-off with `--record` (`signoff/rse_top_not_steered_drop.toml`), and `top_eco_checks_2` the project's own checks of it (`make checks-rse_top_not_steered_drop`). Its targets are those of release 1.3's top, with the ECO's own goals.

| target | limit | measured | run | state |
|---|---|---|---|---|
| the ECO's goals | cells removed 0, moved 0, added at most 30, resized at most 10; ports, pins, pin order, outline, placement and clock tree kept but for the new register | added 12, removed 0, moved 0, resized 0; nets rerouted 47 (recorded); every kept item passes | sign-off `frozen` in `top_eco_signoff_2` | met |
| setup at SS, hold at FF and SS | within 5 ps of release 1.3's or better (+112.0 ps in sign-off, +71.7 ps flat); hold met, both modes | sign-off setup +112.0 ps, hold +4.4 ps; flat setup +71.7 ps, hold +4.7 ps at FF and +15.4 ps at SS (release 1.3: +15.1 ps) | `top_eco_signoff_2`, `make flat-timing` in `top_eco_checks_2` | met |
| skew across the hierarchy | 100 ps | 82.4 ps at SS, 63.8 ps at FF, over 52,774 clock pins | `make flat-skew` in `top_eco_checks_2` | met |
| equivalence | the changed netlist equal to the patched RTL | sign-off equiv and rtl pass; the project's proof, scan stitched: EQUIVALENT | `top_eco_signoff_2`, `make eco-equivalence-not_steered_drop` | met |
| bench, coverage, mutants on the patched RTL | every run; 90% of lines and branches; 85% of 30, 70% of 20 in control | 15 of 15 bench items, with the new run `+test=not_steered_drop`; coverage 99.9% of lines and 99.8% of branches; mutants 30 of 30, and 20 of 20 in control | `top_eco_signoff_2` | met |
| scan chains | every chain flushed; the changed chain one flop longer, of the same sense | 9 chains flushed; chain 3 6,589 flops, not inverting; 0 to 2 and 4 to 7 6,588, not inverting; 8 91, inverting | `make scan-flush-rse_top` on the changed netlist, the hand-off's chain list | met |
| four-state reset check | the control outputs known after reset | XCHECK PASS | `make xcheck-rse_top` on the changed netlist | met |
| static IR drop | top's share 1.75% and the engine's 3% per rail at 1.25 times the virus power | split-pin VDD 1.06% (`rebuffer2818`), VSS 1.09% (`u_dispatch/rebuffer4692`); flat VDD 1.08% (6.80 mV, `rebuffer2818`), VSS 1.08% (6.83 mV, `u_dispatch/rebuffer4692`); sign-off VSS 2.54% at the virus power | `top_eco_checks_2`, `top_eco_signoff_2` | own analyses met; sign-off fails, a tool item in signoff/pending |
| hold cells | at most 2,000, every hold cell counted | 1,818, `engine_hold_pad_0` among them (release 1.3's top counts 1,818 the same way) | `make targets-rse_top` | met |
| SLVT share, layers | at most 28%; M1 to M7 | 24.6% (5,549 of 22,558); within M1 to M7 | `make targets-rse_top`, sign-off routing check | met |
| DRC strip, bumps | no cut spacing marker; 104 bumps fed as committed | no marker; 104 bumps, 420 VDD and 447 VSS feed points | `make drc-strip-rse_top`, `make bump-check-rse_top` | met |
| power virus on the changed netlist | as release 1.3's | every header a hit, every macro in 100% of the window; lowest share of a way's read data bits toggling a cycle 31.8, 31.6, 32.1 and 27.7% in ways 0 to 3 (at least 25%) | `make virus-netlist-rse_top` in `top_eco_checks_2` | met in simulation |
| power at the virus window | the top's own cells at most 16.5 mW | own cells 16.40 mW; engine 254.71 mW | `make power-groups-rse_top` on `top_eco_signoff_2` | met |
| throughput, latency | 1 header per clock, at most 18 cycles | 1000 headers per 1000 cycles, 17 cycles | the patched `rse_tb` in `top_eco_signoff_2` | met in simulation |

## Known weaknesses

- The shard holds 1,150 hold cells, above the 1,000 of the target, so `make targets-rse_shard` and `make signoff` fail (signoff/pending, `shard_hold_cells`). The repair on the global routes adds 777 of them, and its estimate reads many ends shorter than the extracted routes do; lowering its margin left SRAM write-data pins short of hold, which the pad on the extracted routes does not reach.
- The shard's global route ends 49 tracks over the adjusted capacity of M3 and M5 in the channel beside the GID macros of ways 1 and 3 (signoff/pending, `shard_overflow`); the router's count moves by about 30 tracks from trial to trial of one placement. Detailed routing ends with no violation.
- The shard draws 29.79 mW at the virus window, 0.7% above release 1.1's 29.59 mW (signoff/pending, `shard_power`); a power recovery after the last setup repair did nothing inside the flow's step, for a reason not found.
- The shard's hold at FF is +1.5 ps in sign-off, its lowest so far.
- The top's repair on the extracted routes pads input-port paths against the engine's port reference by a gap measured once on flat timing (`ENGINE_HOLD_GAP`, 15 ps at SS); it must be measured again when either level changes. Its one delay cell is named `engine_hold_pad_0`, which `make targets-rse_top` counts among the hold cells since release 1.4.
- The scan chains are ordered by the clock tree since release 1.2, and release 1.3 walks the tree by distance, so each release's chain order differs; a test program must take the order of the release it tests (integration notes, section Test).
- The tree builder sizes each level's root by the outline, so the roots are set in the settings; a new outline must check them again (run record Shard outline of release 1.3).
- The sign-off command's IR analysis of the top joins each supply pin shape of a shard to the shard's one current node at the shape's middle, so each shard's current enters the top at mid-height of its M7 pins, and the VSS pin middles lie between the M8 VSS straps. Its VSS figure (2.54% at the virus power) is therefore the solver's placement of the current (run record Top IR drop: where the shards' current enters the grid). A top sign-off started while the shard's own run is still going, or beside a shard run that checked only some items, takes the shards at 0 mW, and so does one whose shard GDS was written again after the shard's run, even with the same layout, since the GDS header holds its date: run the shard's whole sign-off on the GDS at hand first, as `make signoff` does.
- The top's result follows small changes of the shard's views, and the top balances the shards by the median clock arrival of the shard's registers, which the shard's routed views give; a change in the shard that moves that median moves the shards against the top in flat timing (run record Hold recovery, section Flat timing and the shards' balance).
- The virus window holds hits only: a miss leaves the rule table unread in its cycle, so a share of misses would break the specification's every-macro-every-cycle load. Its hits are drawn from the entries of way 3 outside the reloaded range, which reads an entry in each of a key's four buckets. The window lasts 512 cycles, because the reload takes 1.84 cycles a key and the range already holds up to 49% of the entries of ways 0 and 1 (run record Power virus).
- Way 3, about 40% full, toggles the fewest read data bits: 27.0% in its worst shard against the 25% floor, and 26.0% at the lowest over 32 other table seeds. The table comes from a fixed seed so that the RTL and netlist runs measure the same one.
- The virus table is written into the memory models, not inserted through the register port: the engine's own insert path, deletes and updates play no part in it, and the stash is empty.
- Every shard in the flat drop analysis draws the shard run's per-instance power; the flat analysis judges only the engine's 3%, and the levels' shares rest on the shard's sign-off and the split-pin analysis.
- Two control mutants of the shard survive and are equivalent: the walk's move flag latched again where nothing it reads has changed (`rse_insert_engine.sv:899`), and a stash update on a miss that addresses slot 15, which a 12-entry stash does not have (`rse_insert_engine.sv:639`). Sign-off proves them equivalent only when its time allows.
- One line of the reload engine is never reached (`rse_engine_reload.sv:359`, a new key taken in the cycle that an insert inside a reload ends), because a reload fills its lanes faster than an insert completes.
- The hand-off SPEF is the flow's single extraction; sign-off extracts its own at SS and FF.
- Flat timing finds drivers without parasitics; each is a full adder's CON output that drives nothing (run record Setup repair on the routed top).
- Figures that rest on the SRAM views are estimates: their timing is typical only (derated by 10%), and their power is the specification's full-access figure charged at every clock edge.
- The changed top keeps the old inputs of `csr_rdata[0]` and `csr_rdata[1]` in place, since no cell may be removed: their gates drive nothing, and flat timing counts two more drivers without parasitics (3,281 against 3,279).
- The ECO clears 286 filler and decap cells around the new cells and fills the rows again; sign-off's frozen check does not count fillers, so their change is seen only in the ECO's own report.
- The ECO's patch (`scripts/eco_patch.py`) takes only changes in which every register keeps its name and none is removed, and proves each kept point with the SAT solver within a time limit; a point it cannot decide stops the ECO. It needs `z3` on the path, which the landing checks do not install, since they do not build the ECO.
- The changed top's hold pad on the input ports rests on release 1.3's `ENGINE_HOLD_GAP`, which the ECO does not measure again; flat timing of the changed top holds at +15.4 ps at SS.
- The patched testbench fails on release 1.3's RTL, by design: it checks ID revision 2 and the drop of bit 13.
- Two make calls on one build folder at the same time can rewrite the shard's typical view and abstract under each other, after which the top's flow runs again from synthesis with mixed inputs; every target that builds the changed top builds release 1.3's top first, so run one such make at a time.
- Chain 3 of the changed top takes the new register after `u_maint/miss_drop`; a test program of release 1.3 must take release 1.4's chain order (`scan_chains.json`) for chain 3.

## Hand-off

The integration notes (doc/integration.rst) tell the integrator how to use each view. `make handoff` builds them for both levels into `build/handoff/LEVEL/`, and for the changed top of release 1.4 into `build/handoff/rse_top_not_steered_drop/rse_top/`: the GDS, the LEF abstract with its cut obstructions and supply pins, Liberty at SS, TT and FF, the routed netlist with its scan chains stitched, the SPEF, the SDC of the `func` and `shift` modes with every port budget resolved, and the order of each scan chain, whose length and sense it checks against the integration notes. The layout pictures are doc/images/rse_top_routed.png and doc/images/rse_shard_routed.png, and the IR maps of each rail at 1.25 times the virus power, of each level and of the whole engine solved flat, are beside them.

## RTL freeze

The RTL is frozen at commit 749ec57, the last change of any file under rtl/. From there on an RTL change needs a reason from a report, a review or a failing test, and the commit that makes it states the reason.

## Using the repository

The project needs the `signoff` command (version 1.6d), the OpenROAD flow scripts with OpenROAD and KLayout, the synthesis, place-and-route, simulation and equivalence tools named in tools/README.rst (which also gives their versions and the step that each runs), Verilator, Python 3 with NumPy and the klayout module, Debian's `rumur` for the protocol models, and for the changed top GNU `patch` and the `z3` SAT solver. Make `build/` a link to a folder outside the checkout if you want results to survive a fresh clone.

| command | what it does |
|---|---|
| `make ci` | the landing checks, as CI runs them: lock, design, bench and mutants of both levels, lock, design and bench of the changed top on the patched copy, the shard through placement, equivalence of its placed netlist with the RTL, the floorplan and scan check, early sign-off of both levels, and coverage of both levels |
| `make signoff` | both levels from a clean checkout to GDS and their views, the changed top of release 1.4, the whole sign-off of each, and the project's own checks of each; it fails at the end if any of them failed (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make final-rse_shard`, `make final-rse_top` | a level through routing, the hold padding of the routed shard or the clock balance and setup and hold repair of the routed top, extraction, GDS and its timing views |
| `make handoff` | the hand-off views of both routed levels and of the changed top |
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
| `make eco-not_steered_drop` | release 1.4's change: the patched copy of the sources in `build/eco/not_steered_drop`, its synthesis, the ECO on release 1.3's rebuilt routed top, extraction, GDS and views |
| `make signoff-rse_top_not_steered_drop`, `make checks-rse_top_not_steered_drop` | the whole sign-off of the changed top, and the project's own checks of it with the proof of its netlist against the patched RTL (`make eco-equivalence-not_steered_drop`) |
| `make handoff-rse_top_not_steered_drop`, `make timing-eco-not_steered_drop`, `make picture-eco-not_steered_drop` | the changed top's hand-off views; the slack of the changed endpoints before and after the ECO; the picture of the new cells |
| `make model` | the two Murphi models of the shard's protocol (outside CI) |

CI runs `bash .ci/run`, which installs its packages and calls `make ci`.

The documents are in doc/ (start with doc/index.rst), the run table and records in runs/, and what each tool does in tools/README.rst. The release notes are doc/release.rst.
