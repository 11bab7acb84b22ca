# Typical timing view of the placed shard

# Sign-off times every corner of the kit, the typical one too, while the flow
# repairs at the slow and fast corners only; this writes the third view from
# the same placed database and script as the other two.
$(foreach level,$(FLOW_LEVELS),views-typical-$(level)): views-typical-%:
	$(call flow_make,$*) run CORNERS=typical VIEWS_STAGE=3_place \
		'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(SRAM_LIBS)' \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/block_views.tcl RUN_LOG_NAME_STEM=3_views_typical
