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
