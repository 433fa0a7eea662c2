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

.PHONY: scan-shift scan-shift-part scan-shift-top scan-shift-part-routed scan-shift-top-routed

scan-shift: scan-shift-part scan-shift-top

scan-shift-part: part-place checks-simulator
	$(SCAN_SHIFT) --netlist $(PART_DIR)/place.v --top $(PART) --chains 4 --clock clk --high rst_n \
		--out $(CHECKS_DIR)/scan_$(PART)

scan-shift-top: top-place part-final checks-simulator
	$(SCAN_SHIFT_TOP) --netlist $(TOP_DIR)/place.v --out $(CHECKS_DIR)/scan_$(TOP)

# On the final netlists, where each chain must still pass through buffers and inverters alone.
scan-shift-part-routed: part-final checks-simulator
	$(SCAN_SHIFT) --netlist $(PART_DIR)/final.v --top $(PART) --chains 4 --clock clk --high rst_n \
		--out $(CHECKS_DIR)/scan_$(PART)_routed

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

# SCAN CHAIN TABLES
# Each level's chains in shift order, traced back from the scan outputs of its routed netlist.
# The top's table names each partition chain as one segment row, so the partition's table must
# come first; a table is written only where every chain and flop checks out.
SCAN_CHAINS = python3 scripts/scan_chains.py --cells $(KIT_CELL_MODELS)
PART_SCAN_CHAINS := $(PART_DIR)/final.scan_chains.rpt
TOP_SCAN_CHAINS := $(TOP_DIR)/final.scan_chains.rpt

.PHONY: scan-chains scan-chains-part scan-chains-top scan-chains-bad

scan-chains: scan-chains-part scan-chains-top

scan-chains-part: part-final
	$(SCAN_CHAINS) --netlist $(PART_DIR)/final.v --top $(PART) --chains 4 --out $(PART_SCAN_CHAINS)

scan-chains-top: top-final scan-chains-part
	$(SCAN_CHAINS) --netlist $(TOP_DIR)/final.v --top $(TOP) --chains 8 \
		--block $(PART)=$(PART_DIR)/final.v:$(PART_SCAN_CHAINS) --out $(TOP_SCAN_CHAINS)

# The routed partition with the scan data pin of a flop in chain 0 moved onto the scan data net
# of the flop before it, which the chain then passes by. The trace must name that flop as on no
# chain and its net as feeding two scan inputs, and write no table.
scan-chains-bad: part-final
	@mkdir -p $(CHECKS_DIR)/scan_chains_bad
	$(SCAN_CHAINS) --netlist $(PART_DIR)/final.v --top $(PART) --chains 4 --insert-bad \
		--out $(CHECKS_DIR)/scan_chains_bad/$(PART).scan_chains.rpt > $(CHECKS_DIR)/scan_chains_bad/check.log 2>&1; \
		status=$$?; cat $(CHECKS_DIR)/scan_chains_bad/check.log; \
		test $$status -ne 0 && grep -q '^bad input: ' $(CHECKS_DIR)/scan_chains_bad/check.log && \
		grep -q '1 flops on no chain' $(CHECKS_DIR)/scan_chains_bad/check.log && \
		grep -q 'feeds 2 scan inputs' $(CHECKS_DIR)/scan_chains_bad/check.log && \
		test ! -f $(CHECKS_DIR)/scan_chains_bad/$(PART).scan_chains.rpt
