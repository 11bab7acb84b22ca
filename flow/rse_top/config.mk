# Engine top flow settings

export DESIGN_NAME = rse_top
export PLATFORM = asap7

# project folders
PROJECT_DIR = $(abspath $(DESIGN_DIR)/../..)
FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts
SHARD_VIEWS = $(abspath $(WORK_HOME)/../../rse_shard/flow/results/asap7/rse_shard/base/final)

# netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/rse_top/synth/synth.v
export FUNC_SDC = $(PROJECT_DIR)/constraints/rse_top.func.sdc
export SDC_FILE = $(PROJECT_DIR)/flow/flow.sdc

# libraries, with the routed shard as a hardened block
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(SHARD_VIEWS)/rse_shard.lef
export ADDITIONAL_LIBS = $(SRAM_LIB) $(SHARD_VIEWS)/rse_shard_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(SHARD_VIEWS)/rse_shard_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(SHARD_VIEWS)/rse_shard_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIB) $(SHARD_VIEWS)/rse_shard_typical.lib
export ADDITIONAL_GDS = $(abspath $(SHARD_VIEWS)/../6_final.gds)
# the median clock arrival of the shard's registers, by which the top balances
# the shards' clock pins (read beside the slow view)
export BLOCK_INSERTION = $(SHARD_VIEWS)/rse_shard_slow_insertion.txt

# The platform sets its own list after this file is read, so the whole list
# is forced here. The flops without a scan twin stay barred. Scan flops and
# clock gates come only from the netlist and the scan swap, and repair may
# size them. The weak xp cells are barred by their families, all but the
# delay cells (HB1xp67 to HB4xp67), which serve hold repair as in the shard:
# with plain buffers alone the routed top held 6,385 hold buffers, 4,006 of
# them in chains (top_route_14).
override export DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* INVxp*_ASAP7* \
  MAJIxp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* DFFHQx4* DFFLQx4* DHLx* DLLx*

# wire values, with clock wires priced as M5
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/wire_rc.tcl
# Estimates from the extraction rules. With the layer values alone, the
# global routes put the header registers' clock 150 ps later than the
# extracted routes do (512 against 356 ps at FF), and the repair there padded
# each header bit a second time: 2,348 hold cells on the routed top, 1,970
# of them on the 809 header bits. From the rules, 1,503 (runs record Hold
# recovery, tops T4 and main).
export ESTIMATE_RULES_TCL = $(PROJECT_DIR)/tools/estimate_rules.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# floorplan
export DIE_AREA = 0 0 642.276 383.13
# The rows start four rows above the south edge. The M5 straps stop short of
# the pins there, and the bottom rail of a core that began at the edge had
# no via to them for 200 um under the header pins: the worst VSS drop of the
# first routed tops (4.3% at virus power) lay along that rail.
export CORE_AREA = 0 1.08 642.276 383.13
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/top_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# macro placement
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export MACRO_PLACE_HALO = 2.0 1.0
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/check_macros.tcl

# taps
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 1.0

# power grid
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/check_grid.tcl

# placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/check_placed.tcl

# clock tree
# The shards stay on the tree, whose builder balances them by the insertion
# delay that their timing views give. After the tree the SRAM and the shards
# are balanced against the registers on a trial global route.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/sram_clock_detach.tcl
export CLOCK_BALANCE = 1
# The builder sizes the root by the outline. On this die it chose an LVT
# BUFx8, whose tree reached the sinks 62 to 66 ps later than one under the
# SLVT BUFx16f root of release 1.2's tree, and the header bits then took 2.2
# delay cells each: 2,095 hold cells in all, against 1,731 with this root
# (runs record Shard outline of release 1.3).
export CTS_ARGS = -max_skew 25 -root_buf BUFx16f_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export POST_CTS_SDC = $(SDC_FILE)
# The header registers take their inputs from the ports
export CLOCK_ADVANCE_GATES = u_ingress/u_gate.u_cell
# Hold margin: the flow's fast-corner hold slack read 0.3 ps above sign-off's
# on the routed top of release 1.1 (12.3 against 12.0 ps)
export HOLD_SLACK_MARGIN = 1
# The same margin for the repair on the routed database
export ROUTE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
# How much earlier the judge's port reference stands than the top's, by
# corner. At SS the judge is flat timing, whose reference is a shard
# register at 659.5 ps against the rule table's SRAM at 665.8 ps
# (top_route_24), rounded up; release 1.3's 15 ps had padded desc_ready into
# u_outq with a delay cell that took 31.6 ps of its setup, and flat setup at
# SS fell to +32.2 ps. At FF the judge is sign-off, whose reference stands
# 4.5 ps later than the flow's and whose extraction gives the input buffer
# 6.2 ps less: hdr_data[693] into u_ingress/data0[693] kept +3.6 ps in the
# flow and -3.5 ps in sign-off (top_signoff_12). The gaps follow the trees
# of both levels, so they are measured again whenever either changes.
export ENGINE_HOLD_GAP = slow 7 fast 8
# Threshold recovery on the extracted routes: SLVT cells with this much setup
# go back to LVT, and those that then fall under the margin return
export VT_RECOVER_SLACK = 120
export VT_RECOVER_MARGIN = 60
# Hold on the global routes: even from the rules, the estimate there read
# the header bits 15 ps or more short of their extracted slack, and put a
# second delay cell on most of them. Ends up to 15 ps short are left to the
# repair on the extracted routes after detailed routing: 1,287 hold cells in
# place of 1,503, and the flow's setup 66.9 in place of 59.5 ps (tops T5 and
# T4); with 30 ps, 1,291 and 61.2 ps (T6).
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_global_route.tcl
export GRT_HOLD_MARGIN = -15
# Hold repair after the tree put 3,839 buffers into the top, 86% of its
# default cap of a fifth of the cells (top_route_12). A top placed against
# slightly changed shard views met the cap (RSZ-0508 at 4,460 buffers) and
# left hold misses of 76 ps to global routing, which added 6,000 buffers
# more; the routed top kept +4.4 ps of setup in the flow (top_route_15),
# against +26.4 ps with the cap set well clear (top_route_16).
export HOLD_BUFFER_PERCENT = 40
# Repair setup with room for routing, which took 60 to 110 ps from the
# placement estimate on the long wires across the row in three trial tops
export SETUP_SLACK_MARGIN = 40

# global route, with antenna repair
# Repair slew with a fifth in hand, since the router's detours added up to
# 60 ps of slew behind BUFx2 drivers of 130 um wires (top_route_5)
export SLEW_MARGIN = 20
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_global_route.tcl

# detailed route, then the clock balance and hold repair on the extracted routes
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_eco.tcl

# final report, timed at each corner from the extracted wires
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/upper_metal_rc.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_timing.tcl
