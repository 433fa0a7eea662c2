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
