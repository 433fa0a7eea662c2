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

# DRC OF THE MERGED TOP AROUND SIGN-OFF'S MARKERS
# Sign-off reads each partition as a black box cut out near its edge, and the cut leaves
# markers of its own in the deck's reports, which it does not count. The kit's deck is run
# again on the real merged GDS around each of them.
KIT_DRC_RUNNER := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
.PHONY: drc-windows drc-windows-bad
drc-windows:
	python3 scripts/drc_windows.py --gds $(BUILD)/$(TOP)/final.gds --top $(TOP) \
		--reports $(BUILD)/signoff/$(TOP)/drc --deck $(KIT_DRC_RUNNER) --threads $(FLOW_THREADS) \
		--out $(CHECKS_DIR)/drc_windows

# The same with an isolated Metal2 square added, which must fail.
drc-windows-bad:
	! python3 scripts/drc_windows.py --gds $(BUILD)/$(TOP)/final.gds --top $(TOP) \
		--reports $(BUILD)/signoff/$(TOP)/drc --deck $(KIT_DRC_RUNNER) --threads $(FLOW_THREADS) \
		--out $(CHECKS_DIR)/drc_windows_bad --insert-bad

# DRC OF THE WHOLE MERGED TOP
# The kit's deck on the top's GDS with the partitions merged in, every table but density,
# since fill is the chip's. Markers inside the kit's SRAM layouts are listed apart.
.PHONY: drc-merged drc-merged-bad
drc-merged:
	python3 scripts/drc_merged.py --gds $(BUILD)/$(TOP)/final.gds --top $(TOP) --deck $(KIT_DRC_RUNNER) \
		$(foreach macro,$(PART_MACROS) $(TOP_MACROS),--kit-macro $(macro)) \
		--threads $(FLOW_THREADS) --out $(CHECKS_DIR)/drc_merged

# The metal table alone, on a copy with a Metal2 bar under the minimum width, which must fail.
drc-merged-bad:
	! python3 scripts/drc_merged.py --gds $(BUILD)/$(TOP)/final.gds --top $(TOP) --deck $(KIT_DRC_RUNNER) \
		$(foreach macro,$(PART_MACROS) $(TOP_MACROS),--kit-macro $(macro)) \
		--threads $(FLOW_THREADS) --out $(CHECKS_DIR)/drc_merged_bad --table metaln --insert-bad

# ANTENNAS OF THE MERGED TOP
# Sign-off reads the partitions as abstracts without antenna values, and the kit's antenna
# deck passes a gate on a diode that only a higher metal joins. A stricter copy of the deck,
# written at run time, is run on the merged GDS.
KIT_ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
.PHONY: antenna-strict antenna-strict-bad
antenna-strict:
	python3 scripts/antenna_strict.py --gds $(BUILD)/$(TOP)/final.gds --top $(TOP) --deck $(KIT_ANTENNA_DECK) \
		--out $(CHECKS_DIR)/antenna_strict

# The same with one gate under a large Metal1 plate added, which must fail.
antenna-strict-bad:
	! python3 scripts/antenna_strict.py --gds $(BUILD)/$(TOP)/final.gds --top $(TOP) --deck $(KIT_ANTENNA_DECK) \
		--out $(CHECKS_DIR)/antenna_strict_bad --insert-bad

# TIMING VIEWS BY CORNER
# Each view is written in a session of its own corner. With several corners loaded, the fast
# view would take the slow clock-to-output and hide hold misses at the level above.
.PHONY: view-corners view-corners-bad
view-corners: part-views top-views
	python3 scripts/view_corners.py --views $(PART)=$(PART_DIR)/views --views $(TOP)=$(TOP_DIR)/views --views $(TOP)_shift=$(TOP_DIR)/views

# The slow views read in place of the fast ones, which must fail.
view-corners-bad: part-views top-views
	! python3 scripts/view_corners.py --views $(PART)=$(PART_DIR)/views --views $(TOP)=$(TOP_DIR)/views --views $(TOP)_shift=$(TOP_DIR)/views --insert-bad

# BAD INPUTS
# Each of the project's own checks run once on an input that it must reject. The merged DRC
# runs its metal table alone, about half an hour.
CHECKS_BAD := scan-shift-bad four-state-bad flat-timing-bad clock-insertion-bad stage-margins-bad power-sources-bad \
	view-corners-bad part-equiv-bad top-equiv-bad drc-windows-bad antenna-strict-bad drc-merged-bad
.PHONY: checks-bad
checks-bad:
	@failed=""; for step in $(CHECKS_BAD); do $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	if [ -n "$$failed" ]; then echo "checks-bad: passed a bad input or could not run:$$failed"; exit 1; fi; \
	echo "checks-bad: every check rejected its bad input"

# TOP'S POWER FEED
# The feed points in the top's sign-off configuration must be the ends of the routed straps.
.PHONY: power-sources power-sources-bad
power-sources: top-route
	python3 scripts/power_sources.py --def $(TOP_DIR)/final.def --config signoff/$(TOP).toml

# A copy whose first VDD point has moved 10 um along its strap, which must fail.
power-sources-bad: top-route
	@mkdir -p $(CHECKS_DIR)/power_sources_bad
	sed -e '/^sources.VDD/s/\["TopMetal2", 1.0,/["TopMetal2", 11.0,/' signoff/$(TOP).toml \
		> $(CHECKS_DIR)/power_sources_bad/$(TOP).toml
	! cmp -s signoff/$(TOP).toml $(CHECKS_DIR)/power_sources_bad/$(TOP).toml
	python3 scripts/power_sources.py --def $(TOP_DIR)/final.def \
		--config $(CHECKS_DIR)/power_sources_bad/$(TOP).toml > $(CHECKS_DIR)/power_sources_bad/check.log 2>&1; \
		status=$$?; cat $(CHECKS_DIR)/power_sources_bad/check.log; \
		test $$status -ne 0 && grep -q 'differs from the strap ends' $(CHECKS_DIR)/power_sources_bad/check.log
