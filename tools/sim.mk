# Scan flush of the netlists and unknown-value check of the RTL in poppy

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
POPPY ?= poppy
SIM_THREADS ?= 4
SIM_SEED ?= 1
SIM_TIMEOUT_S ?= 600
SIM_LEVELS := rse_shard rse_top

# Netlists under test: the routed shard, and the routed top once it exists,
# else the placed one
SCAN_NETLIST_rse_shard ?= $(BUILD)/rse_shard/flow/final.v
SCAN_NETLIST_rse_top ?= $(firstword $(wildcard $(BUILD)/rse_top/flow/final.v) $(BUILD)/rse_top/flow/placed.v)
SCAN_NETLISTS_rse_shard = $(SCAN_NETLIST_rse_shard)
SCAN_NETLISTS_rse_top = $(SCAN_NETLIST_rse_top) $(SCAN_NETLIST_rse_shard)
SCAN_MODELS_rse_shard := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv
SCAN_MODELS_rse_top := tb/models/fakeram7_256x32.sv $(SCAN_MODELS_rse_shard)
SCAN_CELLS = $(BUILD)/scan/cells/asap7_cells.v

# Sources of the RTL checks: the design's list for the top, the synthesis list for the shard
# (a changed copy of the sources names its own design file and folder)
DESIGN_JSON ?= design.json
SOURCE_ROOT ?= .
XCHECK_RTL_rse_top ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
XCHECK_RTL_rse_shard ?= $(addprefix rtl/,$(shell sed -e 's/\#.*//' tools/rse_shard.f))
XCHECK_MODELS_rse_shard := $(SCAN_MODELS_rse_shard) $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_MODELS_rse_top := tb/models/fakeram7_256x32.sv $(XCHECK_MODELS_rse_shard)

poppy_sim = timeout $(SIM_TIMEOUT_S) $(POPPY) sim -nospecify --timescale 1ns/1ps \
	--threads $(SIM_THREADS) --seed $(SIM_SEED)

# Run a simulation into a log, and pass only on exit 0 and the bench's pass line
# $(1): log, $(2): pass line, $(3): command
sim_run = { $(3); echo $$? > $(1).status; } 2>&1 | tee $(1); \
	status=$$(cat $(1).status); \
	if [ "$$status" != 0 ]; then echo "sim: failed with exit $$status, log in $(1)"; exit 1; fi; \
	if ! grep -q '^$(2)' $(1); then echo "sim: no '$(2)' line, log in $(1)"; exit 1; fi

.PHONY: $(addprefix scan-flush-,$(SIM_LEVELS)) $(addprefix xcheck-,$(SIM_LEVELS)) scan-cells

# Kit cell models under every threshold flavour
scan-cells:
	@$(PYTHON) scripts/cell_models.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $(SCAN_CELLS)

# Trace the chains of a netlist, then shift a pattern through all of them
$(addprefix scan-flush-,$(SIM_LEVELS)): scan-flush-%: scan-cells
	@mkdir -p $(BUILD)/scan/$*
	@echo "scan flush: $* from $(SCAN_NETLISTS_$*)"
	@$(PYTHON) scripts/scan_chains.py --top $* --cells $(SCAN_CELLS) \
		--json $(BUILD)/scan/$*/chains.json --svh $(BUILD)/scan/$*/scan_chains.svh $(SCAN_NETLISTS_$*)
	@$(call sim_run,$(BUILD)/scan/$*/flush.log,SCAN FLUSH PASS,$(poppy_sim) --top $*_scan_tb \
		-I $(BUILD)/scan/$* tb/scan/scan_flush.sv tb/scan/$*_scan_tb.sv \
		$(SCAN_MODELS_$*) $(SCAN_CELLS) $(SCAN_NETLISTS_$*))

# Reset the RTL of a level and watch its control outputs for unknown values
$(addprefix xcheck-,$(SIM_LEVELS)): xcheck-%:
	@mkdir -p $(BUILD)/xcheck/$*
	@$(call sim_run,$(BUILD)/xcheck/$*/xcheck.log,XCHECK PASS,$(poppy_sim) --top $*_xcheck_tb \
		$(XCHECK_RTL_$*) $(XCHECK_MODELS_$*) $(SOURCE_ROOT)/tb/xcheck/$*_xcheck_tb.sv)

# The top bench's virus run on a level's routed netlist: the shard's in the
# top's RTL, or the top's with the shard's (VIRUS_ARGS adds plusargs, such as
# +virus_ranged_preload, the old preload that the toggle check must fail)
VIRUS_ARGS ?=
VIRUS_BENCH = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/rse_shard.json"))["bench"]["files"]))')
VIRUS_FILES_rse_shard = rtl/rse_pkg.sv rtl/rse_hash_pkg.sv rtl/rse_clock_gate.sv $(SCAN_NETLIST_rse_shard) \
	$(SCAN_MODELS_rse_top) $(SCAN_CELLS) $(VIRUS_BENCH)
VIRUS_FILES_rse_top = $(SOURCE_ROOT)/rtl/rse_pkg.sv $(SOURCE_ROOT)/rtl/rse_hash_pkg.sv $(SCAN_NETLISTS_rse_top) \
	$(SCAN_MODELS_rse_top) $(SCAN_CELLS) $(addprefix $(SOURCE_ROOT)/,$(filter tb/%,$(VIRUS_BENCH)))

.PHONY: $(addprefix virus-netlist-,$(SIM_LEVELS))
$(addprefix virus-netlist-,$(SIM_LEVELS)): virus-netlist-%: scan-cells
	@mkdir -p $(BUILD)/virus/$*
	@$(call sim_run,$(BUILD)/virus/$*/virus$(subst +,_,$(subst =,_,$(VIRUS_ARGS))).log,BENCH PASS,$(poppy_sim) --top rse_tb \
		$(VIRUS_FILES_$*) +test=virus +period_ns=0.8889 $(VIRUS_ARGS))
