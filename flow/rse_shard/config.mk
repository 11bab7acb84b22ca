# Lookup shard flow settings

export DESIGN_NAME = rse_shard
export PLATFORM = asap7

# project folders
PROJECT_DIR = $(abspath $(DESIGN_DIR)/../..)
FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

# netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/rse_shard/synth/synth.v
export FUNC_SDC = $(PROJECT_DIR)/constraints/rse_shard.func.sdc
export SDC_FILE = $(PROJECT_DIR)/flow/flow.sdc

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
            $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
            $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS)

# wire values, with clock wires priced as M5
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/wire_rc.tcl

# The platform sets its own list after this file is read, so the whole list
# is forced here. The flops without a scan twin stay barred. Scan flops and
# clock gates come only from the netlist and the scan swap, and repair may
# size them. The weak xp cells are barred by their families, all but the
# delay cells (HB1xp67 to HB4xp67), which serve hold repair on the scan
# chains, where plain buffers alone put 2,950 cells on the routed shard,
# 2,300 of them in front of SI pins.
override export DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* INVxp*_ASAP7* \
  MAJIxp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* DFFHQx4* DFFLQx4* DHLx* DLLx*

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# floorplan
export DIE_AREA = 0 0 72.792 328.32
export CORE_AREA = 0 0 72.792 328.32
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/shard_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# macro placement
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/shard_macros.tcl
export MACRO_PLACE_HALO = 1.0 1.0
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/check_macros.tcl

# taps
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

# power grid
export PDN_TCL = $(FLOW_SCRIPTS)/shard_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/shard_via_band.tcl

# placement
export PLACE_DENSITY = 0.62
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/shard_port_region.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/port_region_members.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/check_placed.tcl

# clock tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/sram_clock_detach.tcl
# The builder sizes the root by the outline. On this one it chose BUFx8,
# which put the registers 38 ps later than a BUFx12f root, and the top then
# clocked its own registers 66 ps later to meet the shards (runs record
# Shard outline of release 1.3).
export CTS_ARGS = -max_skew 25 -root_buf BUFx12f_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export POST_CTS_SDC = $(SDC_FILE)
# The command registers take their inputs from the ports, behind one clock
# gate, which is clocked one stage early. Two stages put them 25 to 30 ps
# before the mean, at the edge of sign-off's window, and left the shard's
# flow 15 ps short of its setup; copies of the lookup-key registers' leaves
# two stages up loaded the tree above them and took 11 ps of setup, and one
# stage up moved them only 5 ps (runs record Hold recovery).
export CLOCK_ADVANCE_GATES = u_engine/u_command_gate.u_cell
# Setup margin of the repairs. With the scan hops short and buffered, the
# trial runs of this outline ended at 69.1 ps in the flow with 15 ps and
# 81.7 ps with 30 ps, which drew 0.40 mW more at the virus window (runs
# record Shard outline of release 1.3)
export SETUP_SLACK_MARGIN = 15
# Hold margin: the flow's fast-corner hold slack read 3.0 ps above sign-off's
# on the routed shard of release 1.1 (10.0 against 7.0 ps)
export HOLD_SLACK_MARGIN = 3
# The same margin for the repair on the routed database
export ROUTE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# global route, with antenna repair
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_global_route.tcl

# detailed route, with hold padding on the extracted routes
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/hold_pad_route.tcl
# Threshold recovery on the extracted routes, after the padding: SLVT cells
# with this much setup go back to LVT, and those that then fall under the
# margin return. The margin lies above the routed shard's worst setup in
# the flow (75.0 ps), so the swaps leave its worst paths as they are.
export VT_RECOVER_SLACK = 120
export VT_RECOVER_MARGIN = 80

# final report, timed at each corner from the extracted wires
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_timing.tcl
