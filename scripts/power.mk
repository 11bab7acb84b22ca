# Power views, IR maps and implementation targets

# Included from the Makefile after tools/flow.mk, whose flow_make and
# flow_dir the targets check uses.

BUILD ?= build
PYTHON ?= python3
OPENROAD ?= openroad
VERILATOR ?= verilator
SIGNOFF_OUT ?= $(BUILD)/signoff
TARGETS_OUT := $(BUILD)/targets
POWER_LEVELS := rse_shard rse_top

.PHONY: sram-power bump-sources latency-rse_shard \
	$(foreach level,$(POWER_LEVELS),ir-map-$(level) targets-$(level))

# SRAM views at the specification's full-access power, which sign-off reads
sram-power:
	$(PYTHON) scripts/scale_sram_power.py --out $(BUILD)/sram_power

# Print the top's bump feed points for [power.sources] in signoff/rse_top.toml
bump-sources:
	$(PYTHON) scripts/bump_sources.py $(or $(TOP_DEF),$(BUILD)/rse_top/flow/final.def)

# IR maps of each rail at 1.25 times the virus power, from a sign-off run
# with the ir check (IR_DIR names another run's ir folder)
$(foreach level,$(POWER_LEVELS),ir-map-$(level)): ir-map-%:
	$(PYTHON) scripts/ir_map.py $(or $(IR_DIR),$(SIGNOFF_OUT)/$*/ir) --level $* --out $(TARGETS_OUT)/$*/ir_map

# Implementation targets of the routed design (LAYOUT_DEF names another DEF)
$(foreach level,$(POWER_LEVELS),targets-$(level)): targets-%:
	mkdir -p $(abspath $(TARGETS_OUT))/$*
	$(call flow_make,$*) run OPENROAD_EXE=$(OPENROAD) RUN_SCRIPT=$(CURDIR)/scripts/check_targets.tcl \
		RUN_LOG_NAME_STEM=targets LOG_DIR=$(abspath $(TARGETS_OUT))/$* \
		LAYOUT_DEF=$(abspath $(or $(LAYOUT_DEF),$(call flow_dir,$*)/final.def))

# Shard latency from the unit testbench's latency run (LATENCY_LOG judges
# another run's output)
SHARD_BENCH := $(TARGETS_OUT)/rse_shard/bench
latency-rse_shard: export FLOW_HOME := $(or $(FLOW_HOME),/opt/orfs/flow)
latency-rse_shard:
ifeq ($(LATENCY_LOG),)
	mkdir -p $(SHARD_BENCH)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		--top-module rse_shard_tb -Mdir $(SHARD_BENCH)/obj -j 3 -f tb/rse_shard_tb.f
	$(SHARD_BENCH)/obj/Vrse_shard_tb +test=latency +period_ns=0.8889 > $(SHARD_BENCH)/latency.log
	$(PYTHON) scripts/check_latency.py $(SHARD_BENCH)/latency.log
else
	$(PYTHON) scripts/check_latency.py $(LATENCY_LOG)
endif
