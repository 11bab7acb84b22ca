# Typical timing view of the placed shard

# Sign-off times every corner of the kit, the typical one too, while the flow
# repairs at the slow and fast corners only; this writes the third view from
# the same placed database and script as the other two.
$(foreach level,$(FLOW_LEVELS),views-typical-$(level)): views-typical-%:
	$(call flow_make,$*) run CORNERS=typical VIEWS_STAGE=3_place \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/block_views.tcl RUN_LOG_NAME_STEM=3_views_typical

# The same for each routed level, beside its slow and fast views
TYPICAL_VIEW_LEVELS := rse_shard rse_top

$(foreach level,$(TYPICAL_VIEW_LEVELS),views-typical-final-$(level)): views-typical-final-%:
	$(call flow_make,$*) run CORNERS=typical VIEWS_STAGE=6_final \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/block_views.tcl RUN_LOG_NAME_STEM=6_views_typical
