# TEST CASES FROM THE REFERENCE MODEL

MODEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
MODEL_BUILD := $(abspath $(or $(BUILD),$(MODEL_ROOT)/build))/model
MODEL_PYTHON := cd $(MODEL_ROOT) && PYTHONDONTWRITEBYTECODE=1 python3 -m
SOLVER_LANES ?= 3
MODEL_CASES ?= workload seam pairs acceptance orbit late replace core_reset fabric_reset both_resets bc0_step fit

.PHONY: cases cases-check model-selftest

cases:
	mkdir -p $(MODEL_BUILD)
	$(MODEL_PYTHON) model.gen_cases --lanes $(SOLVER_LANES) --out tests/cases $(MODEL_CASES) \
		> $(MODEL_BUILD)/cases.log; status=$$?; cat $(MODEL_BUILD)/cases.log; exit $$status

model-selftest:
	mkdir -p $(MODEL_BUILD)
	$(MODEL_PYTHON) model.selftest > $(MODEL_BUILD)/selftest.log; status=$$?; \
		cat $(MODEL_BUILD)/selftest.log; exit $$status

# the committed cases must be what the model writes now
cases-check: model-selftest
	rm -rf $(MODEL_BUILD)/cases
	$(MODEL_PYTHON) model.gen_cases --lanes $(SOLVER_LANES) --out $(MODEL_BUILD)/cases \
		$(MODEL_CASES) > $(MODEL_BUILD)/cases-check.log
	diff -r -q $(MODEL_BUILD)/cases $(MODEL_ROOT)/tests/cases \
		|| { echo "tests/cases differ from the model: run make cases"; exit 1; }
	@echo "cases match the model"
