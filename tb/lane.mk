# MUTANTS OF THE SOLVER LANE'S DRIFT WINDOWS
# Each entry is one window test of fits[K] (K:term:low:high), and each bound of it is moved in
# by one in a copy of the lane, on which the top-level run of case fit must fail. The gap term
# of fits[4] and fits[5] is left out: no lane input lets those four bounds decide an option
# (testbench notes, section Drift window edges).
LANE_DIR := $(BUILD)/lane_mutants
LANE_WINDOWS := 0:rest0_minus:0:512 0:rest1_minus:0:512 0:rest2_minus:0:512 \
	1:rest0_plus:0:512 1:rest1_plus:0:512 1:rest2_plus:0:512 \
	2:rest0_plus:0:256 2:gap_plus:0:256 2:rest1_minus:-256:0 \
	3:rest0_minus:0:256 3:gap_minus:0:256 3:rest1_plus:-256:0 \
	4:rest1_minus:-256:0 4:rest2_plus:0:256 \
	5:rest1_plus:-256:0 5:rest2_minus:0:256
LANE_SOURCES := $(filter-out rtl/solver_lane.sv,$(shell sed -n 's/^ *"\(rtl\/[^"]*\)",*$$/\1/p' designs/rugao_tpg.json))
LANE_MODELS := $(addprefix $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,\
	RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	RM_IHPSG13_1P_256x48_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v) $(UNIT_CELL_MODELS)

# $(call lane_simulate,folder,lane source); leaves simulation.log and the exit status
lane_simulate = mkdir -p $(1) && \
	printf '%s\n' $(abspath $(LANE_SOURCES)) $(abspath $(2)) $(LANE_MODELS) $(abspath tb/rugao_tpg_tb.sv) \
		> $(1)/files.f && \
	timeout $(UNIT_TIMEOUT) $(subst {top},rugao_tpg_tb,$(subst {files},$(abspath $(1))/files.f,$(SIMULATE))) \
		+test=fit +cases=$(abspath tests/cases) > $(1)/simulation.log 2>&1; status=$$?

.PHONY: lane-bench-mutant

lane-bench-mutant: unit-simulator
	@$(call lane_simulate,$(LANE_DIR)/unchanged,rtl/solver_lane.sv); \
	if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $(LANE_DIR)/unchanged/simulation.log; then \
		tail -n 20 $(LANE_DIR)/unchanged/simulation.log; echo "lane-bench-mutant: the unchanged lane fails"; false; fi
	@missed=""; for window in $(LANE_WINDOWS); do \
		set -- $$(echo $$window | tr ':' ' '); \
		for side in low high; do \
			if [ $$side = low ]; then bounds="$$(($$3 + 1)), $$4"; else bounds="$$3, $$(($$4 - 1))"; fi; \
			name=fits$$1_$$2_$$side; mkdir -p $(LANE_DIR)/$$name; \
			sed "/assign fits\[$$1\]/,/;/s/in_range($$2, $$3, $$4)/in_range($$2, $$bounds)/" \
				rtl/solver_lane.sv > $(LANE_DIR)/$$name/solver_lane.sv; \
			if cmp -s rtl/solver_lane.sv $(LANE_DIR)/$$name/solver_lane.sv; then \
				echo "$$name changes nothing"; missed="$$missed $$name"; continue; fi; \
			$(call lane_simulate,$(LANE_DIR)/$$name,$(LANE_DIR)/$$name/solver_lane.sv); \
			if [ $$status -ne 0 ] && grep -q '^BENCH FAIL' $(LANE_DIR)/$$name/simulation.log; then \
				echo "$$name caught"; else echo "$$name not caught"; missed="$$missed $$name"; fi; \
		done; \
	done; \
	if [ -n "$$missed" ]; then echo "lane-bench-mutant: FAIL:$$missed"; false; fi
