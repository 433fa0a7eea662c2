# SCAN SHIFT
# Shift mode: scan_en and scan_mode high, resets held inactive, every clock at 40 ns. The top's
# chains pass through the partitions, which are traced and simulated from their routed netlist.
SCAN_TAIL_EXCLUDE := *sync*stage1*
SCAN_BALANCE := 0.10
SCAN_SHIFT = python3 scripts/scan_shift.py --high scan_en --high scan_mode --period-ns 40 \
	--tail-exclude '$(SCAN_TAIL_EXCLUDE)' --balance $(SCAN_BALANCE) \
	--cells $(KIT_CELL_MODELS) --simulator '$(SIMULATE)'
SCAN_SHIFT_TOP = $(SCAN_SHIFT) --top $(TOP) --chains 8 --block $(PART)=$(PART_DIR)/final.v \
	--clock clk --clock hclk --high rst_n --high hresetn

.PHONY: scan-shift scan-shift-part scan-shift-top scan-shift-top-routed

scan-shift: scan-shift-part scan-shift-top

scan-shift-part: part-place checks-simulator
	$(SCAN_SHIFT) --netlist $(PART_DIR)/place.v --top $(PART) --chains 4 --clock clk --high rst_n \
		--out $(CHECKS_DIR)/scan_$(PART)

scan-shift-top: top-place part-final checks-simulator
	$(SCAN_SHIFT_TOP) --netlist $(TOP_DIR)/place.v --out $(CHECKS_DIR)/scan_$(TOP)

scan-shift-top-routed: top-final part-final checks-simulator
	$(SCAN_SHIFT_TOP) --netlist $(TOP_DIR)/final.v --out $(CHECKS_DIR)/scan_$(TOP)_routed

# One scan flop of the placed partition held in reset. The simulation must run and find the
# wrong bits; a run that stops before that does not count.
.PHONY: scan-shift-bad
scan-shift-bad: part-place checks-simulator
	@mkdir -p $(CHECKS_DIR)/scan_$(PART)_bad
	$(SCAN_SHIFT) --netlist $(PART_DIR)/place.v --top $(PART) --chains 4 --clock clk --high rst_n \
		--out $(CHECKS_DIR)/scan_$(PART)_bad --insert-bad > $(CHECKS_DIR)/scan_$(PART)_bad/check.log 2>&1; \
		status=$$?; cat $(CHECKS_DIR)/scan_$(PART)_bad/check.log; \
		test $$status -ne 0 && grep -q 'bits wrong, first at cycle' $(CHECKS_DIR)/scan_$(PART)_bad/check.log
