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
