# Barletta-RSE

Barletta-RSE is the receive GID steering engine of a container RoCE NIC. It takes one 1024-bit packet header per core clock at 1.125 GHz, finds the destination GID and the VXLAN network ID, looks the 152-bit key up in a cuckoo hash table split over eight lookup shards, applies the rule of the entry's function, and returns a 48-bit steering descriptor per header, in order, 17 cycles after the header. Software maintains the table and the rules through a register port on a 200 MHz management clock. The engine is built on ASAP7 in two levels: the shard (`rse_shard`, four ways of a 256x128 and a 256x64 SRAM each, a stash and an insert engine) is hardened and placed eight times under the top (`rse_top`: parser, dispatch, merge, rule table, descriptor queue and register port), 65 SRAM macros in all.

<img src="doc/images/rse_top_placed.png" width="560" alt="The placed top: eight shards in a row over the top's logic strip">

## Targets and results

Figures are from the run named, on the commit named. "Placed" figures are after global and detailed placement, at the slow corner, before the clock tree; they rest on the typical-only SRAM views derated by 10%, so they are estimates.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock | 1.125 GHz at SS, 0.63 V, 100 C | shard WNS -16.0 ps, top -41.4 ps (placed) | `shard_place_3`, `top_place_3` (runs/runs.csv) at 4051050 | open: not routed |
| management clock | 200 MHz, asynchronous | constrained; not timed after layout | | open |
| throughput | 1 header per clock | 1000 headers per 1000 cycles | `rse_tb +test=sustained` at b358855 | met in simulation |
| header to descriptor | at most 18 cycles | 17 cycles | every traffic run of `rse_tb` at b358855 | met in simulation |
| shard latency | at most 9 cycles, without a retry | 9 cycles, with and without a retry | `rse_shard_tb +test=latency` at c84a4a6 | met in simulation |
| power virus | every macro accessed every cycle | 100% of the window's cycles | `rse_tb +test=virus` at b358855 | met in simulation |
| setup and hold uncertainty | 25 ps and 8 ps, SS and FF | in the SDC of both modes | constraints/ | open: no sign-off timing yet |
| port budgets | header 400 ps in, descriptor 360 ps out, control 2.2 ns | in the SDC; early sign-off passes | `signoff --early` on both levels | open: no sign-off timing yet |
| skew across the hierarchy | 100 ps | not measured | | open: no clock tree yet |
| SLVT share | at most 28% | 3.6% shard, 1.9% top (synthesis) | synthesis at e177d0c | open: after repair |
| shard utilization | 54% | 52% placed | `shard_place_3` | open: after routing |
| channels between shards | at most 10 um | 7.9 um | top floorplan | met at placement |
| signal layers | shard M1-M6, top M1-M7 | set in the flow | flow/*/config.mk | open: not routed |
| static IR drop | 3% per rail at 1.25x virus power | not measured | | open |
| cells | about 24,000 per shard, 14,000 top | see runs/stash_depth.rst | synthesis | recorded |

## What is closed and what is open

Closed: the specification, interface and design review (doc/), the two protocol models (`make model`), the reference model and the two testbenches, the whole RTL at full size, constraints by mode for both levels, and the flow through placement of both levels on their designed floorplans with scan flops, stitched shard chains and clock gates.

Open: clock trees, routing, GDS and the full sign-off of both levels; the items in signoff/pending. The design is not signed off.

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
