# Barletta-RSE

Barletta-RSE is the receive GID steering engine of a container RoCE NIC. It takes one 1024-bit packet header per core clock at 1.125 GHz, finds the destination GID and the VXLAN network ID, looks the 152-bit key up in a cuckoo hash table split over eight lookup shards, applies the rule of the entry's function, and returns a 48-bit steering descriptor per header, in order, 17 cycles after the header. Software maintains the table and the rules through a register port on a 200 MHz management clock. The engine is built on ASAP7 in two levels: the shard (`rse_shard`, four ways of a 256x128 and a 256x64 SRAM each, a stash and an insert engine) is hardened and placed eight times under the top (`rse_top`: parser, dispatch, merge, rule table, descriptor queue and register port), 65 SRAM macros in all, on a die of 650 um by 384.48 um.

<img src="doc/images/rse_top_routed.png" width="560" alt="The routed top: eight shards in a row over the top's logic strip">

## State

Release 1.2 is commit e5d3d6e, released as not signed off; its notes, and those of releases 1.1 (commit 71f569b) and 1.0 (commit bf663e9), both also not signed off, are in doc/release.rst. It recovers release 1.1's hold padding at its causes on the same RTL, outlines and constraints (run record Hold recovery): 831 hold cells in a shard in place of 2,697, and 1,259 at the top in place of 5,553. `make signoff` in a fresh clone (`release_1_2_clone`, run record Release 1.2 sign-off) rebuilt both levels byte for byte and gave SIGNOFF PASS for the shard and SIGNOFF OPEN for the top; every own check of both levels passed but the shard's implementation targets, which fail on its routed utilization, so `make signoff` exits 2.

Closed: the specification, interface and design review (doc/), the two protocol models (`make model`), the reference model and both testbenches with coverage and mutants, the whole RTL (frozen), constraints by mode, both levels routed to GDS with their hand-off views (`make handoff`), and the power virus, which loads every way of every shard with random entries, reloads a range in every shard that writes all four ways, and accesses every macro in every cycle, with at least 25% of each way's read data bits toggling a cycle. The shard (`shard_route_15`) is signed off: SIGNOFF PASS in `release_1_2_clone` and under the release bars (`shard_release_1_2`), with setup +65.7 ps at SS and hold +3.1 ps at FF. On the top (`top_route_19`) every sign-off check but one passes, and so do flat timing at SS and FF in both modes (setup +63.0 ps, hold +3.5 ps), core skew across the hierarchy (87.4 ps at SS), the DRC of the cut spacing along the shards' south edge over its whole length and the engine's static drop solved flat.

Open: the top is not signed off, so the design is not signed off. Its sign-off ends SIGNOFF OPEN (28 passed; open: ir) on the static IR drop of VSS, 2.41% at the virus power against 1.4% (`release_1_2_clone`). The sign-off command's analysis draws each shard's 29.9 mW at the middle of its supply pins, which the project records as a tool item in signoff/pending; it was tried again in this release and gave the same result. The project's own analyses stand in: the whole engine solved flat (`make ir-flat-rse_top`) drops 1.39% (8.76 mV, `u_dispatch/rebuffer5711`) on VDD and 1.32% (8.30 mV, `u_dispatch/rebuffer4735`) on VSS at 1.25 times the virus power, within the specification's 3%, and the top's share by the split-pin analysis (`make ir-spread-rse_top`) is 1.38% (8.67 mV, `u_dispatch/rebuffer5711`) and 1.27% (8.01 mV, `u_dispatch/rebuffer4735`), within 1.75%. Three targets of the recovery are missed and listed in signoff/pending: the shard's virus power is 29.88 mW, above release 1.1's 29.59 mW (`shard_power`, three attempts); its routed utilization is 52.8%, 0.2 points below the band of 54% within one point, since the outline is kept and the hold cells are gone (`shard_utilization`, which fails `make targets-rse_shard` and so `make signoff`); and its global route still overflows, now by 767 tracks after global routing and 193 after repair (`shard_overflow`; detailed routing ends clean).

## Targets and results

Each figure names the run that made it. The runs are listed in runs/runs.csv (layout) and runs/signoff.csv (the figures that sign-off recorded), with a record in runs/ for each run that decided something. The layouts `shard_route_15` and `top_route_19` were built at commit 84a920c, and no layout script has changed since. `release_1_2_clone`, a fresh clone of commit 2e92a2c, rebuilt both from an empty build folder and ran `make signoff SIGNOFF_ARGS=--record`; its recorded figures equal those of runs/signoff.csv at the release commit line for line, which the project's own runs `shard_signoff_6` and `top_signoff_8` wrote (run record Release 1.2 sign-off). Sign-off is the installed `signoff` command; its figures are at the slow corner (SS) for setup and the fast corner (FF) for hold, from extracted wires with 5% OCV. Power and IR figures rest on SRAM views whose power is scaled to the specification's figures, and every path that touches an SRAM is timed on its typical-only view derated by 10%, so those figures are estimates. Release 1.1's figures are in brackets where the recovery set a target against them.

| target | specification | measured | run | state |
|---|---|---|---|---|
| hold cells (release 1.2) | at most 1,000 a shard and 2,000 at the top | shard 831 (2,697), top 1,259 (5,553); the engine 7,907 (27,129) | `make targets-LEVEL` in `release_1_2_clone` | met |
| core clock, shard | 1.125 GHz at SS, 0.63 V, 100 C; no setup given back | setup +65.7 ps (+64.5) at SS, hold +3.1 ps (+7.0) at FF, both modes | `release_1_2_clone` on `shard_route_15` | met; SIGNOFF PASS |
| core clock, top | 1.125 GHz; no setup given back | sign-off with the shard views: setup +72.6 ps (+57.4) at SS, hold +6.1 ps (+12.0) at FF; flat with the eight shards: setup +63.0 ps (+47.1) at SS, hold +3.5 ps (+10.2) at FF | `release_1_2_clone` (sign-off and `make flat-timing`) on `top_route_19` | met |
| management clock, scan shift | 200 MHz, asynchronous; 100 MHz | timed in both modes, crossings listed and checked | `release_1_2_clone` | met |
| throughput | 1 header per clock | 1000 headers per 1000 cycles | `rse_tb +test=sustained`, in both sign-off runs | met in simulation |
| header to descriptor | at most 18 cycles | 17 cycles | every traffic run of `rse_tb` | met in simulation |
| shard latency | at most 9 cycles, without a retry | 9 cycles, with and without a retry | `make latency-rse_shard` in `release_1_2_clone` | met in simulation |
| power virus | full-rate lookups on random headers over a loaded table, every shard reloading, every macro accessed in every cycle | as in release 1.1: every header a hit, the reload writing all four ways, every macro in 100% of the window's 512 cycles; lowest share of a way's read data bits toggling a cycle 31.9, 32.4, 31.2 and 27.0% in ways 0 to 3 (at least 25%), as in release 1.1 | `rse_tb +test=virus` on the routed netlists in `release_1_2_clone` | met in simulation; hits only, see below |
| power at the virus window (release 1.2) | below release 1.1: 29.59 mW a shard, 17.46 mW for the top's own cells | shard 29.88 mW: macro 20.42 (20.43), clock 2.31 (2.31), sequential 4.25 (4.15), combinational 2.90 (2.70); top's own cells 16.80 mW (17.46): macro 1.11 (1.07), clock 2.23 (2.27), sequential 4.91 (4.83), combinational 8.54 (9.28); engine 255.86 mW (254.17) | sign-off and `make power-groups-LEVEL` in `release_1_2_clone` | top met; shard missed, in signoff/pending |
| port budgets | header in 400 ps, descriptor out 360 ps, control 2.2 ns | in the SDC of both modes; timed by sign-off | `release_1_2_clone` | met |
| skew across the hierarchy | 100 ps | 87.4 ps at SS, 58.9 ps at FF (62.3 and 58.9), over 52,773 clock pins | `make flat-skew` on `top_route_19` in `release_1_2_clone` | met |
| SLVT share | at most 28% of cells | shard 9.1%, top 26.6% | `make targets-LEVEL` in `release_1_2_clone` | met |
| shard utilization | 54% (within one point) | 52.8% (53.2%) | `make targets-rse_shard` in `release_1_2_clone` | missed by 0.2 points, in signoff/pending |
| outline goals | shard at most 24,400 um2, top at most 250,000 um2 | 24,395 um2 and 249,911 um2 | `release_1_2_clone` | met |
| channels between shards | at most 10 um | 7.974 um | `make targets-rse_top` in `release_1_2_clone` | met |
| signal layers | shard M1 to M6, top M1 to M7 | within them; M8 and M9 carry only power | sign-off routing check of both levels | met |
| static IR drop, shard | 1.25% per rail at 1.25 times virus power (its share of 3%) | VDD 0.57% (3.60 mV, `sram_clkbuf_5`), VSS 0.59% (3.73 mV, `sram_clkbuf_4`) | sign-off and `make ir-map-rse_shard` in `release_1_2_clone` | met (estimate) |
| static IR drop, top | 1.75% per rail at 1.25 times virus power | split-pin analysis: VDD 1.38% (8.67 mV, `u_dispatch/rebuffer5711`), VSS 1.27% (8.01 mV, `u_dispatch/rebuffer4735`); sign-off: VSS 2.41% at the virus power, at a shard's single load node | `make ir-spread-rse_top` in `release_1_2_clone`; sign-off in `top_signoff_8` | own analysis met; sign-off fails, a tool item in signoff/pending |
| static IR drop, both levels | 3% (19 mV) per rail at 1.25 times virus power | solved flat, every shard's own grid and cells with the top's: VDD 1.39% (8.76 mV, `u_dispatch/rebuffer5711`), VSS 1.32% (8.30 mV, `u_dispatch/rebuffer4735`) | `make ir-flat-rse_top` in `release_1_2_clone` | met (estimate, own analysis) |
| DRC along the shards' south edge | no marker | no cut spacing marker in the whole strip y = 50 to 58 um; none in sign-off's 507 windows | `make drc-strip-rse_top` and sign-off in `release_1_2_clone` | met |
| cells | first estimate about 24,000 per shard, 14,000 top, 206,000 in all | synthesis 21,536 per shard and 11,604 top (183,892 in all); routed 25,555 and 22,224 logic cells (28,760 and 25,309 with taps; 226,664 in all; 27,158 and 27,051 in release 1.1); design area 12,879 um2 a shard (12,968) and 198,916 um2 for the top with its shards (199,362) | `release_1_2_clone` (sign-off and `make targets-LEVEL`), flow reports of `shard_route_15` and `top_route_19` | recorded |
| shard global routing | no overflow | 767 tracks over the adjusted capacity, 193 after repair (131 and 85); detailed routing with no violation | `shard_route_15` | missed, in signoff/pending |
| top global routing | recorded | first routes 516,920 tracks over (506,175), 137 after global routing (20); setup at SS +58.9 ps after the tree, +67.4 ps on the global routes and +74.8 ps routed (+72.5, +21.6 and +57.4): routing no longer takes setup from the placement estimate | `top_route_19` | recorded |
| coverage | 90% of lines and branches | shard 99.8% and 99.7%, top 99.9% and 99.8% | `release_1_2_clone`; `make ci` through `.ci/run` in a fresh clone of the release commit (12 passed, 0 failed, `ci_1_2`) | met |
| mutants | 85% of 30, 70% of 20 in control | shard 30 of 30 and 20 of 20 (two more proved equivalent), top 30 of 30 (one more proved equivalent) and 20 of 20 | `release_1_2_clone` | met |

## Known weaknesses

- The shard's routed utilization is 52.8%, below the 53% to 55% that `make targets-rse_shard` allows around the specification's 54%, because the outline of release 1.1 is kept and 1,866 hold cells are gone; `make signoff` therefore ends with `checks-rse_shard` failed (signoff/pending, `shard_utilization`).
- The scan chains are ordered by the clock tree since release 1.2; a test program written for release 1.1's chain order does not apply (integration notes, section Test). Core skew across the hierarchy rose to 87.4 ps at SS, since the header registers are clocked a tree stage early and are now the earliest sinks.
- The sign-off command's IR analysis of the top joins each supply pin shape of a shard to the shard's one current node at the shape's middle, so each shard's 29.9 mW enters the top at mid-height of its M7 pins, and the VSS pin middles lie between the M8 VSS straps. Its VSS figure (2.41% at the virus power) is therefore the solver's placement of the current (run record Top IR drop: where the shards' current enters the grid). A top sign-off started while the shard's own run is still going, or beside a shard run that checked only some items, takes the shards at 0 mW, and so does one whose shard GDS was written again after the shard's run, even with the same layout, since the GDS header holds its date (`top_signoff_7`): run the shard's whole sign-off on the GDS at hand first, as `make signoff` does.
- The top's result follows small changes of the shard's views, and the top balances the shards by the median clock arrival of the shard's registers, which the shard's routed views give; a change in the shard that moves that median moves the shards against the top in flat timing (run record Hold recovery, section Flat timing and the shards' balance).
- The shard's setup repair keeps its sign-off setup at +65.7 ps only with a setup margin of 30 ps, which puts more cells on the faster thresholds (SLVT logic cells 1,220 to 2,259, LVT flops 211 to 483): its virus power is 29.88 mW, 1% above release 1.1's; without a margin the flow ended 7 ps below release 1.1's setup, and the cause of that loss was not found (signoff/pending, `shard_power`).
- The top's 792 padded header bits hold 1,044 delay cells; the one traced needs 28.7 ps and has 41.9 ps, and the repair on the extracted routes still adds 448 cells, mostly a second cell on header bits that the estimate read short. Flat hold at FF is +3.5 ps, below release 1.1's +10.2 ps.
- The shard's global route ends 767 tracks over the adjusted capacity of M3 and M5 at the channel's mouth and at the way boundary (193 after repair), against 131 in release 1.1: the chains stitched by the clock tree run leaf by leaf, and the shard's wire length rose from 391,430 to 406,555 um (`shard_signoff_6`). Four attempts in release 1.1 did not remove the overflow (run record Shard global routing overflow). Detailed routing ends with no violation.
- The virus window holds hits only: a miss leaves the rule table unread in its cycle, so a share of misses would break the specification's every-macro-every-cycle load. Its hits are drawn from the entries of way 3 outside the reloaded range, which reads an entry in each of a key's four buckets. The window lasts 512 cycles, because the reload takes 1.84 cycles a key and the range already holds up to 49% of the entries of ways 0 and 1 (run record Power virus).
- Way 3, about 40% full, toggles the fewest read data bits: 27.0% in its worst shard against the 25% floor, and 26.0% at the lowest over 32 other table seeds. The table comes from a fixed seed so that the RTL and netlist runs measure the same one.
- The virus table is written into the memory models, not inserted through the register port: the engine's own insert path, deletes and updates play no part in it, and the stash is empty.
- Every shard in the flat drop analysis draws the shard run's per-instance power; the flat analysis judges only the engine's 3%, and the levels' shares rest on the shard's sign-off and the split-pin analysis.
- Two control mutants of the shard survive and are equivalent: the walk's move flag latched again where nothing it reads has changed (`rse_insert_engine.sv:899`), and a stash update on a miss that addresses slot 15, which a 12-entry stash does not have (`rse_insert_engine.sv:639`). Sign-off proves them equivalent only when its time allows; in `release_1_2_clone` it proved both.
- One line of the reload engine is never reached (`rse_engine_reload.sv:359`, a new key taken in the cycle that an insert inside a reload ends), because a reload fills its lanes faster than an insert completes.
- Synthesis reads the flow's folder from the environment (`FLOW_HOME`, which the machine sets): run with an emptied environment (`env -i`), the landing checks of release 1.2 failed at synthesis, and passed with only HOME emptied (run record Release 1.2 sign-off).
- The hand-off SPEF is the flow's single extraction; sign-off extracts its own at SS and FF.
- Flat timing finds 3,277 drivers without parasitics; each is a full adder's CON output that drives nothing (run record Setup repair on the routed top).
- Figures that rest on the SRAM views are estimates: their timing is typical only (derated by 10%), and their power is the specification's full-access figure charged at every clock edge.

## Hand-off

The integration notes (doc/integration.rst) tell the integrator how to use each view. `make handoff` builds them for both levels into `build/handoff/LEVEL/`: the GDS, the LEF abstract with its cut obstructions and supply pins, Liberty at SS, TT and FF, the routed netlist with its scan chains stitched, the SPEF, the SDC of the `func` and `shift` modes with every port budget resolved, and the order of each scan chain. The layout pictures are doc/images/rse_top_routed.png and doc/images/rse_shard_routed.png, and the IR maps of each rail at 1.25 times the virus power, of each level and of the whole engine solved flat, are beside them.

## RTL freeze

The RTL is frozen at commit 749ec57, the last change of any file under rtl/. From there on an RTL change needs a reason from a report, a review or a failing test, and the commit that makes it states the reason.

## Using the repository

The project needs the `signoff` command (version 1.6d), the OpenROAD flow scripts with OpenROAD and KLayout, the synthesis, place-and-route, simulation and equivalence tools named in tools/README.rst (which also gives their versions and the step that each runs), Verilator, Python 3 with NumPy and the klayout module, and Debian's `rumur` for the protocol models. Make `build/` a link to a folder outside the checkout if you want results to survive a fresh clone.

| command | what it does |
|---|---|
| `make ci` | the landing checks, as CI runs them: lock, design, bench and mutants of both levels, the shard through placement, equivalence of its placed netlist with the RTL, the floorplan and scan check, early sign-off of both levels, and coverage of both levels |
| `make signoff` | both levels from a clean checkout to GDS and their views, the whole sign-off of each, and the project's own checks of each; it fails at the end if any of them failed (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make final-rse_shard`, `make final-rse_top` | a level through routing, the hold padding of the routed shard or the clock balance and setup and hold repair of the routed top, extraction, GDS and its timing views |
| `make handoff` | the hand-off views of both routed levels |
| `make checks-rse_shard`, `make checks-rse_top` | the project's own checks of a routed level: scan flush, four-state reset check, implementation targets, IR maps, shard latency, the virus on the routed netlists, power by group, and at the top flat timing, flat skew, the flat drop of the engine and the DRC of the shards' south edge |
| `make flat-timing`, `make flat-skew` | the top timed flat with its eight shards at SS and FF in both modes, and core skew across the hierarchy |
| `make drc-strip-rse_top` | the kit's DRC deck on the whole strip along the shards' south edge, judging the cut spacing rules (`DRC_STRIP_ARGS=--plant` plants a V4 fault) |
| `make ir-map-LEVEL`, `make ir-spread-rse_top`, `make ir-flat-rse_top` | per-rail IR maps at 1.25 times virus power naming the worst instance; the top's drop solved with each shard's current spread over its supply pins; the whole engine's drop solved flat, every shard's grid and cells with the top's |
| `make power-groups-LEVEL` | sign-off's virus power of a level split into macro, clock, sequential and combinational |
| `make virus-netlist-LEVEL` | the virus run on the level's routed netlist in the simulator (`VIRUS_ARGS=+virus_ranged_preload` gives the old preload, which fails) |
| `make scan-flush-LEVEL`, `make xcheck-LEVEL` | a pattern through every scan chain of the routed netlist, and the control outputs from reset in four-state simulation |
| `make targets-LEVEL`, `make latency-rse_shard` | utilization, channels, pin sides, SLVT share and hold cells; the shard's latency run |
| `make hold-census-LEVEL` | the routed level's hold cells by the stage that made them and the pin they pad, and the clock arrivals at each scan hop (outside `make signoff`) |
| `make sram-power` | the SRAM power views that sign-off reads |
| `make model` | the two Murphi models of the shard's protocol (outside CI) |

CI runs `bash .ci/run`, which installs its packages and calls `make ci`.

The documents are in doc/ (start with doc/index.rst), the run table and records in runs/, and what each tool does in tools/README.rst. The release notes are doc/release.rst.
