# LAYOUT FLOW
# Each stage keeps the sha256 of its inputs in build/LEVEL/STAGE.sha256 and
# runs again only when that sum changes. A stage's inputs include the sum of
# the stage before it, so a change starts the flow again from where it lands.
# FLOW_LEVEL names the level laid out: windlass, or the hardened bank.
FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_LEVEL ?= windlass
WINDLASS_BUILD ?= $(abspath build/$(FLOW_LEVEL))
FLOW_CORES ?= 8
# The column merges of the pushed lines and the responses are the top's units
# that synthesis keeps apart (see the top level below); the equivalence check
# builds the top with the same.
TOP_KEEP_MODULES = column_merge

# LEVELS
ifeq ($(FLOW_LEVEL),bank)
LEVEL_DIR = $(FLOW_DIR)/bank
FLOW_RTL ?= $(shell python3 $(FLOW_DIR)/bank/rtl_files.py --top bank $(sort $(wildcard rtl/*.sv)))
FLOW_SDC = constraints/bank_func.sdc
SYNTH_TOP = bank
FLOORPLAN_INPUTS = $(addprefix $(FLOW_DIR)/,config.mk parasitics.tcl scan_replace.tcl bank/floorplan.py bank/pdn.tcl bank/config.mk)
PLACE_INPUTS = $(addprefix $(FLOW_DIR)/,test_trees.tcl place_repair.tcl config.mk bank/config.mk)
CTS_INPUTS = $(addprefix $(FLOW_DIR)/,clock_taps.tcl port_skew.tcl clock_report.tcl config.mk bank/post_cts.tcl bank/scan_stitch.tcl bank/config.mk)
GRT_INPUTS = $(addprefix $(FLOW_DIR)/,config.mk bank/global_route.tcl bank/config.mk)
FLOORPLAN_ARGS = --pdn $(FLOW_DIR)/bank/pdn.tcl
else
# The top takes each bank copy as a block, from the bank level's views.
LEVEL_DIR = $(FLOW_DIR)/windlass
FLOW_RTL ?= rtl/windlass_pkg.sv $(filter-out rtl/windlass_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SDC = constraints/windlass_func.sdc
BANK_VIEWS ?= $(abspath build/bank/views)
BANK_NETLIST ?= $(abspath build/bank/synth/bank.v)
export BANK_VIEWS BANK_NETLIST
BANK_FILES = $(addprefix $(BANK_VIEWS)/,bank.lef bank_SS.lib bank_FF.lib) $(BANK_NETLIST)
BLOCK_LEFS = $(BANK_VIEWS)/bank.lef
SYNTH_BLACKBOX = bank
# At most 32 register bits behind one clock gate, each with a tree of its
# own. Left to cost and drive, gates took four to six bits each, and r39 had
# 1,693 of them and 7,645 clock nets, whose branches the tree builder
# balanced poorly.
SYNTH_GATE_BITS = 32
# The column merges of the pushed lines and the responses keep their borders,
# so that each column's share is built apart and placement can put it beside
# its banks.
SYNTH_KEEP_MODULES = $(TOP_KEEP_MODULES)
SYNTH_BLOCK_LIBS = $(BANK_VIEWS)/bank_SS.lib
FLOORPLAN_INPUTS = $(BANK_FILES) $(TOOLS_DIR)pnr_settings.tcl $(addprefix $(FLOW_DIR)/,config.mk parasitics.tcl scan_replace.tcl windlass/floorplan.py windlass/pdn.tcl windlass/post_floorplan.tcl windlass/config.mk)
PLACE_INPUTS = $(addprefix $(FLOW_DIR)/,test_trees.tcl place_repair.tcl config.mk windlass/config.mk)
CTS_INPUTS = $(addprefix $(FLOW_DIR)/,clock_taps.tcl port_skew.tcl clock_report.tcl config.mk windlass/pre_cts.tcl windlass/post_cts.tcl windlass/scan_stitch.tcl windlass/clock_levels.tcl windlass/config.mk)
GRT_INPUTS = $(addprefix $(FLOW_DIR)/,global_route.tcl config.mk windlass/config.mk)
ROUTE_INPUTS = $(TOOLS_DIR)route_repair_top.tcl
FLOORPLAN_ARGS = --bank-netlist $(BANK_NETLIST) --bank-lef $(BANK_VIEWS)/bank.lef
endif

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAMS = fakeram_256x128 fakeram7_256x256 fakeram7_256x32 fakeram7_256x34
SRAM_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)

# SRAM VIEWS
# Every step, sign-off included, reads the SRAMs' timing views from copies in
# which each input pin carries the slew limit of the view's own tables.
SRAM_VIEWS = $(abspath build/kit)
SRAM_LIBS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/$(sram).lib)
export SRAM_VIEWS

.PHONY: sram-views
sram-views: $(SRAM_LIBS)

$(SRAM_VIEWS)/%.lib: $(FLOW_DIR)/sram_views.py
	python3 $(FLOW_DIR)/sram_views.py --out $(SRAM_VIEWS) $(PLATFORM_DIR)/lib/NLDM/$*.lib
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# The stock flow's goals of one call run in order, so it never takes a job
# server: under make -j its floorplan read a synthesis result not yet written.
STOCK_FLOW = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_DIR)/config.mk) WORK_HOME=$(WINDLASS_BUILD)/stock \
  WINDLASS_BUILD=$(WINDLASS_BUILD) FLOW_LEVEL=$(FLOW_LEVEL) NUM_CORES=$(FLOW_CORES)
STOCK_RESULTS = $(WINDLASS_BUILD)/stock/results/asap7/$(FLOW_LEVEL)/base
STOCK_REPORTS = $(WINDLASS_BUILD)/stock/reports/asap7/$(FLOW_LEVEL)/base
THIS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# $(call stage,NAME,INPUT FILES,SETTINGS)
# The place-and-route tool that runs (PNR_TOOL) counts among the settings.
define stage
	@mkdir -p $(WINDLASS_BUILD)
	@sum=$$( { sha256sum $(2); echo "$(3) $(PNR_TOOL)"; } | sha256sum | cut -c1-64 ); \
	if [ "$$sum" = "$$(cat $(WINDLASS_BUILD)/$(1).sha256 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged, kept"; \
	else \
	  rm -f $(WINDLASS_BUILD)/$(1).sha256; \
	  $(THIS_MAKE) do-$(1) && echo $$sum > $(WINDLASS_BUILD)/$(1).sha256; \
	fi
endef

# $(call picture,DEF,IMAGE,MARKER FILE)
define picture
	LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(BLOCK_LEFS)" \
	DEF=$(1) IMAGE=$(2) MARKERS=$(3) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash $(FLOW_DIR)/picture.tcl > $(basename $(2))_picture.log 2>&1
endef

# $(call stage_report,STOCK STAGE,NAME)
define stage_report
	$(STOCK_FLOW) run RUN_SCRIPT=$(abspath $(FLOW_DIR)/stage_report.tcl) \
	  RUN_LOG_NAME_STEM=report_$(2) STAGE=$(1) STAGE_NAME=$(2) STAGE_OUT=$(WINDLASS_BUILD)
endef

.PHONY: synth floorplan place cts grt route finish eco final views top-views
.PHONY: do-synth do-floorplan do-place do-cts do-grt do-route do-finish do-eco

# SYNTHESIS
# The top is synthesized and laid out on the bank's views, so the bank level
# is brought up to date first. Its stages are kept when their inputs are.
# TOP_ON_BANK_VIEWS=1 lays out the top on the bank files that BANK_VIEWS,
# BANK_NETLIST and BANK_GDS name, as they are: a trial of the top on an
# earlier bank layout while the bank is laid out again.
ifeq ($(FLOW_LEVEL),windlass)
ifneq ($(TOP_ON_BANK_VIEWS),1)
synth: bank-level
endif

.PHONY: bank-level
bank-level:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) FLOW_LEVEL=bank \
	  WINDLASS_BUILD=$(abspath build/bank) final views
endif

synth: sram-views
	$(call stage,synth,$(FLOW_RTL) $(FLOW_SDC) $(SRAM_LIBS) $(SYNTH_BLOCK_LIBS) $(SYNTH_SCRIPT) $(TOOLS_DIR)tools.mk $(FLOW_DIR)/gate_enables.py,$(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE) $(SYNTH_GATE_BITS) $(SYNTH_KEEP_MODULES))

do-synth: SYNTH_RTL = $(FLOW_RTL)
do-synth: SYNTH_SDC = $(FLOW_SDC)
do-synth: SYNTH_OUT = $(WINDLASS_BUILD)/synth
do-synth:
	$(run_synthesis)
	cat $(SYNTH_OUT)/vt.txt
	python3 $(FLOW_DIR)/gate_enables.py --netlist $(SYNTH_OUT)/$(FLOW_LEVEL).v | tee $(SYNTH_OUT)/gate_enables.txt

# FLOORPLAN
floorplan: synth
	$(call stage,floorplan,$(WINDLASS_BUILD)/synth.sha256 $(FLOW_SDC) $(FLOORPLAN_INPUTS))

do-floorplan:
	python3 $(LEVEL_DIR)/floorplan.py --netlist $(WINDLASS_BUILD)/synth/$(FLOW_LEVEL).v \
	  --lef $(CELL_LEFS) $(SRAM_LEFS) --tracks $(PLATFORM_DIR)/openRoad/make_tracks.tcl \
	  $(FLOORPLAN_ARGS) --out $(WINDLASS_BUILD)/floorplan
	$(STOCK_FLOW) do-yosys do-1_synth do-floorplan
	$(call stage_report,2_floorplan,floorplan)

# PLACEMENT
place: floorplan
	$(call stage,place,$(WINDLASS_BUILD)/floorplan.sha256 $(PLACE_INPUTS))

do-place:
	$(STOCK_FLOW) do-place
	$(call stage_report,3_place,place)
	$(call picture,$(WINDLASS_BUILD)/place.def,$(WINDLASS_BUILD)/place.png)

# CLOCK TREE
cts: place
	$(call stage,cts,$(WINDLASS_BUILD)/place.sha256 $(FLOW_SDC) $(TOOLS_DIR)tools.mk $(CTS_INPUTS))

do-cts:
	$(STOCK_FLOW) do-cts
	$(call stage_report,4_cts,cts)

# ROUTING
# Global routing is judged on its own, by its overflow, paths and congestion
# markers, before detailed routing starts.
grt: cts
	$(call stage,grt,$(WINDLASS_BUILD)/cts.sha256 $(GRT_INPUTS))

# The top routes globally by its own step (windlass/global_route_stage.tcl).
ifeq ($(FLOW_LEVEL),bank)
GRT_STEP = do-5_1_grt
else
GRT_STEP = run RUN_SCRIPT=$(abspath $(LEVEL_DIR)/global_route_stage.tcl) RUN_LOG_NAME_STEM=5_1_grt
GRT_INPUTS += $(LEVEL_DIR)/global_route_stage.tcl
endif

do-grt:
	$(STOCK_FLOW) $(GRT_STEP)
	$(call stage_report,5_1_grt,grt)
	cp $(STOCK_REPORTS)/congestion.rpt $(WINDLASS_BUILD)/grt_congestion.rpt
	$(call picture,$(WINDLASS_BUILD)/grt.def,$(WINDLASS_BUILD)/grt.png,$(WINDLASS_BUILD)/grt_congestion.rpt)

route: grt
	$(call stage,route,$(WINDLASS_BUILD)/grt.sha256 $(FLOW_DIR)/config.mk $(TOOLS_DIR)tools.mk $(TOOLS_DIR)route_repair.tcl $(ROUTE_INPUTS))

do-route:
	$(STOCK_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(STOCK_REPORTS)/5_route_drc.rpt $(WINDLASS_BUILD)/route_drc.rpt
	$(call stage_report,5_route,route)

# FINISH AND ECO
finish: route
	$(call stage,finish,$(WINDLASS_BUILD)/route.sha256 $(addprefix $(FLOW_DIR)/,final_report.tcl config.mk))

do-finish:
	$(STOCK_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# The ECO stage runs on the finished database, also with no edits, and writes
# the final layout, GDS and netlist. Edits are Tcl files named in ECO_EDITS.
ECO_EDITS ?=
ECO_RESULTS = $(WINDLASS_BUILD)/stock/results/asap7/$(FLOW_LEVEL)/eco

eco: finish
	$(call stage,eco,$(WINDLASS_BUILD)/finish.sha256 $(FLOW_DIR)/eco.tcl $(ECO_EDITS) $(FLOW_DIR)/config.mk)

do-eco:
	mkdir -p $(ECO_RESULTS)
	$(STOCK_FLOW) run RUN_SCRIPT=$(abspath $(FLOW_DIR)/eco.tcl) RUN_LOG_NAME_STEM=6_eco \
	  ECO_EDITS="$(abspath $(ECO_EDITS))" ECO_RESULTS=$(ECO_RESULTS)
	$(STOCK_FLOW) FLOW_VARIANT=eco do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.def $(WINDLASS_BUILD)/final.def
	cp $(ECO_RESULTS)/6_final.gds $(WINDLASS_BUILD)/final.gds
	cp $(ECO_RESULTS)/6_final.v $(WINDLASS_BUILD)/final.v
	$(STOCK_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath $(FLOW_DIR)/stage_report.tcl) \
	  RUN_LOG_NAME_STEM=report_final STAGE=6_final STAGE_NAME=final STAGE_OUT=$(WINDLASS_BUILD)
	$(call picture,$(WINDLASS_BUILD)/final.def,$(WINDLASS_BUILD)/final.png)
	NO_WIRES=1 $(call picture,$(WINDLASS_BUILD)/final.def,$(WINDLASS_BUILD)/final_cells.png)

final: eco
	python3 $(FLOW_DIR)/gate.py --drc $(WINDLASS_BUILD)/route_drc.rpt --def $(WINDLASS_BUILD)/final.def \
	  --timing $(WINDLASS_BUILD)/final_timing.txt --pending signoff/pending \
	  --slack-key $(if $(filter bank,$(FLOW_LEVEL)),bank_layout_slack,windlass:slack)

# VIEWS
# A hardened level's LEF abstract and its Liberty at SS, TT and FF. Each
# corner is written in a session of its own with that corner alone loaded,
# and from the functional constraints without the driving cell, which would
# be counted into every arc. test_mode is left free there, because it gates
# the scan outputs, which would otherwise have no arc for the shift mode of
# the level above.
VIEWS = $(WINDLASS_BUILD)/views
VIEWS_INPUTS = $(WINDLASS_BUILD)/eco.sha256 $(FLOW_SDC) $(LEVEL_DIR)/views.tcl

VIEW_DEF_FILE = $(WINDLASS_BUILD)/final.def
VIEW_SPEF_FILE = $(WINDLASS_BUILD)/final.spef

ifeq ($(FLOW_LEVEL),bank)
views: eco
	$(call stage,views,$(VIEWS_INPUTS))

# Views from the clock tree, with the placement's wire estimates in place of
# extraction: the top can then be laid out on a bank that is not routed (CI
# with the stand-in router). They are estimates and never handed off.
.PHONY: cts-views do-cts-views
cts-views: cts
	$(call stage,cts-views,$(WINDLASS_BUILD)/cts.sha256 $(FLOW_SDC) $(LEVEL_DIR)/views.tcl)

do-cts-views:
	$(THIS_MAKE) do-views VIEWS=$(WINDLASS_BUILD)/cts_views VIEW_DEF_FILE=$(WINDLASS_BUILD)/cts.def VIEW_SPEF_FILE=
else
# The top's views are timed with the bank's, and make views takes them into
# the hand-off folder, so the top's stage has a name of its own.
top-views: eco
	$(call stage,views,$(VIEWS_INPUTS) $(addprefix $(BANK_VIEWS)/,bank_SS.lib bank_TT.lib bank_FF.lib))
endif

do-views:
	mkdir -p $(VIEWS)
	grep -v -e '^set_driving_cell' -e '^set_case_analysis .*test_mode' $(FLOW_SDC) > $(VIEWS)/$(FLOW_LEVEL)_views.sdc
	for corner in SS TT FF; do \
	  VIEW_CORNER=$$corner VIEW_SDC=$(VIEWS)/$(FLOW_LEVEL)_views.sdc VIEWS=$(VIEWS) \
	  VIEW_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(BLOCK_LEFS)" \
	  VIEW_DEF=$(VIEW_DEF_FILE) VIEW_SPEF=$(VIEW_SPEF_FILE) \
	  VIEW_PARASITICS=$(abspath $(FLOW_DIR)/parasitics.tcl) PLATFORM_DIR=$(PLATFORM_DIR) \
	  VIEW_TOP=$(FLOW_LEVEL) VIEW_MACROS="$(notdir $(basename $(SRAM_LEFS)))" \
	    $(PNR_EXE) -no_init -threads 4 -exit $(LEVEL_DIR)/views.tcl > $(VIEWS)/$$corner.log 2>&1 || exit 1; \
	done
	ls -l $(VIEWS)
