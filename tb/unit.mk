# UNIT TESTBENCHES
# The simulator command SIMULATE comes from tools/tools.mk, with {files} for the file list and
# {top} for the testbench module. A run passes only with exit status 0 and BENCH PASS in its log.

UNIT_DIR := $(BUILD)/unit
UNIT_TIMEOUT := 900
UNIT_CELL_MODELS ?= $(addprefix $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)
UNIT_SUPPORT := rtl/synchronizer.sv rtl/clock_gate.sv
UNIT_BENCH := tb/register_file_tb.sv

# $(call unit_simulate,folder,register file source); leaves simulation.log and the exit status
unit_simulate = mkdir -p $(1) && \
	printf '%s\n' $(abspath $(UNIT_CELL_MODELS) $(UNIT_SUPPORT) $(2) $(UNIT_BENCH)) > $(1)/files.f && \
	start=$$(date +%s); \
	timeout $(UNIT_TIMEOUT) $(subst {top},register_file_tb,$(subst {files},$(abspath $(1))/files.f,$(SIMULATE))) \
		> $(1)/simulation.log 2>&1; \
	status=$$?; echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s"

.PHONY: unit-bench unit-bench-mutant unit-simulator

unit-simulator:
	@test -n '$(SIMULATE)' || { echo "unit-bench: no simulator command (SIMULATE in tools/tools.mk)"; false; }

unit-bench: unit-simulator
	@$(call unit_simulate,$(UNIT_DIR)/register_file,rtl/register_file.sv); \
	grep -E '^(SCAN|RUN|BENCH)' $(UNIT_DIR)/register_file/simulation.log; \
	if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $(UNIT_DIR)/register_file/simulation.log; then \
		tail -n 20 $(UNIT_DIR)/register_file/simulation.log; echo "unit-bench: FAIL"; false; fi

# MUTANTS OF THE REGISTER FILE
# Each must make the bench fail. A sed script that changes nothing fails the target.
UNIT_MUTANTS := clear_keeps_event status_bypass clear_on_read
UNIT_MUTATION_clear_keeps_event := /else if (counter_clear)/{n;s/<= .0;/<= value - value + increment[counter];/}
UNIT_MUTATION_status_bypass := s/(partition_\(accepted\|filtered\|guard\|overflow\|suppressed\|emitted\)\[part\])/(ev_\1[part])/;s/ev_filtered\[/ev_filtered_part[/
UNIT_MUTATION_clear_on_read := s/assign counter_clear = write_strobe/assign counter_clear = execute/

define unit_mutant
	@mkdir -p $(UNIT_DIR)/mutant/$(1)
	@sed -e '$(UNIT_MUTATION_$(1))' rtl/register_file.sv > $(UNIT_DIR)/mutant/$(1)/register_file.sv
	@! cmp -s rtl/register_file.sv $(UNIT_DIR)/mutant/$(1)/register_file.sv \
		|| { echo "unit-bench-mutant: $(1) changes nothing"; false; }
	@$(call unit_simulate,$(UNIT_DIR)/mutant/$(1),$(UNIT_DIR)/mutant/$(1)/register_file.sv); \
	grep -m 3 '^BENCH FAIL' $(UNIT_DIR)/mutant/$(1)/simulation.log; \
	if [ $$status -eq 0 ] || ! grep -q '^BENCH FAIL' $(UNIT_DIR)/mutant/$(1)/simulation.log; then \
		echo "unit-bench-mutant: $(1) not caught"; false; fi

endef

unit-bench-mutant: unit-simulator
	$(foreach mutant,$(UNIT_MUTANTS),$(call unit_mutant,$(mutant)))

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
