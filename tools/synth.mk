# Synthesis and equivalence of each level

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
SYNTH_LEVELS := rse_shard rse_top
SYNTH_PLATFORM := $(FLOW_HOME)/platforms/asap7

# Timing view of the hardened shard for the top, once there is one
SHARD_LIB ?=
export SHARD_LIB

# Netlist to prove against the RTL, and whether its scan chains are stitched
EQCHECK_NETLIST_rse_shard ?= $(BUILD)/rse_shard/synth/synth.v
EQCHECK_NETLIST_rse_top ?= $(BUILD)/rse_top/synth/synth.v
EQCHECK_SCAN ?= 0
EQCHECK_WALL_S ?= 1800

.PHONY: $(addprefix synth-,$(SYNTH_LEVELS)) $(addprefix equivalence-,$(SYNTH_LEVELS)) synth-always

# Sources of a level, as its file list names them
synth_sources = $(addprefix rtl/,$(shell sed -e 's/#.*//' tools/$(1).f))

# Everything that a level's netlist is built from
synth_inputs = tools/synth.tcl tools/$(1).f $(call synth_sources,$(1)) \
  constraints/$(1).func.sdc /opt/signoff/sdc.tcl $(SYNTH_PLATFORM)/setRC.tcl \
  $(wildcard $(SYNTH_PLATFORM)/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*) \
  $(wildcard $(SYNTH_PLATFORM)/lib/NLDM/fakeram*_256x*.lib) \
  $(wildcard $(SYNTH_PLATFORM)/lef/asap7*.lef) $(if $(filter rse_top,$(1)),$(SHARD_LIB))

define synth_level

# Stamp the inputs by content, so that the netlist follows content, not dates
$(BUILD)/$(1)/synth/inputs.sha256: synth-always
	@mkdir -p $$(@D)
	@{ gatesyn --version; sha256sum $$(call synth_inputs,$(1)); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "synth: $(1) inputs changed"; fi

# Synthesize the level
$(BUILD)/$(1)/synth/synth.v: $(BUILD)/$(1)/synth/inputs.sha256
	@echo "synth: $(1), log in $$(@D)/synth.log"
	@{ gatesyn tools/synth.tcl $(1) $$(@D) $(THREADS); echo $$$$? > $$(@D)/status; } 2>&1 | tee $$(@D)/synth.log
	@status=$$$$(cat $$(@D)/status); if [ "$$$$status" != 0 ]; then rm -f $$@; echo "synth: $(1) failed ($$$$status)"; exit 1; fi
	@touch $$@

synth-$(1): $(BUILD)/$(1)/synth/synth.v

# Prove a netlist of the level equal to the RTL
equivalence-$(1): $(BUILD)/$(1)/synth/synth.v
	@tclsh tools/eqcheck.tcl $(1) $$(EQCHECK_NETLIST_$(1)) $(BUILD) $(EQCHECK_SCAN) $(EQCHECK_WALL_S) $(THREADS)

endef

$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_level,$(level))))

# Prove the placed netlist of a level, scan stitched, equal to its RTL
equivalence-place-%:
	$(MAKE) --no-print-directory equivalence-$* EQCHECK_NETLIST_$*=$(BUILD)/$*/flow/placed.v EQCHECK_SCAN=1

synth-always:
