# Barletta-RSE

Barletta-RSE is the receive GID steering engine of a container RoCE NIC. It takes one 1024-bit packet header per core clock at 1.125 GHz, finds the destination GID and the VXLAN network ID, looks the 152-bit key up in a cuckoo hash table split over eight lookup shards, applies the rule of the entry's function, and returns a 48-bit steering descriptor per header, in order, 17 cycles after the header. Software maintains the table and the rules through a register port on a 200 MHz management clock. The engine is built on ASAP7 in two levels: the shard (`rse_shard`, four ways of a 256x128 and a 256x64 SRAM each, a stash and an insert engine) is hardened and placed eight times under the top (`rse_top`: parser, dispatch, merge, rule table, descriptor queue and register port), 65 SRAM macros in all.

<img src="doc/images/rse_top_routed.png" width="560" alt="The routed top: eight shards in a row over the top's logic strip">

## Targets and results

Each figure names the run and the commit it came from (runs/runs.csv and the records beside it). Sign-off is the installed `signoff` command; its figures are at the slow corner (SS) for setup and the fast corner (FF) for hold, from extracted wires with 5% OCV. Power and IR figures rest on SRAM views whose power is scaled to the specification's figures, and every path that touches an SRAM on its typical-only timing view derated by 10%, so those figures are estimates.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| core clock, shard | 1.125 GHz at SS, 0.63 V, 100 C | setup +61.3 ps (SS), hold +5.9 ps (FF), both modes | `shard_signoff_2` on `shard_route_6`, 49f1936 | met; SIGNOFF PASS |
| core clock, top | 1.125 GHz | setup +23.7 ps (SS), hold +7.7 ps (FF), both modes; flat with the eight shards: setup +15.1 ps (SS), hold +7.7 ps (FF) | `top_signoff_3` and `make flat-timing` on `top_route_6`, 16eadac | met |
| management clock, scan shift | 200 MHz, asynchronous; 100 MHz | timed in both modes, crossings listed and checked | `top_signoff_3` | met |
| throughput | 1 header per clock | 1000 headers per 1000 cycles | `rse_tb +test=sustained`, in both sign-off runs | met in simulation |
| header to descriptor | at most 18 cycles | 17 cycles | every traffic run of `rse_tb` | met in simulation |
| shard latency | at most 9 cycles, without a retry | 9 cycles, with and without a retry | `make latency-rse_shard`, 4e77a23 | met in simulation |
| power virus | every macro accessed in every cycle | 100% of the window's cycles; shard 26.2 mW, top with its shards 223 mW (estimates) | `rse_tb +test=virus`, `shard_signoff_2`, `top_signoff_3` | met in simulation |
| port budgets | header in 400 ps, descriptor out 360 ps, control 2.2 ns | in the SDC of both modes; timed by sign-off | `top_signoff_3` | met |
| skew across the hierarchy | 100 ps | 101.8 ps at SS, 58.2 ps at FF, over 52,773 clock pins | `make flat-skew` on `top_route_6` | missed by 1.8 ps, in signoff/pending |
| SLVT share | at most 28% of cells | shard 9.8%, top 19.7% | `make targets-LEVEL` on the routed levels | met |
| shard utilization | 54% | 53.4% | `make targets-rse_shard` on `shard_route_6` | met |
| channels between shards | at most 10 um | 7.974 um | `make targets-rse_top` on `top_route_6` | met |
| signal layers | shard M1 to M6, top M1 to M7 | within them; M8 and M9 carry only power | sign-off routing check of both levels | met |
| static IR drop, shard | 1.25% per rail at 1.25 times virus power (its share of 3%) | 0.66% (VSS, at `sram_clkbuf_5`) | `make ir-map-rse_shard` on `shard_signoff_2` | met (estimate) |
| static IR drop, top | 1.75% per rail at 1.25 times virus power | VDD 1.32%, VSS 2.65%, both at a shard's single load node | `make ir-map-rse_top` on `top_signoff_3` | VSS missed, in signoff/pending |
| cells | about 24,000 per shard, 14,000 top | 21,536 per shard, 11,597 top at synthesis; 183,834 logic cells in all, 255,597 placed with taps and buffers | `shard_signoff_2`, `top_signoff_3` | recorded |
| coverage | 90% of lines and branches | shard 99.8% and 99.7%, top 99.9% and 99.8% | `make ci` in a fresh clone (12 passed, 0 failed in about 12 minutes), c22910f | met |
| mutants | 85% of 30, 70% of 20 in control | shard 30 of 30 and 18 of 20, top 30 of 30 and 20 of 20 | `shard_signoff_2`, `top_signoff_3`; `make ci` in a fresh clone, c22910f | met; two equivalent survivors listed below |

## What is closed and what is open

Closed: the specification, interface and design review (doc/), the two protocol models (`make model`), the reference model and both testbenches with coverage and mutants in CI, the whole RTL (frozen), constraints by mode, and both levels routed to GDS with their hand-off views. The shard is signed off: `signoff run signoff/rse_shard.toml` gave SIGNOFF PASS (`shard_signoff_2`, recorded in runs/signoff.csv). The project's own checks pass on both routed levels: the scan flush through all 4 chains of the shard and all 9 of the top (eight of 6,588 flops each through the shards, and one of 91 on the management clock), the four-state reset check of both levels' RTL, the implementation targets, the shard's latency, and flat timing of the top with its eight shards at SS and FF in both modes.

Open, each with its figure in signoff/pending: `signoff run signoff/rse_top.toml` gave SIGNOFF FAIL on `top_route_6` (`top_signoff_3`, 27 checks passed, failed: ir and drc). The top's static IR drop on VSS is 2.12% at the virus power (1.4% allowed), and core skew across the hierarchy is 101.8 ps at SS (100 ps allowed). The top's DRC found 71 markers of V4 spacing along the shards' south edge, in the 507 of its 2,535 windows that the deck ran on. The top is therefore not signed off, and the design is not signed off.

Known weaknesses:
- In the top's IR analysis each shard's 26 mW enters the top's grid at a single node in the middle of the shard, not over its 14 M7 supply pins; both rails' worst nodes are those points, so the top's figures mix the grid's drop with that crowding. The top's own cells drop at most 0.97% on VSS and 0.91% on VDD at the virus power (clock leaf buffers of the ingress register), within the 1.4%.
- Two control mutants of the shard survive and are equivalent: the walk's move flag latched again where nothing it reads has changed (`rse_insert_engine.sv:899`), and a stash update on a miss that addresses slot 15, which a 12-entry stash does not have (`rse_insert_engine.sv:639`). Sign-off proves the first equivalent only when its time allows.
- One line of the reload engine is never reached (`rse_engine_reload.sv:359`, a new key taken in the cycle that an insert inside a reload ends), because a reload fills its lanes faster than an insert completes.
- The top's routing moves setup by 60 to 110 ps from the placement estimate on the buses that cross the row (the shards' command responses into `u_maint` and results into `u_merge`), and the top met timing after routing by 15 ps by the flow's own timing: the six routed tops of this work ranged from -77.0 to +34.3 ps (the run table, and the run record Top routing: one clock across the hierarchy).
- The top's V4 vias at the shards' pins meet the shards' own V4 cuts at the edge (71 markers of V4 spacing in the windows that were checked). The router left no violation by the LEF's via rules, and the shard's abstract carries its cuts within 2 um of its edge, so the deck's rule and the LEF's differ there; the cause is not yet found.
- In the virus window the SRAM read data of ways 2 and 3 do not change (seen in the activity of the shard's power run); why has not been looked into. The SRAM views charge an access at every clock edge whatever the data, so the macros' power is not lowered by it, but the switching of the logic behind those ways may be.
- Figures that rest on the SRAM views are estimates: their timing is typical only (derated by 10%), and their power is the specification's full-access figure charged at every clock edge.

## RTL freeze

The RTL is frozen at commit 749ec57, the last change of any file under rtl/. From there on an RTL change needs a reason from a report, a review or a failing test, and the commit that makes it states the reason.

## Using the repository

The project needs the `signoff` command, the OpenROAD flow scripts and the tools named in tools/README.rst (synthesis, place and route, simulation and equivalence), Verilator, Python 3, and Debian's `rumur` for the protocol models.

| command | what it does |
|---|---|
| `make ci` | the landing checks, as CI runs them: lock, design, bench and mutants of both levels, the shard through placement, equivalence of its placed netlist with the RTL, the floorplan and scan check, early sign-off of both levels, and coverage of both levels |
| `make signoff` | both levels from a clean checkout to GDS and their views, the whole sign-off of each, and the project's own checks of each |
| `make final-rse_shard`, `make final-rse_top` | a level through routing, extraction, GDS and its hand-off views (LEF, Liberty at each corner, netlist, SPEF, SDC) |
| `make checks-rse_shard`, `make checks-rse_top` | the project's own checks of a routed level: scan flush, four-state reset check, implementation targets, IR maps, shard latency, and at the top flat timing and skew |
| `make flat-timing`, `make flat-skew` | the top timed flat with its eight shards at SS and FF in both modes, and core skew across the hierarchy |
| `make scan-flush-LEVEL`, `make xcheck-LEVEL` | a pattern through every scan chain of the routed netlist, and the control outputs from reset in four-state simulation |
| `make targets-LEVEL`, `make ir-map-LEVEL`, `make latency-rse_shard` | utilization, channels, pin sides and SLVT share; per-rail IR maps at 1.25 times virus power naming the worst instance; the shard's latency run |
| `make sram-power` | the SRAM power views that sign-off reads |
| `make model` | the two Murphi models of the shard's protocol (outside CI) |

CI runs `bash .ci/run`, which installs its packages and calls `make ci`. Make `build/` a link to a folder outside the checkout if you want results to survive a fresh clone.

The documents are in doc/ (start with doc/index.rst), the run table and records in runs/, and what each tool does in tools/README.rst.
