# SET-UP RESULTS ON THE ROUTED PARTITION
# Inputs default to the live build; each can be pointed at another run of the partition.
CHECKS_DIR ?= $(BUILD)/checks
SETUP_DIR ?= $(PART_DIR)
SETUP_PLACE_DB ?= $(SETUP_DIR)/place.odb
SETUP_CTS_DB ?= $(SETUP_DIR)/cts.odb
SETUP_GROUTE_DB ?= $(SETUP_DIR)/groute.odb
SETUP_ROUTE_DB ?= $(SETUP_DIR)/route.odb
SETUP_FINAL_DB ?= $(SETUP_DIR)/final.odb
SETUP_PLACE_SDC ?= $(SETUP_DIR)/place.sdc
SETUP_CTS_SDC ?= $(SETUP_DIR)/cts.sdc
SETUP_GROUTE_SDC ?= $(SETUP_DIR)/groute.sdc
SETUP_ROUTE_SDC ?= $(SETUP_DIR)/route.sdc
SETUP_ROUTE_SPEF ?= $(SETUP_DIR)/route.rc_max.spef
SETUP_SIGNOFF_SDC ?= $(PART_SDC)
SETUP_SIGNOFF_SPEF ?= $(BUILD)/signoff/$(PART)/parasitics/slow_1p08V_125C.spef
SETUP_RUN ?= $(SETUP_DIR)
SETUP_ENV = $(call stage_env,$(PART),$(SETUP_SIGNOFF_SDC),,)
# Timing alone, so a session needs few threads.
SETUP_THREADS ?= 4

.PHONY: setup-results rc-correlation stage-margins stage-slack-place stage-slack-cts stage-slack-groute \
	stage-slack-route stage-slack-signoff

setup-results: rc-correlation stage-margins

rc-correlation stage-slack-place stage-slack-cts stage-slack-groute stage-slack-route stage-slack-signoff: \
	FLOW_THREADS = $(SETUP_THREADS)

# WIRE VALUES AGAINST EXTRACTION
RC_CHECKS ?= $(CHECKS_DIR)/rc_correlation
RC_MIN_LENGTH ?= 50
RC_TOLERANCE ?= 0.10
RC_SHARE ?= 0.90
RC_ENDPOINTS ?= 200
RC_SLACK_TOLERANCE ?= 0.25
RC_CAPACITANCE ?= wire

rc-correlation: platform
	@mkdir -p $(RC_CHECKS)
	$(SETUP_ENV) RC_DB=$(SETUP_FINAL_DB) RC_SPEF=$(SETUP_SIGNOFF_SPEF) RC_OUT=$(RC_CHECKS) \
		RC_MIN_LENGTH=$(RC_MIN_LENGTH) RC_TOLERANCE=$(RC_TOLERANCE) RC_SHARE=$(RC_SHARE) \
		RC_ENDPOINTS=$(RC_ENDPOINTS) RC_SLACK_TOLERANCE=$(RC_SLACK_TOLERANCE) RC_CAPACITANCE=$(RC_CAPACITANCE) \
		$(call layout,scripts/rc_correlation.tcl,$(RC_CHECKS)/rc_correlation.log)
	@cat $(RC_CHECKS)/summary.rpt

# STAGE MARGINS
# Each stage is timed as the flow saw it, and sign-off on the routed design with sign-off's own
# extraction and constraints. The limit is a share of the clock period that sign-off reads.
MARGIN_CHECKS ?= $(CHECKS_DIR)/stage_margins
MARGIN_LIMIT ?= 0.08
MARGIN_ENDPOINTS ?= 200
# Margins to check as given, NAME=NS each (place=0.61), in place of those derived from the run.
MARGIN_GIVEN ?= $(SETUP_MARGINS)

# $(call stage_slack,stage,database,constraints,parasitics)
stage_slack = @mkdir -p $(MARGIN_CHECKS) && rm -f $(MARGIN_CHECKS)/$(1).tsv && \
	$(SETUP_ENV) MARGIN_STAGE=$(1) MARGIN_DB=$(2) MARGIN_SDC=$(3) MARGIN_PARASITICS=$(4) \
	MARGIN_TABLE=$(MARGIN_CHECKS)/$(1).tsv \
	$(call layout,scripts/stage_margins.tcl,$(MARGIN_CHECKS)/$(1).log)

stage-slack-place: platform
	$(call stage_slack,place,$(SETUP_PLACE_DB),$(SETUP_PLACE_SDC),placement)

stage-slack-cts: platform
	$(call stage_slack,cts,$(SETUP_CTS_DB),$(SETUP_CTS_SDC),placement)

stage-slack-groute: platform
	$(call stage_slack,groute,$(SETUP_GROUTE_DB),$(SETUP_GROUTE_SDC),global_routing)

stage-slack-route: platform
	$(call stage_slack,route,$(SETUP_ROUTE_DB),$(SETUP_ROUTE_SDC),$(SETUP_ROUTE_SPEF))

stage-slack-signoff: platform
	$(call stage_slack,signoff,$(SETUP_FINAL_DB),$(SETUP_SIGNOFF_SDC),$(SETUP_SIGNOFF_SPEF))

stage-margins: stage-slack-place stage-slack-cts stage-slack-groute stage-slack-route stage-slack-signoff
	python3 scripts/stage_margins.py --run $(SETUP_RUN) --limit $(MARGIN_LIMIT) \
		--endpoints $(MARGIN_ENDPOINTS) $(addprefix --margin ,$(MARGIN_GIVEN)) --signoff $(MARGIN_CHECKS)/signoff.tsv \
		--stage place=$(MARGIN_CHECKS)/place.tsv --stage cts=$(MARGIN_CHECKS)/cts.tsv \
		--stage groute=$(MARGIN_CHECKS)/groute.tsv --stage route=$(MARGIN_CHECKS)/route.tsv --out $(MARGIN_CHECKS)

# The sign-off table with every slack 1 ns lower, as if routing had lost that much everywhere,
# against the margins in use: endpoints that meet them at a stage then fail at sign-off, which
# the check must find.
.PHONY: stage-margins-bad
stage-margins-bad: stage-margins
	@mkdir -p $(MARGIN_CHECKS)_bad
	awk -F '\t' -v OFS='\t' '/^#/ { print; next } { $$3 = sprintf("%.6f", $$3 - 1.0); print }' \
		$(MARGIN_CHECKS)/signoff.tsv > $(MARGIN_CHECKS)_bad/signoff.tsv
	python3 scripts/stage_margins.py --run $(SETUP_RUN) --limit $(MARGIN_LIMIT) \
		--endpoints $(MARGIN_ENDPOINTS) $(addprefix --margin ,$(MARGIN_GIVEN)) --signoff $(MARGIN_CHECKS)_bad/signoff.tsv \
		--stage place=$(MARGIN_CHECKS)/place.tsv --stage cts=$(MARGIN_CHECKS)/cts.tsv \
		--stage groute=$(MARGIN_CHECKS)/groute.tsv --stage route=$(MARGIN_CHECKS)/route.tsv \
		--out $(MARGIN_CHECKS)_bad > $(MARGIN_CHECKS)_bad/check.log 2>&1; \
		status=$$?; cat $(MARGIN_CHECKS)_bad/check.log; \
		test $$status -ne 0 && grep -q '^FAIL place: .* endpoints meet the margin of 0.500 ns' $(MARGIN_CHECKS)_bad/check.log

# ROUTED SLACK AGAINST SIGN-OFF
# Each level's routed database in the mission mode's constraints, timed once on the flow's own
# extraction at each RC corner and once on sign-off's, for setup and hold at both corners. The
# sessions run side by side on one thread each.
ROUTED_CHECKS ?= $(CHECKS_DIR)/routed_slack
ROUTED_TOLERANCE ?= 0.010
ROUTED_LEVELS := $(PART) $(TOP)
ROUTED_CASES := slow/max slow/min fast/max fast/min
ROUTED_FLOW_SPEF ?= $(BUILD)/LEVEL/final.RC.spef
routed_blocks = $(if $(filter $(TOP),$(1)),$(PART))
routed_rc = $(if $(filter slow,$(1)),rc_max,rc_min)
routed_signoff_spef = $(BUILD)/signoff/$(1)/parasitics/$(if $(filter slow,$(2)),slow_1p08V_125C,fast_1p32V_m40C).spef

# $(call routed_table,level,corner,delay,side,parasitics)
routed_table = $(call stage_env,$(1),constraints/$(1).func.sdc,,$(call routed_blocks,$(1))) \
	MARGIN_STAGE=$(4) MARGIN_DB=$(BUILD)/$(1)/final.odb MARGIN_SDC=constraints/$(1).func.sdc \
	MARGIN_PARASITICS=$(5) MARGIN_CORNER=$(2) MARGIN_DELAY=$(3) \
	MARGIN_TABLE=$(ROUTED_CHECKS)/$(1)/$(4)_$(2)_$(3).tsv \
	$(call layout,scripts/stage_margins.tcl,$(ROUTED_CHECKS)/$(1)/$(4)_$(2)_$(3).log)

routed_pairs = $(foreach level,$(ROUTED_LEVELS),$(foreach case,$(ROUTED_CASES),--pair \
	$(level)_$(subst /,_,$(case))=$(ROUTED_CHECKS)/$(level)/flow_$(subst /,_,$(case)).tsv,$(ROUTED_CHECKS)/$(level)/signoff_$(subst /,_,$(case)).tsv))

.PHONY: routed-slack routed-slack-bad
routed-slack: FLOW_THREADS = 1
routed-slack: platform
	@rm -rf $(ROUTED_CHECKS) && $(foreach level,$(ROUTED_LEVELS),mkdir -p $(ROUTED_CHECKS)/$(level) &&) true
	@$(foreach level,$(ROUTED_LEVELS),$(foreach case,$(ROUTED_CASES),\
		( $(call routed_table,$(level),$(word 1,$(subst /, ,$(case))),$(word 2,$(subst /, ,$(case))),flow,$(subst LEVEL,$(level),$(subst RC,$(call routed_rc,$(word 1,$(subst /, ,$(case)))),$(ROUTED_FLOW_SPEF)))) ) & \
		( $(call routed_table,$(level),$(word 1,$(subst /, ,$(case))),$(word 2,$(subst /, ,$(case))),signoff,$(call routed_signoff_spef,$(level),$(word 1,$(subst /, ,$(case))))) ) & )) wait
	python3 scripts/routed_slack.py $(routed_pairs) --endpoints $(RC_ENDPOINTS) --tolerance $(ROUTED_TOLERANCE) \
		--out $(ROUTED_CHECKS)

# The flow's nominal extraction read at every corner, as the flow did before it wrote one file
# a corner: the slow corner then reads too much slack, which the check must find.
routed-slack-bad:
	$(MAKE) --no-print-directory routed-slack ROUTED_CHECKS=$(CHECKS_DIR)/routed_slack_bad \
		ROUTED_FLOW_SPEF='$(BUILD)/LEVEL/final.spef' > $(CHECKS_DIR)/routed_slack_bad.log 2>&1; \
		status=$$?; cat $(CHECKS_DIR)/routed_slack_bad.log; \
		test $$status -ne 0 && grep -q '^FAIL $(TOP)_slow_max: worst slack' $(CHECKS_DIR)/routed_slack_bad.log

# SURROUNDINGS OF THE NETS
# What lies around each net over the length (metal above and below, supply, neighbours on its
# track, vias, layers, SRAMs), and how extraction over the per-layer values spreads with each.
RC_SURROUNDINGS ?= $(CHECKS_DIR)/rc_surroundings
RC_WEAK_COUPLING ?= 0.10
RC_GRID ?= 2.0

.PHONY: rc-surroundings
rc-surroundings: FLOW_THREADS = $(SETUP_THREADS)
rc-surroundings: platform
	@mkdir -p $(RC_SURROUNDINGS)
	$(SETUP_ENV) RC_DB=$(SETUP_FINAL_DB) RC_SPEF=$(SETUP_SIGNOFF_SPEF) RC_OUT=$(RC_SURROUNDINGS) \
		RC_MIN_LENGTH=$(RC_MIN_LENGTH) RC_TOLERANCE=$(RC_TOLERANCE) RC_WEAK_COUPLING=$(RC_WEAK_COUPLING) \
		RC_GRID=$(RC_GRID) $(call layout,scripts/rc_surroundings.tcl,$(RC_SURROUNDINGS)/rc_surroundings.log)
	@cat $(RC_SURROUNDINGS)/surroundings.rpt
