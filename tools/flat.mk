# Flat timing and clock skew of the top with its shards

# laypnr links the top's netlist over the shard's, reads the top's wires and
# the shard's under every copy, and times one corner and mode a session.
# Reports go to build/flat/timing/CORNER_MODE and build/flat/skew/CORNER.

FLAT_DIR ?= $(FLOW_BUILD)/flat
FLAT_CORNERS ?= slow fast
FLAT_MODES ?= func shift
FLAT_THREADS ?= 4
FLAT_SDC_DIR ?= $(CURDIR)/constraints
FLAT_SHARD_COPIES ?= 8
FLAT_SKEW_MODE ?= func
FLAT_SKEW_CLOCK ?= clk
FLAT_SKEW_LIMIT ?= 100
FLAT_SETUP_UNCERTAINTY ?= 25
FLAT_HOLD_UNCERTAINTY ?= 8
FLAT_TYPICAL_ONLY ?= */fakeram*

# Routed top, or with FLAT_TOP_STAGE=placed the placed top and its estimated wires
FLAT_TOP_STAGE ?= final
ifeq ($(FLAT_TOP_STAGE),placed)
FLAT_TOP_NETLIST ?= $(call flow_dir,rse_top)/placed.v
FLAT_TOP_SPEF ?= $(FLAT_DIR)/placed_top.spef
flat_top_wires := $(FLAT_TOP_SPEF)
else
FLAT_TOP_NETLIST ?= $(call flow_results,rse_top)/6_final.v
FLAT_TOP_SPEF ?= $(call flow_results,rse_top)/6_final.spef
flat_top_wires :=
endif
FLAT_SHARD_NETLIST ?= $(call flow_results,rse_shard)/6_final.v
FLAT_SHARD_SPEF ?= $(call flow_results,rse_shard)/6_final.spef

# Cell and SRAM views as the layout flow of each level lists them, without
# the shard's own views. The flow is asked once, on first use.
flat_print = $(shell $(call flow_make,$(1)) print-$(2) 2>/dev/null | sed -n 's/^$(2): //p')
flat_unique = $(if $(1),$(firstword $(1)) $(call flat_unique,$(filter-out $(firstword $(1)),$(1))))
flat_views = $(filter-out %/rse_shard.lef %/rse_shard_slow.lib %/rse_shard_fast.lib %/rse_shard_typical.lib,\
	$(call flat_unique,$(foreach level,$(FLOW_LEVELS),$(foreach name,$(1),$(call flat_print,$(level),$(name))))))
FLAT_LEFS = $(eval FLAT_LEFS := $$(call flat_views,TECH_LEF SC_LEF ADDITIONAL_LEFS))$(FLAT_LEFS)
FLAT_LIBS_slow = $(eval FLAT_LIBS_slow := $$(call flat_views,SLOW_LIB_FILES))$(FLAT_LIBS_slow)
FLAT_LIBS_fast = $(eval FLAT_LIBS_fast := $$(call flat_views,FAST_LIB_FILES))$(FLAT_LIBS_fast)

# One session: script, corner, mode and report folder
flat_session = echo "flat: $(1) at $(2), $(3) mode"; rm -f $(4)/summary.txt; mkdir -p $(4); \
	FLAT_THREADS=$(FLAT_THREADS) FLAT_CORNER=$(2) FLAT_MODE=$(3) FLAT_REPORTS=$(4) \
	FLAT_TOP=rse_top FLAT_SHARD=rse_shard FLAT_SHARD_COPIES=$(FLAT_SHARD_COPIES) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	FLAT_SHARD_NETLIST=$(FLAT_SHARD_NETLIST) FLAT_SHARD_SPEF=$(FLAT_SHARD_SPEF) \
	FLAT_SDC=$(FLAT_SDC_DIR)/rse_top.$(3).sdc FLAT_LEFS='$(FLAT_LEFS)' FLAT_LIBS='$(FLAT_LIBS_$(2))' \
	FLAT_TYPICAL_ONLY='$(FLAT_TYPICAL_ONLY)' FLAT_SETUP_UNCERTAINTY=$(FLAT_SETUP_UNCERTAINTY) \
	FLAT_HOLD_UNCERTAINTY=$(FLAT_HOLD_UNCERTAINTY) \
	FLAT_SKEW_CLOCK=$(FLAT_SKEW_CLOCK) FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) \
	$(LAYPNR) -exit -no_init $(CURDIR)/flow/scripts/flat_$(1).tcl > $(4)/$(1).log 2>&1 || status=1; \
	grep -E '^(flat |\[ERROR|Error)' $(4)/$(1).log; \
	test -s $(4)/summary.txt || { echo "flat: $(1) at $(2), $(3) mode left no result: FAIL"; status=1; }; 

# Summary row of a session, or a failed one where it left none
flat_row = if test -s $(1)/summary.txt; then cat $(1)/summary.txt; else printf '%-6s %-6s %s\n' $(2) $(3) "no result, see the log: FAIL"; fi; 

.PHONY: flat-timing flat-skew

# Setup and hold at each corner and mode
flat-timing: $(flat_top_wires)
	@status=0; echo "flat: top from $(FLAT_TOP_NETLIST) and $(FLAT_TOP_SPEF)"; \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),\
		$(call flat_session,timing,$(corner),$(mode),$(FLAT_DIR)/timing/$(corner)_$(mode)))) \
	echo; printf '%-6s %-6s %10s %12s %7s %10s %12s %7s %s\n' corner mode "setup WNS" "setup TNS" ends \
		"hold WNS" "hold TNS" ends result; \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),\
		$(call flat_row,$(FLAT_DIR)/timing/$(corner)_$(mode),$(corner),$(mode)))) \
	echo "(ps; ends counts the failing endpoints)"; exit $$status

# Core clock skew over the registers and SRAMs of every level
flat-skew: $(flat_top_wires)
	@status=0; echo "flat: top from $(FLAT_TOP_NETLIST) and $(FLAT_TOP_SPEF)"; \
	$(foreach corner,$(FLAT_CORNERS),\
		$(call flat_session,skew,$(corner),$(FLAT_SKEW_MODE),$(FLAT_DIR)/skew/$(corner))) \
	echo; printf '%-6s %-6s %7s %9s %9s %9s %s\n' corner clock sinks earliest latest skew result; \
	$(foreach corner,$(FLAT_CORNERS),$(call flat_row,$(FLAT_DIR)/skew/$(corner),$(corner),$(FLAT_SKEW_CLOCK))) \
	echo "(ps, limit $(FLAT_SKEW_LIMIT) ps)"; exit $$status

# Estimated wires of the placed top, until the routed top is extracted
$(FLAT_DIR)/placed_top.spef: $(call flow_results,rse_top)/3_place.odb
	@mkdir -p $(@D); echo "flat: estimating the placed top's wires"
	@FLAT_TOP_DB=$< FLAT_TOP_SPEF=$@ PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FLAT_LIBS='$(FLAT_LIBS_slow)' \
	FLAT_WIRE_RC=$(call flat_print,rse_top,LAYER_PARASITICS_FILE) \
	$(LAYPNR) -exit -no_init $(CURDIR)/flow/scripts/flat_placed_wires.tcl > $(@D)/placed_top.log 2>&1
