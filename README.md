# Barletta-RSE

Barletta-RSE is the receive GID steering engine of a container RoCE NIC. It takes one 1024-bit packet header per core clock at 1.125 GHz, finds the destination GID and the VXLAN network ID, looks the 152-bit key up in a cuckoo hash table split over eight lookup shards, applies the rule of the entry's function, and returns a 48-bit steering descriptor per header, in order, 17 cycles after the header. Software maintains the table and the rules through a register port on a 200 MHz management clock. The engine is built on ASAP7 in two levels: the shard (`rse_shard`, four ways of a 256x128 and a 256x64 SRAM each, a stash and an insert engine) is hardened and placed eight times under the top (`rse_top`: parser, dispatch, merge, rule table, descriptor queue and register port), 65 SRAM macros in all.

<img src="doc/images/rse_top_placed.png" width="560" alt="The placed top: eight shards in a row over the top's logic strip">

## Targets and results

Each figure names the run and commit it came from (runs/runs.csv and the records beside it). Placed figures are taken after detailed placement at the slow corner, before the clock tree. Every timing figure rests on the typical-only SRAM views derated by 10%, so it is an estimate.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| core clock, shard | 1.125 GHz at SS, 0.63 V, 100 C | routed: setup +44.6 ps (SS), hold +7.5 ps (FF) by sign-off's own timing | `shard_route_5`, 5703450 | met on the routed shard; a whole sign-off run is open |
| core clock, top | 1.125 GHz | placed: WNS +36.9 ps, TNS 0 | `top_place_4`, 90dcbff | open: not routed |
| management clock | 200 MHz, asynchronous | constrained; crossings bounded by a maximum delay | constraints/ | open: not timed after layout |
| throughput | 1 header per clock | 1000 headers per 1000 cycles | `rse_tb +test=sustained`, 247db46 | met in simulation |
| header to descriptor | at most 18 cycles | 17 cycles | every traffic run of `rse_tb`, 247db46 | met in simulation |
| shard latency | at most 9 cycles, without a retry | 9 cycles, with and without a retry | `rse_shard_tb +test=latency`, 95269c5 | met in simulation |
| power virus | every macro accessed in every cycle | 100% of the window's cycles | `rse_tb +test=virus`, 247db46 | met in simulation |
| setup and hold uncertainty | 25 ps and 8 ps, at SS and FF | in the SDC of both modes and levels | constraints/ | met in the constraints |
| port budgets | header in 400 ps, descriptor out 360 ps, control 2.2 ns | in the SDC; early sign-off passes on both levels | CI (`make ci`, 9 passed, 0 failed), 90dcbff | open: no sign-off timing of the top yet |
| skew across the hierarchy | 100 ps | shard alone: 28.8 ps | `shard_route_5` | open: top tree not built |
| SLVT share | at most 28% of cells | 3.6% shard, 1.9% top, at synthesis | synthesis, e177d0c | open: to be counted after repair |
| shard utilization | 54% | 53.2% routed | `shard_route_5` | met |
| channels between shards | at most 10 um | 7.974 um | `top_place_4` | met |
| signal layers | shard M1 to M6, top M1 to M7 | shard routed within M6 | `shard_route_5` | open for the top |
| static IR drop | 3% per rail at 1.25 times virus power | not measured | | open |
| cells | about 24,000 per shard, 14,000 top | 21,522 per shard (12-entry stash), 11,574 top | synthesis, 95269c5 and a4460df | recorded in runs/stash_depth.rst |
| mutants | 85% of 30, 70% of 20 in control | shard 30 of 30 and 17 of 20, top 29 of 30 and 20 of 20 | CI (`make ci`), 90dcbff | met; survivors listed below |

## What is closed and what is open

Closed: the specification, interface and design review (doc/), the two protocol models (`make model`), the reference model and the two testbenches with their mutants, the whole RTL at full size, constraints by mode for both levels, both levels placed at 1.125 GHz on their designed floorplans, and the shard routed to GDS with its views.

Open: the top's clock tree, routing and GDS; power, IR drop, coverage and gate-level simulation at both levels; a whole sign-off run of each level. Each open check stands in signoff/pending. The design is not signed off.

Known weaknesses: four mutants survive the CI draw at 90dcbff and still want better tests. In the shard: the walk's record of a move forced on (`rse_insert_engine.sv:899`), a stash update on a key that misses everywhere (`rse_insert_engine.sv:639`, which no port appears to show), and a reload that asks for slots a few cycles before its first key is in flight (`rse_engine_reload.sv:272`). In the top: the retried bit of shard 6 stuck at 0 in the merge (`rse_merge.sv:122`), since no run retries a lookup in every shard. The RTL's own assertions fire from a random start state before reset has acted, so a simulation from random initial values must hold them off until reset.

## Using the repository

The project needs the `signoff` command, the OpenROAD flow scripts and the tools named in tools/README.rst (synthesis, place and route, simulation and equivalence), Verilator, Python 3, and Debian's `rumur` for the protocol models.

| command | what it does |
|---|---|
| `make ci` | the landing checks, as CI runs them: lock, design, bench and mutants of both levels, the shard through placement, equivalence of its placed netlist with the RTL, the floorplan and scan check, and early sign-off of both levels |
| `make model` | the two Murphi models of the shard's protocol (outside CI) |
| `make synth-rse_shard`, `make synth-rse_top` | synthesis of a level |
| `make place-rse_shard`, `make place-rse_top` | the flow through placement |
| `make signoff` | the whole sign-off of both levels |

CI runs `bash .ci/run`, which installs its packages and calls `make ci`. Make `build/` a link to a folder outside the checkout if you want results to survive a fresh clone.

The documents are in doc/ (start with doc/index.rst), the run table and records in runs/, and what each tool does in tools/README.rst.
