# Lookup shard flow settings

export DESIGN_NAME = rse_shard
export PLATFORM = asap7

# project folders
PROJECT_DIR = $(abspath $(DESIGN_DIR)/../..)
FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

# netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/rse_shard/synth/synth.v
export SDC_FILE = $(PROJECT_DIR)/constraints/rse_shard.func.sdc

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

# The platform sets its own list after this file is read, so the whole list
# is forced here. The flops without a scan twin stay barred. Scan flops and
# clock gates come only from the netlist and the scan swap, and repair may
# size them.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHLx* DLLx*

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# floorplan
export DIE_AREA = 0 0 71.982 324
export CORE_AREA = 0 0 71.982 324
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
export POST_PDN_TCL = $(FLOW_SCRIPTS)/check_grid.tcl

# placement
export PLACE_DENSITY = 0.62
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/shard_port_region.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/check_placed.tcl
