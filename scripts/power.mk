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

.PHONY: sram-power bump-sources bump-check-rse_top latency-rse_shard ir-spread-rse_top ir-flat-rse_top drc-strip-rse_top \
	$(foreach level,$(POWER_LEVELS),ir-map-$(level) targets-$(level))

# SRAM views at the specification's full-access power, which sign-off reads
sram-power:
	$(PYTHON) scripts/scale_sram_power.py --out $(BUILD)/sram_power

# Print the top's bump feed points for [power.sources] in signoff/rse_top.common.toml
bump-sources:
	$(PYTHON) scripts/bump_sources.py $(or $(TOP_DEF),$(BUILD)/rse_top/flow/final.def)

# Check that the committed feed points are those of the routed top, with
# every bump of both rails on the die
bump-check-rse_top:
	$(PYTHON) scripts/bump_sources.py $(or $(TOP_DEF),$(BUILD)/rse_top/flow/final.def) \
		--check $(or $(BUMP_CONFIG),signoff/rse_top.common.toml)

# IR maps of each rail at 1.25 times the virus power, from a sign-off run
# with the ir check (IR_DIR names another run's ir folder)
$(foreach level,$(POWER_LEVELS),ir-map-$(level)): ir-map-%:
	$(PYTHON) scripts/ir_map.py $(or $(IR_DIR),$(SIGNOFF_OUT)/$*/ir) --level $* --out $(TARGETS_OUT)/$*/ir_map

# Power by group (macro, clock, sequential, combinational) from a sign-off
# run's instance power, the top with its shards at the shard's own groups
power-groups-rse_shard:
	mkdir -p $(TARGETS_OUT)/rse_shard
	$(PYTHON) scripts/power_groups.py --netlist $(BUILD)/rse_shard/flow/final.v \
		--power $(SIGNOFF_OUT)/rse_shard/power/instances.tsv --clock clk \
		--level rse_shard --out $(TARGETS_OUT)/rse_shard/power_groups.json

power-groups-rse_top: power-groups-rse_shard
	mkdir -p $(TARGETS_OUT)/rse_top
	$(PYTHON) scripts/power_groups.py --netlist $(BUILD)/rse_top/flow/final.v \
		--power $(SIGNOFF_OUT)/rse_top/power/instances.tsv --clock clk --clock mgmt_clk \
		--block rse_shard=$(TARGETS_OUT)/rse_shard/power_groups.json \
		--level rse_top --out $(TARGETS_OUT)/rse_top/power_groups.json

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

# Static drop of the top with each shard's current spread over its pins, at
# 1.25 times the virus power, from the top's and the shard's sign-off runs
SPREAD_OUT := $(TARGETS_OUT)/rse_top/ir_spread
ASAP7_LEF := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lef
ir-spread-rse_top:
	$(PYTHON) scripts/ir_spread.py --def $(or $(TOP_DEF),$(BUILD)/rse_top/flow/final.def) \
		--lef $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
		$(foreach lef,$(wildcard $(ASAP7_LEF)/asap7sc7p5t_*.lef),--lef $(lef)) \
		--lef $(ASAP7_LEF)/fakeram7_256x32.lef \
		--block rse_shard=$(or $(SHARD_LEF),$(BUILD)/rse_shard/flow/results/asap7/rse_shard/base/final/rse_shard.lef) \
		--block-power rse_shard=$(SIGNOFF_OUT)/rse_shard/report.json \
		--power $(SIGNOFF_OUT)/rse_top/power/instances.tsv \
		--config signoff/rse_top.common.toml --limits signoff/rse_top.limits.toml \
		--out $(SPREAD_OUT) --openroad $(OPENROAD) $(SPREAD_ARGS)
	$(PYTHON) scripts/ir_map.py $(SPREAD_OUT) --level rse_top --solved-at 1.25 --supply 0.63 --out $(SPREAD_OUT)/ir_map

# Static drop of the whole engine, the top and the eight shards solved as one
# grid, at 1.25 times the virus power, from the top's and the shard's
# sign-off runs (TOP_POWER and SHARD_POWER name other runs' instances.tsv).
# The limit is the two levels' shares together, 3% a rail. The maps of each
# rail go beside the results. FLAT_ARGS='--limit-pct 1' sees the check fail.
FLAT_OUT := $(TARGETS_OUT)/rse_top/ir_flat
FLAT_LIMITS := --limits signoff/rse_top.limits.toml --limits signoff/rse_shard.limits.toml
ir-flat-rse_top:
	$(PYTHON) scripts/ir_flat.py --def $(or $(TOP_DEF),$(BUILD)/rse_top/flow/final.def) \
		--block rse_shard --block-def $(or $(SHARD_DEF),$(BUILD)/rse_shard/flow/final.def) \
		--power $(or $(TOP_POWER),$(SIGNOFF_OUT)/rse_top/power/instances.tsv) \
		--block-power $(or $(SHARD_POWER),$(SIGNOFF_OUT)/rse_shard/power/instances.tsv) \
		--lef $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
		$(foreach lef,$(wildcard $(ASAP7_LEF)/asap7sc7p5t_*.lef),--lef $(lef)) \
		$(foreach macro,fakeram7_256x32 fakeram_256x128 fakeram_256x64,--lef $(ASAP7_LEF)/$(macro).lef) \
		--config signoff/rse_top.common.toml $(FLAT_LIMITS) \
		--out $(FLAT_OUT) --openroad $(OPENROAD) $(FLAT_ARGS)
	$(PYTHON) scripts/ir_map.py $(FLAT_OUT) --level rse_engine --solved-at 1.25 --supply 0.63 $(FLAT_LIMITS) \
		--cells $(FLAT_OUT)/cells.tsv --out $(FLAT_OUT)/ir_map --caption

# Kit DRC of the cuts along the shards' south edge, in every window of it
# Sign-off runs the deck on a fifth of the top's windows. This runs the
# kit's deck on the whole strip where the top's vias on the shard pins meet
# the shards' own cuts, and judges the cut spacing rules there. The other
# rules that mark the strip are the ones that the kit's own cells and grids
# break as well, which sign-off leaves out too; their counts are printed.
# DRC_STRIP_ARGS=--plant adds a V4 spacing fault, to see the check fail.
DRC_STRIP_BOX ?= 0 51 643 59
drc-strip-rse_top:
	$(PYTHON) scripts/drc_strip.py --gds $(or $(TOP_GDS),$(BUILD)/rse_top/flow/final.gds) --top rse_top \
		--box $(DRC_STRIP_BOX) --deck $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/drc/asap7.lydrc \
		--judge '^V[0-9]\.S\.' --out $(TARGETS_OUT)/rse_top/drc_strip$(if $(DRC_STRIP_ARGS),_planted) $(DRC_STRIP_ARGS)
