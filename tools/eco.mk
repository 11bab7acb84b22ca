# Functional ECOs on the routed top
#
# Each change is a folder eco/NAME of patches against the sources. Its copy
# of the sources, synthesis, layout and checks live in $(BUILD)/eco/NAME;
# the layout starts from the top that make rebuilds from the committed files.

ECO_NAMES := not_steered_drop

eco_dir = $(BUILD)/eco/$(1)
eco_flow = $(abspath $(call eco_dir,$(1)))/flow
eco_results = $(call eco_flow,$(1))/results/asap7/rse_top/base
eco_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/rse_top_$(1)/config.mk \
	WORK_HOME=$(call eco_flow,$(1)) \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(FLOW_THREADS)

# The checks of the top run on a changed top from a build folder of its own,
# whose shard, SRAM views and shard sign-off are the release's
eco_engine = $(abspath $(call eco_dir,$(1)))/engine
eco_checks = $(MAKE) --no-print-directory BUILD=$(call eco_engine,$(1)) \
	DESIGN_JSON=$(call eco_dir,$(1))/design.json SOURCE_ROOT=$(call eco_dir,$(1))

define eco_change

.PHONY: eco-copy-$(1) eco-synth-$(1) eco-$(1) eco-equivalence-$(1) signoff-rse_top_$(1) \
	checks-rse_top_$(1) handoff-rse_top_$(1) picture-eco-$(1) timing-eco-$(1)

# Copy the sources and apply the change's patches
eco-copy-$(1):
	$(PYTHON) scripts/eco_copy.py --change eco/$(1) --out $(call eco_dir,$(1)) \
		--flow-config flow/rse_top_$(1)/config.mk

# Synthesize the copy with its own scripts, against the placed shard's view
eco-synth-$(1): eco-copy-$(1) views-rse_shard
	$(MAKE) --no-print-directory -C $(call eco_dir,$(1)) -f tools/synth.mk synth-rse_top \
		BUILD=$(abspath $(call eco_dir,$(1)))/build SHARD_LIB=$(abspath $(SHARD_LIB)) THREADS=$(THREADS)

# Change the routed top, then extract, stream and write the views as the flow
# does, each corner's timing view in a session of its own
eco-$(1): eco-synth-$(1) final-rse_top
	$(PYTHON) scripts/flow_steps.py --until 6_views \
		--check-script $(CURDIR)/flow/scripts/check_constraints.tcl \
		--views-script $(CURDIR)/flow/scripts/block_views.tcl \
		--eco $(CURDIR)/flow/scripts/eco_netlist.tcl $(CURDIR)/scripts/eco_patch.py \
		$(CURDIR)/flow/scripts/eco_apply.tcl \
		-- $(call eco_make,$(1))
	$(call copy_changed,$(call eco_results,$(1))/6_final.def,$(call eco_flow,$(1))/final.def)
	$(call copy_changed,$(call eco_results,$(1))/6_final.gds,$(call eco_flow,$(1))/final.gds)
	$(call copy_changed,$(call eco_results,$(1))/6_final.v,$(call eco_results,$(1))/final/rse_top.v)
	$(call copy_changed,$(call eco_results,$(1))/6_final.v,$(call eco_flow,$(1))/final.v)
	$(call eco_make,$(1)) run CORNERS=typical VIEWS_STAGE=6_final \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/block_views.tcl RUN_LOG_NAME_STEM=6_views_typical
	mkdir -p $(call eco_engine,$(1))/rse_top $(call eco_engine,$(1))/signoff
	ln -sfn $(abspath $(BUILD))/rse_shard $(call eco_engine,$(1))/rse_shard
	ln -sfn $(abspath $(BUILD))/sram_power $(call eco_engine,$(1))/sram_power
	ln -sfn $(call eco_flow,$(1)) $(call eco_engine,$(1))/rse_top/flow
	ln -sfn $(abspath $(SIGNOFF_OUT))/rse_shard $(call eco_engine,$(1))/signoff/rse_shard
	ln -sfn $(abspath $(SIGNOFF_OUT))/rse_top_$(1) $(call eco_engine,$(1))/signoff/rse_top

# Prove the changed netlist, scan stitched, equal to the patched RTL, with
# the synthesis of the copy that the change was made from as its hints
eco-equivalence-$(1): eco-$(1)
	$(MAKE) --no-print-directory -C $(call eco_dir,$(1)) -f tools/synth.mk equivalence-rse_top \
		BUILD=$(abspath $(call eco_dir,$(1)))/build SHARD_LIB=$(abspath $(SHARD_LIB)) \
		EQCHECK_NETLIST_rse_top=$(call eco_flow,$(1))/final.v EQCHECK_SCAN=1 THREADS=$(THREADS)

# The whole sign-off of the changed top, after the shard's own
signoff-rse_top_$(1): sram-power eco-$(1) $(SIGNOFF_OUT)/rse_shard/report.json
	signoff run signoff/rse_top_$(1).toml $(SIGNOFF_ARGS)

# The project's checks of the changed top
checks-rse_top_$(1): eco-$(1)
	status=0; \
	$(MAKE) --no-print-directory eco-equivalence-$(1) || status=1; \
	$(call eco_checks,$(1)) -k checks-rse_top || status=1; \
	exit $$$$status

# Timing of the changed endpoints in the start and in the changed top
timing-eco-$(1):
	$(call eco_make,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_timing.tcl RUN_LOG_NAME_STEM=6_eco_timing_start \
		ECO_TIMING_ODB=$(abspath $(BUILD))/rse_top/flow/results/asap7/rse_top/base/6_final.odb \
		ECO_TIMING_SDC=$(abspath $(BUILD))/rse_top/flow/results/asap7/rse_top/base/6_final.sdc \
		ECO_TIMING_SPEF=$(abspath $(BUILD))/rse_top/flow/results/asap7/rse_top/base/6_final.spef \
		ECO_TIMING_REPORT=$(call eco_flow,$(1))/reports/asap7/rse_top/base/eco_timing_start.rpt
	$(call eco_make,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_timing.tcl RUN_LOG_NAME_STEM=6_eco_timing_final \
		ECO_TIMING_ODB=$(call eco_results,$(1))/6_final.odb ECO_TIMING_SDC=$(call eco_results,$(1))/6_final.sdc \
		ECO_TIMING_SPEF=$(call eco_results,$(1))/6_final.spef \
		ECO_TIMING_REPORT=$(call eco_flow,$(1))/reports/asap7/rse_top/base/eco_timing_final.rpt
	paste -d ' ' $(call eco_flow,$(1))/reports/asap7/rse_top/base/eco_timing_start.rpt \
		$(call eco_flow,$(1))/reports/asap7/rse_top/base/eco_timing_final.rpt

# Picture of the new cells and their nets in the routed top
picture-eco-$(1):
	QT_QPA_PLATFORM=offscreen $(call eco_make,$(1)) run OPENROAD_EXE=$(OPENROAD) \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_image.tcl RUN_LOG_NAME_STEM=6_eco_picture \
		LAYOUT_DEF=$(call eco_flow,$(1))/final.def LAYOUT_IMAGE=$(CURDIR)/doc/images/rse_top_$(1).png \
		ECO_PATCH=$(call eco_flow,$(1))/objects/asap7/rse_top/base/eco_patch.tcl

# Hand-off views of the changed top, with its scan chains
handoff-rse_top_$(1): eco-$(1)
	$(call eco_checks,$(1)) handoff-rse_top HANDOFF=$(abspath $(BUILD))/handoff/rse_top_$(1) \
		HANDOFF_CHAINS_rse_top='$(HANDOFF_CHAINS_rse_top_$(1))'

endef

$(foreach name,$(ECO_NAMES),$(eval $(call eco_change,$(name))))
