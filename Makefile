# Windlass-AUE build: testbench, models, layout flow, hand-off views and sign-off.
SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/tools.mk
include flow/flow.mk
include model/model.mk
include tests/slots.mk

SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/windlass.toml
CI_OUT = build/ci

.PHONY: all bench reference ci ci-lane ci-step ci-signoff ci-signoff-bank ci-flow ci-early ci-targets ci-equiv signoff clean

all: final

# SIMULATION
bench:
	tb/run.sh

reference:
	python3 -m pytest -q tests/test_reference.py

# CONTINUOUS INTEGRATION
# Each step writes its verdict line to build/ci/results.txt, and the last line
# of the run counts them. Three lanes run side by side: the sign-off front end
# of the top, that of the bank, and the layout of both levels with the checks
# that read it, since the mutants take about as long as the layout.
CI_FRONT = reference ci-signoff xcheck idle-enables
CI_FRONT_BANK = ci-signoff-bank
CI_BACK = ci-flow ci-targets ci-early ci-equiv xcheck-netlist scan-shift
CI_STEPS = $(CI_FRONT) $(CI_FRONT_BANK) $(CI_BACK)

ci:
	@mkdir -p $(CI_OUT)
	@rm -f $(CI_OUT)/results.txt
	-@$(MAKE) --no-print-directory -j1 ci-lane STEPS="$(CI_FRONT)" & \
	  $(MAKE) --no-print-directory -j1 ci-lane STEPS="$(CI_FRONT_BANK)" & \
	  $(MAKE) --no-print-directory -j1 ci-lane STEPS="$(CI_BACK)" $(CI_BACK_VARS) & wait
	@cat $(CI_OUT)/results.txt
	@passed=$$(grep -c ' PASS$$' $(CI_OUT)/results.txt); \
	failed=$$(grep -c ' FAIL$$' $(CI_OUT)/results.txt); \
	echo "$$passed passed, $$failed failed"; \
	[ "$$failed" -eq 0 ] && [ "$$passed" -eq $(words $(CI_STEPS)) ]

ci-lane:
	-@for step in $(STEPS); do $(MAKE) --no-print-directory ci-step STEP=$$step; done

ci-step:
	@if $(MAKE) --no-print-directory $(STEP) > $(CI_OUT)/$(STEP).log 2>&1; then \
	  echo "$(STEP) PASS" >> $(CI_OUT)/results.txt; \
	else \
	  echo "$(STEP) FAIL" >> $(CI_OUT)/results.txt; \
	  tail -n 30 $(CI_OUT)/$(STEP).log; \
	fi

ci-signoff: sram-views
	$(SIGNOFF) lock
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(CI_OUT)/signoff

ci-signoff-bank: sram-views
	$(SIGNOFF) run signoff/bank.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_OUT)/signoff_bank

# The bank is laid out at full size to GDS and its views, and stops on router
# markers, unrouted nets or slack that signoff/pending does not list
# (flow/gate.py). CI takes the top through the clock tree and the scan
# stitching, to keep within its time; make final and make signoff take it to
# GDS.
# Where OpenROAD stands in for the place-and-route tool, the bank does not
# reach a routed layout in CI's time (r31: global routing still removing
# overflow after 46 minutes), so CI takes it through the clock tree, writes
# its views there from the placement's wire estimates, and lays the top out
# on those.
ifeq ($(PNR_STAND_IN),)
CI_BANK_GOALS = bank-final bank-views
CI_BANK_DEF = final.def
CI_BACK_VARS =
else
CI_BANK_GOALS = bank-cts-views
CI_BANK_DEF = cts.def
CI_BACK_VARS = TOP_ON_BANK_VIEWS=1 BANK_VIEWS=$(abspath build/bank/cts_views)
endif
# Sign-off reads the bank's abstract from the views that the top was laid
# out on.
CI_EARLY_VIEWS = $(if $(filter %/cts_views,$(BANK_VIEWS)),-D bank_views=build/bank/cts_views)

ci-flow:
	$(MAKE) --no-print-directory $(CI_BANK_GOALS)
	$(MAKE) --no-print-directory cts

ci-early: ci-flow
	$(SIGNOFF) run signoff/bank.toml --early build/bank/place.def --out $(CI_OUT)/early_bank
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(WINDLASS_BUILD)/place.def --out $(CI_OUT)/early $(CI_EARLY_VIEWS)

# The floorplan and scan targets of each level, the bank on its own settings
# and the top on the bank's abstract. The bank's final layout gives the top
# the length of every bank segment of its chains. Both levels are checked
# whatever the first one gives.
# The top's chains are traced on its clock-tree layout, where they are
# stitched, as long as CI takes the top no further.
TOP_CHAIN_DEF ?= $(TOP_LEVEL_BUILD)/cts.def

ci-targets: ci-flow
	@status=0; \
	python3 flow/check_targets.py --floorplan $(BANK_LEVEL_BUILD)/floorplan.def \
	  --placed $(BANK_LEVEL_BUILD)/place.def --routed $(BANK_LEVEL_BUILD)/$(CI_BANK_DEF) --pending signoff/pending \
	  --config flow/config.mk flow/bank/config.mk --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) || status=1; \
	python3 flow/check_targets.py --floorplan $(TOP_LEVEL_BUILD)/floorplan.def \
	  --placed $(TOP_LEVEL_BUILD)/place.def --routed $(TOP_CHAIN_DEF) --pending signoff/pending \
	  --config flow/config.mk flow/windlass/config.mk --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(BANK_LEF) \
	  --bank-floorplan $(BANK_LEVEL_BUILD)/floorplan.def --bank-routed $(BANK_LEVEL_BUILD)/$(CI_BANK_DEF) || status=1; \
	exit $$status

# The equivalence of each level's final netlist with its RTL
ci-equiv: ci-flow
	$(MAKE) --no-print-directory equiv

# OWN CHECKS
# Each check prints one verdict line, and fails when it cannot run.
CHECKS_BUILD = build/checks
CELL_MODELS = $(CHECKS_BUILD)/cells/asap7.v
CHECK_RTL ?= $(FLOW_RTL)

# LAYOUT NETLISTS
# Each level's netlist is written from its last layout stage. The flat
# netlist is the top's with the bank's module beside it.
LAYOUT_LEVEL ?= windlass
LAYOUT_NETLIST = $(CHECKS_BUILD)/layout/$(LAYOUT_LEVEL).v
BANK_LAYOUT_NETLIST = $(CHECKS_BUILD)/layout/bank.v
FLAT_NETLISTS = $(CHECKS_BUILD)/layout/windlass.v $(BANK_LAYOUT_NETLIST)
BANK_LEF = $(BANK_VIEWS)/bank.lef
LAYOUT_LEFS = $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)

.PHONY: layout-netlist cell-models xcheck xcheck-netlist idle-enables idle-enables-netlist scan-shift bench-netlist

layout-netlist:
	LEFS="$(LAYOUT_LEFS)" tests/layout_netlist.sh $(BANK_LEVEL_BUILD) $(BANK_LAYOUT_NETLIST)
	@if [ "$(LAYOUT_LEVEL)" != bank ]; then \
	  test -s $(BANK_LEF) || { echo "no abstract of the bank, $(BANK_LEF)"; exit 1; }; \
	  LEFS="$(LAYOUT_LEFS) $(BANK_LEF)" tests/layout_netlist.sh $(TOP_LEVEL_BUILD) $(CHECKS_BUILD)/layout/windlass.v; \
	fi

cell-models:
	tests/cell_models.sh $(CELL_MODELS)

equiv-job: layout-netlist
equiv-job: LAYOUT_LEVEL = $(EQUIV_LEVEL)

# Four-state reset check, on the RTL and on the flat layout netlist
xcheck:
	@mkdir -p $(CHECKS_BUILD)/xcheck
	@printf '%s\n' $(CHECK_RTL) $(wildcard tb/models/*.sv tb/cells/*.sv) tests/xcheck_tb.sv \
	  > $(CHECKS_BUILD)/xcheck/files.f
	@timeout 1200 $(call four_state,$(CHECKS_BUILD)/xcheck/files.f,xcheck_tb) > $(CHECKS_BUILD)/xcheck/sim.log 2>&1; \
	  tests/verdict.sh xcheck $$? $(CHECKS_BUILD)/xcheck/sim.log

xcheck-netlist: layout-netlist cell-models
	@mkdir -p $(CHECKS_BUILD)/xcheck_netlist
	@printf '%s\n' $(FLAT_NETLISTS) $(CELL_MODELS) $(wildcard tb/models/*.sv) tests/xcheck_tb.sv \
	  > $(CHECKS_BUILD)/xcheck_netlist/files.f
	@timeout 3600 $(call four_state,$(CHECKS_BUILD)/xcheck_netlist/files.f,xcheck_tb,$(FOUR_STATE_NETLIST)) \
	  > $(CHECKS_BUILD)/xcheck_netlist/sim.log 2>&1; \
	  tests/verdict.sh xcheck-netlist $$? $(CHECKS_BUILD)/xcheck_netlist/sim.log

# Macro enables in idle cycles, and enable duty under the workload, on the
# RTL and on the flat layout netlist
idle-enables:
	tests/idle_enables.sh $(CHECKS_BUILD)/idle_enables $(CHECK_RTL)

idle-enables-netlist: layout-netlist cell-models
	tests/idle_enables.sh --netlist $(CHECKS_BUILD)/idle_enables_netlist rtl/windlass_pkg.sv $(FLAT_NETLISTS) $(CELL_MODELS)

# Every testbench run on the flat layout netlist, four at a time
BENCH_JOBS ?= 4

bench-netlist: layout-netlist cell-models
	BENCH_JOBS=$(BENCH_JOBS) tests/bench_netlist.sh $(CHECKS_BUILD)/bench_netlist $(CELL_MODELS) $(FLAT_NETLISTS)

# Scan shift through every chain of the flat layout netlist
scan-shift: layout-netlist cell-models
	tests/scan_shift.sh $(CHECKS_BUILD)/scan_shift $(CELL_MODELS) $(FLAT_NETLISTS)

# Utilization and SLVT share over both levels, the bank's counted once for
# each copy
LEVELS_DIR = $(CHECKS_BUILD)/levels
LEVEL_MACROS = $(if $(filter bank,$(FLAT_TOP)),3,28)
# The bank alone is laid at 67%, which leaves the top 62% over both levels.
LEVEL_TARGET = $(if $(filter bank,$(FLAT_TOP)),67,62)
LEVEL_LAYOUTS = --top-floorplan $(FLAT_TOP_BUILD)/floorplan.def --top-final $(FLAT_TOP_BUILD)/final.def \
  $(if $(filter bank,$(FLAT_TOP)),,--bank-floorplan $(BANK_LEVEL_BUILD)/floorplan.def --bank-final $(BANK_LEVEL_BUILD)/final.def)

.PHONY: utilization slvt-share
utilization slvt-share:
	@mkdir -p $(LEVELS_DIR)
	@python3 tests/levels.py $@ --copies $(FLAT_COPIES) --macros $(LEVEL_MACROS) --target $(LEVEL_TARGET) $(LEVEL_LAYOUTS) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) > $(LEVELS_DIR)/$@.log 2>&1; \
	  status=$$?; grep -v -E '^(PASS|FAIL)' $(LEVELS_DIR)/$@.log; tests/verdict.sh $@ $$status $(LEVELS_DIR)/$@.log

# Flat timing of both levels, and clock arrival through both levels, from
# the final netlists and parasitics (tools/checks.mk)

# SIGN-OFF
# The whole sign-off run of the bank, then of the top, whose levels check
# reads the bank's, then every own check, from a clean checkout. All of them
# run, and the target fails if any of them fails.
OWN_CHECKS = equiv xcheck xcheck-netlist idle-enables idle-enables-netlist bench-netlist scan-shift power ir flat-timing flat-clocks utilization slvt-share

signoff: final
	@status=0; \
	$(SIGNOFF) run signoff/bank.toml -j 6 --record || status=1; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j 6 --record || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# HAND-OFF VIEWS
# make views gathers, in build/handoff, what chip integration takes from
# both levels' final layouts: the top's GDS with every bank merged, its LEF
# abstract and Liberty at SS, TT and FF, each level's netlist, SPEF, bank
# views and the constraints of each mode as they apply to the final layout.
# The kit has one set of extraction rules, so each corner's SPEF holds the
# same extraction. The target fails when a view is missing or empty.
HANDOFF = build/handoff
HANDOFF_LIBS_SS = $(call corner_libs,SS)
HANDOFF_FILES = windlass/windlass.gds windlass/windlass.lef windlass/windlass.v \
  $(foreach corner,SS TT FF,windlass/windlass_$(corner).lib windlass/windlass_$(corner).spef) \
  windlass/windlass_func.sdc windlass/windlass_shift.sdc \
  bank/bank.gds bank/bank.lef bank/bank.v \
  $(foreach corner,SS TT FF,bank/bank_$(corner).lib bank/bank_$(corner).spef) \
  bank/bank_func.sdc bank/bank_shift.sdc

ifeq ($(FLOW_LEVEL),windlass)
.PHONY: views
views: top-views bank-views
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/windlass $(HANDOFF)/bank
	cp $(TOP_LEVEL_BUILD)/final.gds $(HANDOFF)/windlass/windlass.gds
	cp $(TOP_LEVEL_BUILD)/final.v $(HANDOFF)/windlass/windlass.v
	cp $(TOP_LEVEL_BUILD)/views/windlass.lef $(TOP_LEVEL_BUILD)/views/windlass_{SS,TT,FF}.lib $(HANDOFF)/windlass/
	cp $(BANK_LEVEL_BUILD)/final.gds $(HANDOFF)/bank/bank.gds
	cp $(BANK_LEVEL_BUILD)/final.v $(HANDOFF)/bank/bank.v
	cp $(BANK_LEVEL_BUILD)/views/bank.lef $(BANK_LEVEL_BUILD)/views/bank_{SS,TT,FF}.lib $(HANDOFF)/bank/
	for corner in SS TT FF; do \
	  cp $(TOP_LEVEL_BUILD)/final.spef $(HANDOFF)/windlass/windlass_$$corner.spef; \
	  cp $(BANK_LEVEL_BUILD)/final.spef $(HANDOFF)/bank/bank_$$corner.spef; \
	done
	for level in windlass bank; do for mode in func shift; do \
	  build=$$( [ $$level = bank ] && echo $(BANK_LEVEL_BUILD) || echo $(TOP_LEVEL_BUILD) ); \
	  SDC_DEF=$$build/final.def SDC_IN=constraints/$${level}_$$mode.sdc \
	  SDC_LEFS="$(LAYOUT_LEFS) $$( [ $$level = bank ] || echo $(abspath $(BANK_LEVEL_BUILD))/views/bank.lef )" \
	  SDC_OUT=$(HANDOFF)/$$level/$${level}_$$mode.sdc SDC_LIBS="$(HANDOFF_LIBS_SS)" \
	  BANK_VIEWS=$$( [ $$level = bank ] || echo $(abspath $(BANK_LEVEL_BUILD))/views ) \
	    $(PNR_EXE) -no_init -exit flow/mode_sdc.tcl > $(HANDOFF)/$$level/$${level}_$$mode.sdc.log 2>&1 || exit 1; \
	done; done
	@missing=0; for file in $(HANDOFF_FILES); do \
	  if [ ! -s $(HANDOFF)/$$file ]; then echo "views: $(HANDOFF)/$$file is missing or empty"; missing=1; fi; \
	done; \
	if [ $$missing = 0 ]; then echo "views PASS: $(words $(HANDOFF_FILES)) files in $(HANDOFF)"; else echo "views FAIL"; exit 1; fi
endif

# BANK LEVEL
# The bank is laid out by the same flow with FLOW_LEVEL=bank, in build/bank:
# make bank-final to GDS, make bank-views for its abstract and timing views.
BANK_STAGES = synth floorplan place cts cts-views grt route finish eco final views
.PHONY: $(addprefix bank-,$(BANK_STAGES))

$(addprefix bank-,$(BANK_STAGES)):
	$(MAKE) --no-print-directory FLOW_LEVEL=bank $(patsubst bank-%,%,$@)

clean:
	rm -rf build/windlass build/bank build/ci build/tb build/model
