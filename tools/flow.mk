# Layout flow through placement

# OpenROAD-flow-scripts runs here with laypnr in place of openroad. Pictures
# come from openroad itself, which reads the DEF that laypnr writes.

FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad
PYTHON ?= python3
FLOW_THREADS ?= $(or $(THREADS),8)
FLOW_LEVELS := rse_shard rse_top
FLOW_BUILD ?= $(abspath $(or $(BUILD),build))

flow_dir = $(FLOW_BUILD)/$(1)/flow
# Copy a result only when its content changed, so that a sign-off run that
# reads the copy is not disturbed by a later make of an unchanged level
copy_changed = cmp -s $(1) $(2) || cp $(1) $(2)
flow_results = $(call flow_dir,$(1))/results/asap7/$(1)/base
flow_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(call flow_dir,$(1)) \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(FLOW_THREADS) \
	$(FLOW_ARGS) $(FLOW_ARGS_$(1))
write_placed = ODB_FILE=$(call flow_results,$(1))/3_place.odb \
	DEF_FILE=$(call flow_dir,$(1))/placed.def VERILOG_FILE=$(call flow_dir,$(1))/placed.v \
	$(LAYPNR) -exit -no_init $(CURDIR)/flow/scripts/write_placed.tcl
draw_picture = QT_QPA_PLATFORM=offscreen $(call flow_make,$(1)) run OPENROAD_EXE=$(OPENROAD) \
	RUN_SCRIPT=$(CURDIR)/flow/scripts/layout_image.tcl RUN_LOG_NAME_STEM=3_picture \
	LAYOUT_DEF=$(call flow_dir,$(1))/placed.def LAYOUT_IMAGE=$(CURDIR)/doc/images/$(1)_placed.png
flow_steps = $(PYTHON) scripts/flow_steps.py --until $(2) \
	--check-script $(CURDIR)/flow/scripts/check_constraints.tcl \
	--views-script $(CURDIR)/flow/scripts/block_views.tcl \
	-- $(call flow_make,$(1))

.PHONY: $(foreach level,$(FLOW_LEVELS),floorplan-$(level) place-$(level) def-$(level) \
	picture-$(level) report-$(level) views-$(level) check-floorplan-$(level) \
	cts-$(level) route-$(level) final-$(level) picture-final-$(level))

# Floorplan, macros, taps and grid
$(foreach level,$(FLOW_LEVELS),floorplan-$(level)): floorplan-%:
	$(call flow_steps,$*,2_floorplan)

# Placement through detailed placement, then the DEF for early sign-off and
# the netlist for the equivalence check
$(foreach level,$(FLOW_LEVELS),place-$(level)): place-%:
	$(call flow_steps,$*,3_place)
	$(call write_placed,$*)

$(foreach level,$(FLOW_LEVELS),def-$(level)): def-%:
	$(call write_placed,$*)

# Timing, congestion and the picture of the placed design
$(foreach level,$(FLOW_LEVELS),report-$(level)): report-%:
	$(call flow_make,$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/placed_report.tcl RUN_LOG_NAME_STEM=3_report
	$(call draw_picture,$*)

$(foreach level,$(FLOW_LEVELS),picture-$(level)): picture-%:
	$(call draw_picture,$*)

# Abstract of the placed shard for the top, one corner a session
$(foreach level,$(FLOW_LEVELS),views-$(level)): views-%:
	$(call flow_steps,$*,3_views)

# The top reads the routed shard's views
floorplan-rse_top place-rse_top cts-rse_top route-rse_top final-rse_top: final-rse_shard

# Each level's netlist comes from synthesis, where its make include is read
ifdef SYNTH_LEVELS
$(foreach level,$(FLOW_LEVELS),$(eval floorplan-$(level) place-$(level) cts-$(level) route-$(level) final-$(level): synth-$(level)))
endif

# Floorplan and scan targets of the placed design
$(foreach level,$(FLOW_LEVELS),check-floorplan-$(level)): check-floorplan-%:
	$(call flow_make,$*) run OPENROAD_EXE=$(OPENROAD) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
		RUN_LOG_NAME_STEM=3_check_floorplan LAYOUT_DEF=$(or $(PLACED_DEF),$(call flow_dir,$*)/placed.def)

# Clock tree and repair, then global and detailed routing and filler cells
$(foreach level,$(FLOW_LEVELS),cts-$(level)): cts-%:
	$(call flow_steps,$*,4_cts)

$(foreach level,$(FLOW_LEVELS),route-$(level)): route-%:
	$(call flow_steps,$*,5_route)

# Extraction, final report, GDS and the hand-off views, each corner's timing
# view in a session of its own. The final DEF, GDS and netlist are copied
# beside the placed ones for sign-off.
$(foreach level,$(FLOW_LEVELS),final-$(level)): final-%:
	$(call flow_steps,$*,6_views)
	$(call copy_changed,$(call flow_results,$*)/6_final.def,$(call flow_dir,$*)/final.def)
	$(call copy_changed,$(call flow_results,$*)/6_final.gds,$(call flow_dir,$*)/final.gds)
	$(call copy_changed,$(call flow_results,$*)/6_final.v,$(call flow_results,$*)/final/$*.v)
	$(call copy_changed,$(call flow_results,$*)/6_final.v,$(call flow_dir,$*)/final.v)
	$(if $(filter $*,$(TYPICAL_VIEW_LEVELS)),$(MAKE) --no-print-directory views-typical-final-$*)

$(foreach level,$(FLOW_LEVELS),picture-final-$(level)): picture-final-%:
	QT_QPA_PLATFORM=offscreen $(call flow_make,$*) run OPENROAD_EXE=$(OPENROAD) \
	RUN_SCRIPT=$(CURDIR)/flow/scripts/layout_image.tcl RUN_LOG_NAME_STEM=6_picture \
	LAYOUT_DEF=$(call flow_dir,$*)/final.def LAYOUT_IMAGE=$(CURDIR)/doc/images/$*_routed.png
