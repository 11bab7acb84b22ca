# Engine top with the not-steered drop: a functional ECO on release 1.3's routed top

# The flow runs in the change's build folder, beside the copy of the sources
# that it was synthesized from, and reads release 1.3's shard and routed top
ECO_BUILD = $(abspath $(WORK_HOME)/../../..)
include $(dir $(DESIGN_CONFIG))../rse_top/config.mk
SHARD_VIEWS = $(ECO_BUILD)/rse_shard/flow/results/asap7/rse_shard/base/final
export SYNTH_NETLIST_FILES = $(abspath $(WORK_HOME)/../build/rse_top/synth/synth.v)

# the start of the change, and the netlist of its RTL
export ECO_START = $(ECO_BUILD)/rse_top/flow/results/asap7/rse_top/base/6_final.odb
export ECO_START_SDC = $(ECO_BUILD)/rse_top/flow/results/asap7/rse_top/base/6_final.sdc
export ECO_NETLIST = $(SYNTH_NETLIST_FILES)
export ECO_PREFIX = eco_nsd_
# The new register stands beside the miss drop bit, on its clock leaf and in its chain
export ECO_ANCHORS = u_maint/drop_not_steered=u_maint/miss_drop
