# HAND-OFF VIEWS
HANDOFF_DIR := $(BUILD)/handoff

# The top's abstract and timing views for the chip, from the routed layout on the partitions'
# views, one corner a session as for the partition: the mission mode's, and the shift mode's
# under the name $(TOP)_shift.
# This file is not among the inputs, so that the hand-off rule can change without new views.
# A change to the recipe below must be followed by removing $(TOP_DIR)/views.stamp.
.PHONY: top-views
top-views: top-final part-views
	$(call when_changed,top-views,$(TOP_DIR)/views.stamp,\
		$(TOP_DIR)/final.odb $(foreach rc,spef rc_max.spef rc_min.spef,$(TOP_DIR)/final.$(rc)) flow/stages/abstract.tcl \
		$(FLOW_LIBRARY) $(HOOK_FILES) $(TOP_SDC_FILES) $(PART_VIEWS) $(FLOW_RULES),\
		$(foreach corner,slow typ fast,$(TOP_ENV) FLOW_STAGE=final FLOW_CORNER=$(corner) \
			FLOW_VIEW_SDC=constraints/$(TOP).abstract.sdc \
			$(call layout,flow/stages/abstract.tcl,$(TOP_DIR)/views_$(corner).log) &&) \
		$(foreach corner,slow typ fast,$(TOP_ENV) FLOW_STAGE=final FLOW_CORNER=$(corner) \
			FLOW_VIEW_SDC=constraints/$(TOP).abstract_shift.sdc FLOW_VIEW_NAME=$(TOP)_shift \
			$(call layout,flow/stages/abstract.tcl,$(TOP_DIR)/views_shift_$(corner).log) &&) true)

# LEVEL VIEWS
# Extraction at each RC corner, by its hand-off name: nominal for typ, max for slow, min for fast.
HANDOFF_SPEF := rc_nom:final.spef rc_max:final.rc_max.spef rc_min:final.rc_min.spef

# $(call level_files,level,folder)
level_files = $(2)/final.gds $(2)/final.v $(2)/final.scan_chains.rpt $(2)/final.spares.rpt $(2)/views/$(1).lef \
	$(foreach spef,$(HANDOFF_SPEF),$(2)/$(lastword $(subst :, ,$(spef))))

PART_HANDOFF_VIEWS = $(foreach corner,slow typ fast,$(PART_DIR)/views/$(PART)_$(corner).lib)
TOP_HANDOFF_VIEWS = $(foreach corner,slow typ fast,$(TOP_DIR)/views/$(TOP)_$(corner).lib \
	$(TOP_DIR)/views/$(TOP)_shift_$(corner).lib)

# FLOW LIBRARY
# Repository files keep their paths under flow_library; the set-up's output and the margins'
# basis go in folders of their own.
HANDOFF_FLOW_FILES = flow/setup/platform.py flow/flow.mk flow/handoff.mk flow/gds.py \
	$(wildcard flow/stages/*.tcl) $(FLOW_LIBRARY) $(PART_BLOCK_FILES) $(TOP_BLOCK_FILES) \
	tools/tools.mk tools/synth.tcl $(HOOK_FILES)
HANDOFF_PLATFORM_FILES = $(PLATFORM_FILES) $(PLATFORM_DIR)/platform.mk \
	$(addprefix $(PLATFORM_DIR)/,dont_use.txt clock_cells.txt tie_cells.txt fill_cells.txt \
	hold_cells.txt layers.txt rc_table.txt)
HANDOFF_MARGIN_FILES = $(MARGIN_CHECKS)/margins.rpt $(RC_CHECKS)/summary.rpt

HANDOFF_REQUIRED = $(call level_files,$(PART),$(PART_DIR)) $(PART_HANDOFF_VIEWS) \
	$(call level_files,$(TOP),$(TOP_DIR)) $(TOP_HANDOFF_VIEWS) \
	$(PART_SDC_FILES) $(TOP_SDC_FILES) $(HANDOFF_FLOW_FILES) $(HANDOFF_PLATFORM_FILES)

# The set-up results time the routed partition for minutes, so they are not rebuilt here;
# make signoff runs them before the hand-off is collected. The scan chain tables are traced
# again, and a broken chain stops the hand-off.
.PHONY: handoff
handoff: part-gds part-views top-gds top-views scan-chains
	@missing=""; for file in $(HANDOFF_REQUIRED); do [ -f $$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "handoff: missing:$$missing"; exit 1; fi
	@missing=""; for file in $(HANDOFF_MARGIN_FILES); do [ -f $$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "handoff: missing:$$missing (run make setup-results)"; exit 1; fi
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)

	$(call handoff_level,$(PART),$(PART_DIR),$(PART_HANDOFF_VIEWS),$(PART_SDC_FILES))
	$(call handoff_level,$(TOP),$(TOP_DIR),$(TOP_HANDOFF_VIEWS),$(TOP_SDC_FILES))
	$(call resolved_sdc,$(PART_ENV),$(PART),$(PART_DIR))
	$(call resolved_sdc,$(TOP_ENV),$(TOP),$(TOP_DIR))

	for file in $(HANDOFF_FLOW_FILES); do \
		mkdir -p $(HANDOFF_DIR)/flow_library/$$(dirname $$file) && \
		cp $$file $(HANDOFF_DIR)/flow_library/$$file || exit 1; done
	mkdir -p $(HANDOFF_DIR)/flow_library/platform $(HANDOFF_DIR)/flow_library/margins
	cp $(HANDOFF_PLATFORM_FILES) $(HANDOFF_DIR)/flow_library/platform/
	printf 'SETUP_MARGINS := %s\n' "$(SETUP_MARGINS)" > $(HANDOFF_DIR)/flow_library/margins/setup_margins.mk
	cp $(MARGIN_CHECKS)/margins.rpt $(HANDOFF_DIR)/flow_library/margins/stage_margins.rpt
	cp $(RC_CHECKS)/summary.rpt $(HANDOFF_DIR)/flow_library/margins/rc_correlation.rpt

	{ echo "commit $$(git rev-parse HEAD)"; \
	  changes=$$(git status --porcelain); \
	  if [ -z "$$changes" ]; then echo "working tree clean"; \
	  else echo "working tree modified"; echo "$$changes" | sed 's/^/  /'; fi; } > $(HANDOFF_DIR)/SOURCE
	cd $(HANDOFF_DIR) && find . -type f ! -name MANIFEST.sha256 | sort | xargs sha256sum > MANIFEST.sha256
	@echo "handoff: $$(wc -l < $(HANDOFF_DIR)/MANIFEST.sha256) files in $(HANDOFF_DIR), $$(head -n 2 $(HANDOFF_DIR)/SOURCE | tr '\n' ' ')"

# $(call handoff_level,level,folder,liberty files,constraint files)
handoff_level = mkdir -p $(HANDOFF_DIR)/$(1)/constraints && \
	cp $(2)/final.gds $(HANDOFF_DIR)/$(1)/$(1).gds && \
	cp $(2)/final.v $(HANDOFF_DIR)/$(1)/$(1).v && \
	cp $(2)/final.scan_chains.rpt $(HANDOFF_DIR)/$(1)/$(1).scan_chains.rpt && \
	cp $(2)/final.spares.rpt $(HANDOFF_DIR)/$(1)/$(1).spares.rpt && \
	cp $(2)/views/$(1).lef $(3) $(HANDOFF_DIR)/$(1)/ && \
	$(foreach spef,$(HANDOFF_SPEF),cp $(2)/$(lastword $(subst :, ,$(spef))) \
		$(HANDOFF_DIR)/$(1)/$(1).$(firstword $(subst :, ,$(spef))).spef &&) \
	cp $(4) $(HANDOFF_DIR)/$(1)/constraints/

# Each mode's constraints with their budgets resolved, from the routed database.
# $(call resolved_sdc,env,level,folder)
resolved_sdc = $(foreach mode,func shift,$(1) FLOW_MODE_SDC=constraints/$(2).$(mode).sdc \
	FLOW_SDC_OUT=$(HANDOFF_DIR)/$(2)/constraints/$(2).$(mode).resolved.sdc \
	$(call layout,flow/stages/sdc.tcl,$(3)/handoff_sdc_$(mode).log) &&) true
