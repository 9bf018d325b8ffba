# Windlass-AUE build: testbench, models, layout flow, hand-off views and sign-off.
SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/tools.mk
include flow/flow.mk
include model/model.mk

SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/windlass.toml
CI_OUT = build/ci

.PHONY: all bench reference ci ci-signoff ci-flow ci-early ci-targets signoff clean

all: final

# SIMULATION
bench:
	tb/run.sh

reference:
	python3 -m pytest -q tests/test_reference.py

# CONTINUOUS INTEGRATION
# Each step writes its verdict line to build/ci/results.txt, and the last line
# of the run counts them.
ci:
	@mkdir -p $(CI_OUT)
	@rm -f $(CI_OUT)/results.txt
	-$(MAKE) --no-print-directory ci-step STEP=reference
	-$(MAKE) --no-print-directory ci-step STEP=ci-signoff
	-$(MAKE) --no-print-directory ci-step STEP=ci-flow
	-$(MAKE) --no-print-directory ci-step STEP=ci-early
	-$(MAKE) --no-print-directory ci-step STEP=ci-targets
	@cat $(CI_OUT)/results.txt
	@passed=$$(grep -c ' PASS$$' $(CI_OUT)/results.txt); \
	failed=$$(grep -c ' FAIL$$' $(CI_OUT)/results.txt); \
	echo "$$passed passed, $$failed failed"; \
	[ "$$failed" -eq 0 ]

ci-step:
	@if $(MAKE) --no-print-directory $(STEP) > $(CI_OUT)/$(STEP).log 2>&1; then \
	  echo "$(STEP) PASS" >> $(CI_OUT)/results.txt; \
	else \
	  echo "$(STEP) FAIL" >> $(CI_OUT)/results.txt; \
	  tail -n 30 $(CI_OUT)/$(STEP).log; \
	fi

ci-signoff:
	$(SIGNOFF) lock
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(CI_OUT)/signoff

ci-flow: place

ci-early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(WINDLASS_BUILD)/place.def --out $(CI_OUT)/early

ci-targets: place
	python3 flow/check_targets.py --floorplan $(WINDLASS_BUILD)/floorplan.def \
	  --placed $(WINDLASS_BUILD)/place.def --config flow/config.mk \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(SRAM_LEFS)

# SIGN-OFF
signoff: final
	$(SIGNOFF) run $(SIGNOFF_CONFIG)

clean:
	rm -rf build/windlass build/ci build/tb build/model
