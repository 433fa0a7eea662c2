# CHECKS OF THE PROJECT
# The simulator command SIMULATE comes from tools/tools.mk, with {files} for the file list
# and {top} for the harness module.

PDK_ROOT ?= /opt/pdk
CHECKS_DIR := $(BUILD)/checks
KIT_CELL_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)
SRAM_2P_MODELS := $(KIT_VERILOG_RM_IHPSG13_2P_512x32_c2_bm_bist) \
	$(dir $(KIT_VERILOG_RM_IHPSG13_2P_512x32_c2_bm_bist))RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SRAM_1P_MODELS := $(KIT_VERILOG_RM_IHPSG13_1P_256x48_c2_bm_bist) \
	$(dir $(KIT_VERILOG_RM_IHPSG13_1P_256x48_c2_bm_bist))RM_IHPSG13_1P_core_behavioral_bm_bist.v
CHECK_STIM := tests/cases/workload/stim.hex

.PHONY: four-state four-state-top four-state-part checks-simulator

checks-simulator:
	@test -n '$(SIMULATE)' || { echo "checks: no simulator command (SIMULATE in tools/tools.mk)"; false; }

# FOUR-STATE START
four-state: four-state-top four-state-part

four-state-top: checks-simulator
	python3 scripts/four_state.py --design designs/$(TOP).json --harness scripts/four_state_top_tb.sv \
		--top four_state_top_tb --define FUNCTIONAL --models $(SRAM_2P_MODELS) $(SRAM_1P_MODELS) $(KIT_CELL_MODELS) \
		--stim $(CHECK_STIM) --outputs seg_valid seg_first scan_out ahb_hreadyout ahb_hresp \
		--ignore '*.notifier' --ignore '*.u_macro.*' \
		--simulator '$(SIMULATE)' --out $(CHECKS_DIR)/four_state_$(TOP)

four-state-part: part-synth checks-simulator
	python3 scripts/four_state.py --netlist $(PART_DIR)/synth/netlist.v --harness scripts/four_state_partition_tb.sv \
		--top four_state_partition_tb --define FUNCTIONAL --models $(SRAM_2P_MODELS) $(KIT_CELL_MODELS) \
		--stim $(CHECK_STIM) --outputs cand_valid stat_hit_accepted stat_hit_filtered stat_guard_accepted \
		stat_triplet_overflow stat_cand_suppressed stat_cand_emitted scan_out \
		--simulator '$(SIMULATE)' --out $(CHECKS_DIR)/four_state_$(PART)

# The partition's netlist with every flop's reset tied off. The simulation must run and find an
# unknown output.
.PHONY: four-state-bad
four-state-bad: part-synth checks-simulator
	@mkdir -p $(CHECKS_DIR)/four_state_$(PART)_bad
	python3 scripts/four_state.py --netlist $(PART_DIR)/synth/netlist.v --harness scripts/four_state_partition_tb.sv \
		--top four_state_partition_tb --define FUNCTIONAL --models $(SRAM_2P_MODELS) $(KIT_CELL_MODELS) \
		--stim $(CHECK_STIM) --outputs cand_valid stat_hit_accepted stat_hit_filtered stat_guard_accepted \
		stat_triplet_overflow stat_cand_suppressed stat_cand_emitted scan_out \
		--simulator '$(SIMULATE)' --out $(CHECKS_DIR)/four_state_$(PART)_bad --insert-bad \
		> $(CHECKS_DIR)/four_state_$(PART)_bad/check.log 2>&1; \
		status=$$?; cat $(CHECKS_DIR)/four_state_$(PART)_bad/check.log; \
		test $$status -ne 0 && grep -q '^[a-z_]*: .*: FAIL$$' $(CHECKS_DIR)/four_state_$(PART)_bad/check.log

# TIMING VIEWS BY CORNER
# Each view is written in a session of its own corner. With several corners loaded, the fast
# view would take the slow clock-to-output and hide hold misses at the level above.
.PHONY: view-corners view-corners-bad
view-corners: part-views top-views
	python3 scripts/view_corners.py --views $(PART)=$(PART_DIR)/views --views $(TOP)=$(TOP_DIR)/views --views $(TOP)_shift=$(TOP_DIR)/views

# The slow views read in place of the fast ones, which must fail.
view-corners-bad: part-views top-views
	! python3 scripts/view_corners.py --views $(PART)=$(PART_DIR)/views --views $(TOP)=$(TOP_DIR)/views --views $(TOP)_shift=$(TOP_DIR)/views --insert-bad

# SPARE CELLS
# The partition's clock-tree database with one spare gate resized and freed of its dont_touch,
# one removed and one spare flop on the clock port; the stage check must name all four faults.
.PHONY: spares-bad
spares-bad: part-cts
	@mkdir -p $(CHECKS_DIR)
	$(PART_ENV) $(call layout,scripts/spares_bad.tcl,$(CHECKS_DIR)/spares_bad.log)
	grep -q 'is gone$$' $(CHECKS_DIR)/spares_bad.log
	grep -q 'changed from sg13g2_nand2_1 to sg13g2_nand2_2$$' $(CHECKS_DIR)/spares_bad.log
	grep -q 'is on no leaf of the clock tree$$' $(CHECKS_DIR)/spares_bad.log
	grep -q 'lost its dont_touch$$' $(CHECKS_DIR)/spares_bad.log
	grep -q '^spares-bad: rejected, spares: 4 faults$$' $(CHECKS_DIR)/spares_bad.log

# SCAN PATHS
# The partition's placed database with an AND gate, whose other input is a functional net, in
# front of one scan data pin; the stage check must name it.
.PHONY: scan-paths-bad
scan-paths-bad: part-place
	@mkdir -p $(CHECKS_DIR)
	$(PART_ENV) $(call layout,scripts/scan_paths_bad.tcl,$(CHECKS_DIR)/scan_paths_bad.log)
	grep -q 'is fed through scan_paths_bad_and (sg13g2_and2_1)$$' $(CHECKS_DIR)/scan_paths_bad.log
	grep -q '^scan-paths-bad: rejected, scan paths: 1 scan inputs are fed through logic at place$$' \
		$(CHECKS_DIR)/scan_paths_bad.log

# BAD INPUTS
# Each of the project's own checks run once on an input that it must reject.
CHECKS_BAD := scan-shift-bad scan-chains-bad four-state-bad flat-timing-bad clock-insertion-bad stage-margins-bad power-sources-bad \
	view-corners-bad part-equiv-bad top-equiv-bad routed-slack-bad spares-bad scan-paths-bad
.PHONY: checks-bad
checks-bad:
	@failed=""; for step in $(CHECKS_BAD); do $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	if [ -n "$$failed" ]; then echo "checks-bad: passed a bad input or could not run:$$failed"; exit 1; fi; \
	echo "checks-bad: every check rejected its bad input"

# TOP'S POWER FEED
# The feed points in the top's sign-off configuration must be the ends of the routed straps.
.PHONY: power-sources power-sources-bad
power-sources: top-final
	python3 scripts/power_sources.py --def $(TOP_DIR)/final.def --config signoff/$(TOP).toml

# A copy whose first VDD point has moved 10 um along its strap, which must fail.
power-sources-bad: top-final
	@mkdir -p $(CHECKS_DIR)/power_sources_bad
	sed -e '/^sources.VDD/s/\["TopMetal2", 1.0,/["TopMetal2", 11.0,/' signoff/$(TOP).toml \
		> $(CHECKS_DIR)/power_sources_bad/$(TOP).toml
	! cmp -s signoff/$(TOP).toml $(CHECKS_DIR)/power_sources_bad/$(TOP).toml
	python3 scripts/power_sources.py --def $(TOP_DIR)/final.def \
		--config $(CHECKS_DIR)/power_sources_bad/$(TOP).toml > $(CHECKS_DIR)/power_sources_bad/check.log 2>&1; \
		status=$$?; cat $(CHECKS_DIR)/power_sources_bad/check.log; \
		test $$status -ne 0 && grep -q 'differs from the strap ends' $(CHECKS_DIR)/power_sources_bad/check.log
