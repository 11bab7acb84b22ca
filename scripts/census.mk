# Hold census of each routed level: hold cells by stage and by the pin that
# their chains end on, and the clock arrivals at each scan hop

CENSUS_LEVELS := rse_shard rse_top
census_run = $(call flow_make,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/hold_census.tcl \
	CENSUS_DIR=$(abspath $(BUILD))/census/$(1) PROJECT_CONSTRAINTS=$(CURDIR)/constraints

.PHONY: $(addprefix hold-census-,$(CENSUS_LEVELS))

$(addprefix hold-census-,$(CENSUS_LEVELS)): hold-census-%:
	@mkdir -p $(BUILD)/census/$*
	$(call census_run,$*) RUN_LOG_NAME_STEM=hold_census_cts CENSUS_STAGE=cts CENSUS_STAGE_DB=4_cts.odb
	$(call census_run,$*) RUN_LOG_NAME_STEM=hold_census_grt CENSUS_STAGE=grt CENSUS_STAGE_DB=5_1_grt.odb
	$(call census_run,$*) RUN_LOG_NAME_STEM=hold_census_route CENSUS_STAGE=route CENSUS_STAGE_DB=6_final.odb
	$(call census_run,$*) RUN_LOG_NAME_STEM=hold_census
	$(PYTHON) scripts/hold_census.py --level $* --json $(BUILD)/census/$*/census.json $(BUILD)/census/$*
