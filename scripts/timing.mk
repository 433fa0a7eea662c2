# FLAT TIMING AND CLOCK INSERTION
# Each level's final netlist and parasitics, the partitions linked by instance. One corner a
# session, the sessions side by side on one thread each.

TIMING_TOP_NETLIST ?= $(BUILD)/$(TOP)/final.v
# Sign-off's own extraction of each level, one file a corner: CORNER stands for its name.
TIMING_TOP_SPEF ?= $(BUILD)/signoff/$(TOP)/parasitics/CORNER.spef
TIMING_PART_NETLIST ?= $(BUILD)/$(PART)/final.v
TIMING_PART_SPEF ?= $(BUILD)/signoff/$(PART)/parasitics/CORNER.spef
TIMING_SDC_DIR ?= constraints
TIMING_SIGNOFF_REPORT ?= $(BUILD)/signoff/$(TOP)/report.json
TIMING_THREADS ?= 1
TIMING_INPUTS = $(TIMING_TOP_NETLIST) $(TIMING_PART_NETLIST)
TIMING_CORNER_NAMES = slow=slow_1p08V_125C typ=typ_1p20V_25C fast=fast_1p32V_m40C

FLAT_TIMING_DIR ?= $(BUILD)/checks/flat_timing
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast

CLOCK_INSERTION_DIR ?= $(BUILD)/checks/clock_insertion
CLOCK_CORNERS ?= slow typ fast
CLOCK_MODE ?= func
CLOCK_MAX_INSERTION ?= 5.1
CLOCK_MAX_SKEW ?= 0.7
CLOCK_MAX_SRAM_OFFSET ?= 0.3

# $(call timing_env,corner,sdc,report); a missing parasitics file stops the session, which then
# leaves no report.
timing_env = full=$$(for pair in $(TIMING_CORNER_NAMES); do [ "$$(echo $$pair | cut -d= -f1)" = "$(1)" ] && echo $$pair | cut -d= -f2; done); \
	PLATFORM_DIR=$(PLATFORM_DIR) TIMING_TOP=$(TOP) TIMING_PART=$(PART) \
	TIMING_TOP_NETLIST=$(TIMING_TOP_NETLIST) TIMING_TOP_SPEF=$$(echo '$(TIMING_TOP_SPEF)' | sed "s/CORNER/$$full/") \
	TIMING_PART_NETLIST=$(TIMING_PART_NETLIST) TIMING_PART_SPEF=$$(echo '$(TIMING_PART_SPEF)' | sed "s/CORNER/$$full/") \
	TIMING_CORNER=$(1) TIMING_SDC=$(2) TIMING_REPORT=$(3)

# A session that stops early leaves no report, which fails the whole check.
# $(call timing_summary,folder,runs,title)
define timing_summary
	@cd $(1) && for run in $(2); do \
		cat $$run.rpt 2>/dev/null || echo "$$run: no report, see $(1)/$$run.log"; echo; \
	done > report.txt
	@cd $(1) && if grep -q -e ': FAIL' -e ': no report' report.txt; then verdict=FAIL; else verdict=PASS; fi; \
		echo "$(3): $$verdict" >> report.txt
	@cat $(1)/report.txt && tail -n 1 $(1)/report.txt | grep -q 'PASS$$'
endef

.PHONY: flat-timing clock-insertion clock-levels

# Depth of the top's clock tree by kind of cell, after the tree and on the final layout.
clock-levels: platform $(TIMING_TOP_NETLIST)
	@mkdir -p $(BUILD)/checks && rm -f $(BUILD)/checks/clock_levels.rpt
	@for stage in cts final; do \
		CLOCK_LEVELS_ODB=$(BUILD)/$(TOP)/$$stage.odb $(call layout,scripts/clock_levels.tcl,$(BUILD)/checks/clock_levels_$$stage.log) && \
		grep -A4 '^clock levels' $(BUILD)/checks/clock_levels_$$stage.log >> $(BUILD)/checks/clock_levels.rpt; \
	done
	@cat $(BUILD)/checks/clock_levels.rpt

flat-timing: FLOW_THREADS = $(TIMING_THREADS)
flat-timing: platform $(TIMING_INPUTS)
	@rm -rf $(FLAT_TIMING_DIR) && mkdir -p $(FLAT_TIMING_DIR)
	@for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
		$(call timing_env,$$corner,$(TIMING_SDC_DIR)/$(TOP).$$mode.sdc,$(FLAT_TIMING_DIR)/$${mode}_$$corner.rpt) \
		TIMING_MODE=$$mode TIMING_SIGNOFF_REPORT=$(TIMING_SIGNOFF_REPORT) \
		$(call layout,scripts/flat_timing.tcl,$(FLAT_TIMING_DIR)/$${mode}_$$corner.log) & \
	done; done; wait
	$(call timing_summary,$(FLAT_TIMING_DIR),$(foreach m,$(FLAT_MODES),$(addprefix $(m)_,$(FLAT_CORNERS))),flat timing)

clock-insertion: FLOW_THREADS = $(TIMING_THREADS)
clock-insertion: platform $(TIMING_INPUTS)
	@rm -rf $(CLOCK_INSERTION_DIR) && mkdir -p $(CLOCK_INSERTION_DIR)
	@for corner in $(CLOCK_CORNERS); do \
		$(call timing_env,$$corner,$(TIMING_SDC_DIR)/$(TOP).$(CLOCK_MODE).sdc,$(CLOCK_INSERTION_DIR)/$$corner.rpt) \
		CLOCK_MAX_INSERTION=$(CLOCK_MAX_INSERTION) CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) \
		CLOCK_MAX_SRAM_OFFSET=$(CLOCK_MAX_SRAM_OFFSET) \
		$(call layout,scripts/clock_insertion.tcl,$(CLOCK_INSERTION_DIR)/$$corner.log) & \
	done; wait
	$(call timing_summary,$(CLOCK_INSERTION_DIR),$(CLOCK_CORNERS),clock insertion)

# BAD INPUTS
# Flat timing with 4 ns more setup uncertainty on clk, which register paths through the
# hierarchy must miss; clock insertion against a skew limit below the measured skew. Each
# session must run to its report and fail there.
FLAT_TIMING_BAD_DIR ?= $(BUILD)/checks/flat_timing_bad
CLOCK_INSERTION_BAD_DIR ?= $(BUILD)/checks/clock_insertion_bad

.PHONY: flat-timing-bad clock-insertion-bad

flat-timing-bad: FLOW_THREADS = $(TIMING_THREADS)
flat-timing-bad: platform $(TIMING_INPUTS)
	@rm -rf $(FLAT_TIMING_BAD_DIR) && mkdir -p $(FLAT_TIMING_BAD_DIR)
	@printf 'source %s\nset_clock_uncertainty -setup 4.25 [get_clocks clk]\n' \
		$(abspath $(TIMING_SDC_DIR)/$(TOP).func.sdc) > $(FLAT_TIMING_BAD_DIR)/bad.sdc
	-$(call timing_env,slow,$(FLAT_TIMING_BAD_DIR)/bad.sdc,$(FLAT_TIMING_BAD_DIR)/func_slow.rpt) \
		TIMING_MODE=func TIMING_SIGNOFF_REPORT=$(TIMING_SIGNOFF_REPORT) \
		$(call layout,scripts/flat_timing.tcl,$(FLAT_TIMING_BAD_DIR)/func_slow.log)
	cat $(FLAT_TIMING_BAD_DIR)/func_slow.rpt && grep -q 'flat timing func slow: FAIL' $(FLAT_TIMING_BAD_DIR)/func_slow.rpt

clock-insertion-bad: FLOW_THREADS = $(TIMING_THREADS)
clock-insertion-bad: platform $(TIMING_INPUTS)
	@rm -rf $(CLOCK_INSERTION_BAD_DIR) && mkdir -p $(CLOCK_INSERTION_BAD_DIR)
	-$(call timing_env,slow,$(TIMING_SDC_DIR)/$(TOP).$(CLOCK_MODE).sdc,$(CLOCK_INSERTION_BAD_DIR)/slow.rpt) \
		CLOCK_MAX_INSERTION=$(CLOCK_MAX_INSERTION) CLOCK_MAX_SKEW=0.2 \
		CLOCK_MAX_SRAM_OFFSET=$(CLOCK_MAX_SRAM_OFFSET) \
		$(call layout,scripts/clock_insertion.tcl,$(CLOCK_INSERTION_BAD_DIR)/slow.log)
	cat $(CLOCK_INSERTION_BAD_DIR)/slow.rpt && grep -q 'clock insertion slow: FAIL (skew' $(CLOCK_INSERTION_BAD_DIR)/slow.rpt
