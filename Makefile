BUILD ?= build
SIGNOFF ?= signoff

.PHONY: all ci lint sim cases cases-check signoff-ci signoff-early signoff help

help:
	@echo "make ci           the landing checks (README, Tests)"
	@echo "make sim          every testbench run in the simulator, on the RTL"
	@echo "make cases        regenerate the testbench cases from the reference model"
	@echo "make part-place   partition flow through placement; part-check, part-equiv"
	@echo "make signoff      rebuild every level and run the whole sign-off"

include flow/flow.mk
include flow/handoff.mk
include model/cases.mk
include scripts/checks.mk
include scripts/scan.mk
include scripts/setup_results.mk
include scripts/timing.mk
include tb/unit.mk
include tb/lane.mk

# SIGN-OFF GROUPS RUN AT EVERY LANDING
# Mutants and coverage are drawn over the whole RTL, the partitions' included, so one run at the
# top serves both levels. Coverage joins at RTL freeze.
signoff-ci:
	$(SIGNOFF) lock
	$(SIGNOFF) run signoff/tpg_partition.toml --only lock,design,bench -j $(FLOW_THREADS) --out $(BUILD)/signoff/ci_tpg_partition
	$(SIGNOFF) run signoff/rugao_tpg.toml --only lock,design,bench,mutants,coverage -j $(FLOW_THREADS) --out $(BUILD)/signoff/ci_rugao_tpg

signoff-early: part-place top-synth
	$(SIGNOFF) run signoff/tpg_partition.toml --early $(BUILD)/tpg_partition/place.def
	$(SIGNOFF) run signoff/rugao_tpg.toml --early $(BUILD)/rugao_tpg/synth/netlist.v

ci: cases-check unit-bench unit-bench-mutant lane-bench-mutant signoff-ci part-ci signoff-early

sim:
	$(SIGNOFF) run signoff/rugao_tpg.toml --only bench -j $(FLOW_THREADS) --out $(BUILD)/signoff/sim

# Every level from the sources to GDS, then the whole sign-off of each and the project's own
# checks, in this order. Every step runs even where an earlier one fails, and the target
# fails if any did; the failures are the open work listed in signoff/pending.
SIGNOFF_STEPS := signoff-part-run setup-results power-sources signoff-top-run routed-slack flat-timing clock-insertion \
	scan-shift scan-shift-part-routed scan-shift-top-routed four-state view-corners top-equiv signoff-part-release signoff-top-release
.PHONY: signoff-part-run signoff-top-run signoff-part-release signoff-top-release

signoff-part-run: part-final part-gds part-views
	$(SIGNOFF) run signoff/tpg_partition.toml -j $(FLOW_THREADS) --out $(BUILD)/signoff/tpg_partition

signoff-top-run: top-final top-gds
	$(SIGNOFF) run signoff/rugao_tpg.toml -j $(FLOW_THREADS) --out $(BUILD)/signoff/rugao_tpg

# The release bars of each level, on the same build.
signoff-part-release: part-final part-gds part-views
	$(SIGNOFF) run signoff/tpg_partition.toml --release -j $(FLOW_THREADS) --out $(BUILD)/signoff/tpg_partition_release

signoff-top-release: top-final top-gds
	$(SIGNOFF) run signoff/rugao_tpg.toml --release -j $(FLOW_THREADS) --out $(BUILD)/signoff/rugao_tpg_release

# Within a step make keeps going past a failed target, so that the stage margins are written
# even where the RC correlation before them fails; make handoff needs both reports.
signoff:
	@failed=""; for step in $(SIGNOFF_STEPS); do $(MAKE) -k --no-print-directory $$step || failed="$$failed $$step"; done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi
