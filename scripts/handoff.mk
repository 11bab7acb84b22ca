# Hand-off views of each routed level

HANDOFF := $(abspath $(BUILD))/handoff
HANDOFF_LEVELS := rse_shard rse_top

# Length and sense of every chain, as the integration notes give them
HANDOFF_CHAINS_rse_shard ?= 0,2:1524:plain 1,3:1525:inverting
HANDOFF_CHAINS_rse_top ?= 0-6:6623:inverting 7:6624:plain 8:91:inverting

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_LEVELS))

handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))

# Collect the views of the routed level, write the constraints of each mode
# and list the order of every scan chain
$(addprefix handoff-,$(HANDOFF_LEVELS)): handoff-%: scan-cells
	mkdir -p $(HANDOFF)/$*
	cp $(call flow_results,$*)/final/$*.lef $(call flow_results,$*)/final/$*.v $(HANDOFF)/$*/
	cp $(foreach corner,slow typical fast,$(call flow_results,$*)/final/$*_$(corner).lib) $(HANDOFF)/$*/
	cp $(call flow_results,$*)/6_final.gds $(HANDOFF)/$*/$*.gds
	cp $(call flow_results,$*)/6_final.spef $(HANDOFF)/$*/$*.spef
	$(foreach mode,func shift,$(call flow_make,$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_mode_sdc.tcl \
		RUN_LOG_NAME_STEM=handoff_sdc_$(mode) HANDOFF_DIR=$(HANDOFF)/$* HANDOFF_MODE=$(mode) \
		PROJECT_CONSTRAINTS=$(CURDIR)/constraints &&) true
	$(PYTHON) scripts/scan_chains.py --top $* --cells $(SCAN_CELLS) --json $(HANDOFF)/$*/scan_chains.json \
		$(addprefix --expect ,$(HANDOFF_CHAINS_$*)) \
		$(call flow_results,$*)/final/$*.v $(if $(filter rse_top,$*),$(call flow_results,rse_shard)/final/rse_shard.v)
	@echo "hand-off: views of $* in $(HANDOFF)/$*"
