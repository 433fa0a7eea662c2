# HAND-OFF VIEWS
# Both levels' GDS, netlist, parasitics and constraints, the partition's abstract and timing
# views, and the technology set-up with the stage margins, under one folder with a manifest.
# The one extraction serves every corner, since the kit gives a single set of rules.
HANDOFF_DIR := $(BUILD)/handoff

# The top's abstract and timing views for the chip, from the routed layout on the partitions'
# views, one corner a session as for the partition: the mission mode's, and the shift mode's
# under the name $(TOP)_shift.
.PHONY: top-views
top-views: top-final part-views
	$(call when_changed,top-views,$(TOP_DIR)/views.stamp,\
		$(TOP_DIR)/final.odb $(foreach rc,spef rc_max.spef rc_min.spef,$(TOP_DIR)/final.$(rc)) flow/stages/abstract.tcl $(FLOW_LIBRARY) $(HOOK_FILES) \
		$(TOP_SDC_FILES) $(PART_VIEWS) $(FLOW_RULES) flow/handoff.mk,\
		$(foreach corner,slow typ fast,$(TOP_ENV) FLOW_STAGE=final FLOW_CORNER=$(corner) \
			FLOW_VIEW_SDC=constraints/$(TOP).abstract.sdc \
			$(call layout,flow/stages/abstract.tcl,$(TOP_DIR)/views_$(corner).log) &&) \
		$(foreach corner,slow typ fast,$(TOP_ENV) FLOW_STAGE=final FLOW_CORNER=$(corner) \
			FLOW_VIEW_SDC=constraints/$(TOP).abstract_shift.sdc FLOW_VIEW_NAME=$(TOP)_shift \
			$(call layout,flow/stages/abstract.tcl,$(TOP_DIR)/views_shift_$(corner).log) &&) true)

.PHONY: handoff
handoff: part-gds part-views top-gds top-views
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/$(PART) $(HANDOFF_DIR)/$(TOP) $(HANDOFF_DIR)/platform
	cp $(PART_DIR)/final.gds $(HANDOFF_DIR)/$(PART)/$(PART).gds
	cp $(PART_DIR)/final.v $(HANDOFF_DIR)/$(PART)/$(PART).v
	cp $(PART_DIR)/final.spef $(HANDOFF_DIR)/$(PART)/$(PART).spef
	cp $(PART_DIR)/views/$(PART).lef $(foreach corner,slow typ fast,$(PART_DIR)/views/$(PART)_$(corner).lib) \
		$(PART_SDC_FILES) $(HANDOFF_DIR)/$(PART)/
	cp $(TOP_DIR)/final.gds $(HANDOFF_DIR)/$(TOP)/$(TOP).gds
	cp $(TOP_DIR)/final.v $(HANDOFF_DIR)/$(TOP)/$(TOP).v
	cp $(TOP_DIR)/final.spef $(HANDOFF_DIR)/$(TOP)/$(TOP).spef
	cp $(TOP_DIR)/views/$(TOP).lef $(foreach corner,slow typ fast,$(TOP_DIR)/views/$(TOP)_$(corner).lib \
		$(TOP_DIR)/views/$(TOP)_shift_$(corner).lib) \
		$(TOP_SDC_FILES) $(HANDOFF_DIR)/$(TOP)/
	$(call resolved_sdc,$(PART_ENV),$(PART))
	$(call resolved_sdc,$(TOP_ENV),$(TOP))
	rm -f $(HANDOFF_DIR)/*/sdc_*.log
	cp $(PLATFORM_FILES) $(HANDOFF_DIR)/platform/
	printf '%s\n' $(SETUP_MARGINS) > $(HANDOFF_DIR)/platform/stage_margins.txt
	git rev-parse HEAD > $(HANDOFF_DIR)/COMMIT
	cd $(HANDOFF_DIR) && find . -type f ! -name MANIFEST.sha256 | sort | xargs sha256sum > MANIFEST.sha256
	@echo "handoff: $$(wc -l < $(HANDOFF_DIR)/MANIFEST.sha256) files in $(HANDOFF_DIR)"

# Each mode's constraints with their budgets resolved, from the routed database.
# $(call resolved_sdc,env,level)
resolved_sdc = $(foreach mode,func shift,$(1) FLOW_MODE_SDC=constraints/$(2).$(mode).sdc \
	FLOW_SDC_OUT=$(HANDOFF_DIR)/$(2)/$(2).$(mode).resolved.sdc \
	$(call layout,flow/stages/sdc.tcl,$(HANDOFF_DIR)/$(2)/sdc_$(mode).log) &&) true
