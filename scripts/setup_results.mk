# SET-UP RESULTS ON THE ROUTED PARTITION
# Inputs default to the live build; each can be pointed at another run of the partition.
CHECKS_DIR ?= $(BUILD)/checks
SETUP_DIR ?= $(PART_DIR)
SETUP_PLACE_DB ?= $(SETUP_DIR)/place.odb
SETUP_CTS_DB ?= $(SETUP_DIR)/cts.odb
SETUP_GROUTE_DB ?= $(SETUP_DIR)/groute.odb
SETUP_FINAL_DB ?= $(SETUP_DIR)/final.odb
SETUP_PLACE_SDC ?= $(SETUP_DIR)/place.sdc
SETUP_CTS_SDC ?= $(SETUP_DIR)/cts.sdc
SETUP_GROUTE_SDC ?= $(SETUP_DIR)/groute.sdc
SETUP_SIGNOFF_SDC ?= $(PART_SDC)
SETUP_SIGNOFF_SPEF ?= $(BUILD)/signoff/$(PART)/parasitics/slow_1p08V_125C.spef
SETUP_RUN ?= $(SETUP_DIR)
SETUP_ENV = $(call stage_env,$(PART),$(SETUP_SIGNOFF_SDC),,)
# Timing alone, so a session needs few threads.
SETUP_THREADS ?= 4

.PHONY: setup-results rc-correlation stage-margins stage-slack-place stage-slack-cts stage-slack-groute \
	stage-slack-signoff

setup-results: rc-correlation stage-margins

rc-correlation stage-slack-place stage-slack-cts stage-slack-groute stage-slack-signoff: FLOW_THREADS = $(SETUP_THREADS)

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

stage-slack-signoff: platform
	$(call stage_slack,signoff,$(SETUP_FINAL_DB),$(SETUP_SIGNOFF_SDC),$(SETUP_SIGNOFF_SPEF))

stage-margins: stage-slack-place stage-slack-cts stage-slack-groute stage-slack-signoff
	python3 scripts/stage_margins.py --run $(SETUP_RUN) --limit $(MARGIN_LIMIT) \
		--endpoints $(MARGIN_ENDPOINTS) $(addprefix --margin ,$(MARGIN_GIVEN)) --signoff $(MARGIN_CHECKS)/signoff.tsv \
		--stage place=$(MARGIN_CHECKS)/place.tsv --stage cts=$(MARGIN_CHECKS)/cts.tsv \
		--stage groute=$(MARGIN_CHECKS)/groute.tsv --out $(MARGIN_CHECKS)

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
		--stage groute=$(MARGIN_CHECKS)/groute.tsv --out $(MARGIN_CHECKS)_bad > $(MARGIN_CHECKS)_bad/check.log 2>&1; \
		status=$$?; cat $(MARGIN_CHECKS)_bad/check.log; \
		test $$status -ne 0 && grep -q '^FAIL place: .* endpoints meet the margin of 0.500 ns' $(MARGIN_CHECKS)_bad/check.log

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
