# EQUIVALENCE
# The synthesis runs again with its stages and hints, which guide the proof and
# leave the netlist as it was. The prover refuses a path through a symbolic
# link, so the job holds real paths, with each input one folder below it.
# Each level is proved on its own: the bank against its RTL, and the top with
# every bank copy a black box, whose pins the reference's box file gives.
# make equiv proves the bank, then the top. The box pins are compared too, so
# the bank copies' scan inputs in the top's netlist are tied low as in the
# RTL: the chains through them are judged by scan-shift.
EQUIV_LEVEL ?= windlass
EQUIV_DIR ?= $(CHECKS_BUILD)/equiv/$(EQUIV_LEVEL)
EQUIV_RTL ?= $(if $(filter bank,$(EQUIV_LEVEL)),$(shell python3 flow/bank/rtl_files.py --top bank $(sort $(wildcard rtl/*.sv))),$(FLOW_RTL))
EQUIV_NETLIST ?= $(CHECKS_BUILD)/layout/$(EQUIV_LEVEL).v
EQUIV_BUILD = $(if $(filter bank,$(EQUIV_LEVEL)),$(BANK_LEVEL_BUILD),$(TOP_LEVEL_BUILD))
EQUIV_DESIGN = $(if $(filter bank,$(EQUIV_LEVEL)),designs/bank.json,design.json)
EQUIV_BOXES = $(if $(filter bank,$(EQUIV_LEVEL)),,bank)
EQUIV_BOX_LIBS = $(if $(EQUIV_BOXES),$(wildcard $(BANK_VIEWS)/bank_SS.lib))
# The kept units are the top's own (the column merges), which the bank has not.
EQUIV_KEEP_MODULES = $(if $(filter bank,$(EQUIV_LEVEL)),,$(TOP_KEEP_MODULES))
EQUIV_BUDGET_S ?= 1800
EQUIV_THREADS ?= 4
EQUIV_JOB = $(realpath $(EQUIV_DIR))/run/job.yaml
EQUIV_LIBS = $(foreach vt,L R SL,$(foreach group,AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  OA_$(vt)VT_SS_nldm_211120.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
  $(foreach macro,fakeram_256x128 fakeram7_256x256 fakeram7_256x32 fakeram7_256x34,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Scan is compared in functional mode. The scan swap also joins test_mode to
# the test enable of the inferred clock gates, which the RTL does not have.
EQUIV_HOLD ?= scan_en=0 test_mode=0
EQUIV_REMOVED_PORTS ?= scan_out

.PHONY: equiv-job equiv-bank equiv-windlass
equiv: equiv-job
ifeq ($(origin EQUIV_LEVEL),file)
equiv: equiv-bank
endif

equiv-bank equiv-windlass:
	$(MAKE) --no-print-directory equiv EQUIV_LEVEL=$(patsubst equiv-%,%,$@)

equiv-job: SYNTH_SCRIPT = $(TOOLS_DIR)equiv_synth.tcl
equiv-job: SYNTH_RTL = $(EQUIV_RTL)
equiv-job: SYNTH_SDC = constraints/$(EQUIV_LEVEL)_func.sdc
equiv-job: SYNTH_OUT = $(EQUIV_DIR)/synth
equiv-job: SYNTH_TOP = $(EQUIV_LEVEL)
equiv-job: SYNTH_BLACKBOX = $(EQUIV_BOXES)
equiv-job: SYNTH_BLOCK_LIBS = $(EQUIV_BOX_LIBS)
equiv-job: SYNTH_THREADS = $(EQUIV_THREADS)
equiv-job: SYNTH_KEEP_MODULES = $(EQUIV_KEEP_MODULES)
equiv-job: export EQUIV_STAGES = $(abspath $(EQUIV_DIR))/stages
equiv-job: export EQUIV_HINTS = $(abspath $(EQUIV_DIR))/run/in/hints
equiv-job:
	@test -n "$(EQUIV_DIR)" && test -s "$(EQUIV_NETLIST)"
	rm -rf $(EQUIV_DIR)/stages $(EQUIV_DIR)/run
	mkdir -p $(EQUIV_DIR)/run/in
	$(run_synthesis)
	@cmp -s $(SYNTH_OUT)/$(EQUIV_LEVEL).v $(EQUIV_BUILD)/synth/$(EQUIV_LEVEL).v \
	  || echo "note: $(EQUIV_BUILD)/synth/$(EQUIV_LEVEL).v is not the synthesis of this RTL, so the hints may not fit"
	$(SYNTH_EXE) ref --top $(EQUIV_LEVEL) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(EQUIV_BOXES)) \
	  --ignore-assertions $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) --findings $(EQUIV_DIR)/findings.txt \
	  -o $(EQUIV_DIR)/run/in/reference.v $(EQUIV_RTL) > $(EQUIV_DIR)/reference.log 2>&1
	python3 $(TOOLS_DIR)equiv_job.py --design $(EQUIV_DESIGN) --reference $(EQUIV_DIR)/run/in/reference.v \
	  --findings $(EQUIV_DIR)/findings.txt --netlist $(EQUIV_NETLIST) --netlist-copy $(EQUIV_DIR)/run/in/netlist.v \
	  --hints $(EQUIV_DIR)/run/in/hints --lib $(EQUIV_LIBS) --remove-port $(EQUIV_REMOVED_PORTS) \
	  --constant $(EQUIV_HOLD) --budget $(EQUIV_BUDGET_S) --job $(EQUIV_DIR)/run/job.yaml
	echo "threads: $(EQUIV_THREADS)" >> $(EQUIV_DIR)/run/job.yaml
	$(if $(EQUIV_BOXES),python3 tests/box_scan_inputs.py --netlist $(EQUIV_DIR)/run/in/netlist.v --block bank --width 4)

# FOUR-STATE SIMULATION
# $(call four_state,FILE LIST,TOP,OPTIONS) gives the command of one run.
four_state = $(SIM_EXE) sim -f $(1) --top $(2) --seed $(SIM_SEED) $(3)

# Netlists run from X with the kit's cell models, without their timing.
FOUR_STATE_NETLIST = -nospecify

# POWER AND IR DROP
# The flat final netlist runs the testbench in the simulator for activity, and
# the place-and-route tool reports power at TT on it with both levels'
# parasitics. It then solves the top's grid with each bank copy's grid and
# cells laid into it, and the bank's grid once for each copy, for IR drop.
POWER_DIR ?= $(CHECKS_BUILD)/power
IR_DIR ?= $(CHECKS_BUILD)/ir
POWER_NETLISTS ?= $(TOP_LEVEL_BUILD)/final.v $(BANK_LEVEL_BUILD)/final.v
POWER_SPEF ?= $(TOP_LEVEL_BUILD)/final.spef
POWER_BANK_SPEF ?= $(BANK_LEVEL_BUILD)/final.spef
POWER_DEF ?= $(TOP_LEVEL_BUILD)/final.def
POWER_BANK_DEF ?= $(BANK_LEVEL_BUILD)/final.def
POWER_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(SRAM_LEFS)
POWER_LIBS = $(foreach vt,L R SL,$(foreach group,AO_$(vt)VT_TT_nldm_211120.lib.gz INVBUF_$(vt)VT_TT_nldm_220122.lib.gz \
  OA_$(vt)VT_TT_nldm_211120.lib.gz SIMPLE_$(vt)VT_TT_nldm_211120.lib.gz SEQ_$(vt)VT_TT_nldm_220123.lib,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
  $(foreach macro,fakeram_256x128 fakeram7_256x256 fakeram7_256x32 fakeram7_256x34,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
IR_DUTY ?= $(CHECKS_BUILD)/idle_enables/logs/workload.log
POWER_SCOPE ?= power_harness/tb/dut
IR_BUMP_PITCH ?= 50
# Bank copies drawn at their own supply pins, as the solver draws a block,
# which the check must refuse. Only the bad case names any.
IR_AT_PINS ?=

.PHONY: power ir
power:
	@VERILATE="$(VERILATE)" OPENROAD_EXE=$(FLAT_STA) LEF_FILES="$(POWER_LEFS)" LIB_FILES="$(POWER_LIBS)" POWER_SCOPE=$(POWER_SCOPE) \
	  POWER_NETLISTS="$(POWER_NETLISTS)" POWER_TOP=windlass POWER_BLOCK=bank POWER_COPIES=8 \
	  POWER_SPEF=$(POWER_SPEF) POWER_BLOCK_SPEF=$(POWER_BANK_SPEF) POWER_DEFS="$(POWER_DEF) $(POWER_BANK_DEF)" \
	  tests/power.sh $(POWER_DIR)

ir:
	@OPENROAD_EXE=$(PNR_EXE) PLATFORM_DIR=$(PLATFORM_DIR) LEF_FILES="$(POWER_LEFS)" \
	  BANK_LEF=$(BANK_LEVEL_BUILD)/views/bank.lef SRAM_LEFS="$(SRAM_LEFS)" IR_BUMP_PITCH=$(IR_BUMP_PITCH) \
	  IR_AT_PINS="$(IR_AT_PINS)" \
	  tests/ir.sh $(IR_DIR) $(POWER_DEF) $(POWER_BANK_DEF) $(POWER_DIR)/workload.instances.csv $(IR_DUTY)

# FLAT TIMING
# Both levels' final netlists and parasitics, linked without the bank's
# timing view, in the place-and-route tool. Each session has one mode and one
# corner, and two run side by side on two threads each. FLAT_TOP=bank times
# the bank alone.
# Where OpenROAD stands in, OpenSTA times instead. OpenROAD's hierarchical
# link leaves every net through a bank pin without the bank's part of its
# parasitics (19,145 drivers on r35), while OpenSTA joins both parts at the pin.
FLAT_STA ?= $(if $(PNR_STAND_IN),sta,$(PNR_EXE))
FLAT_DIR ?= $(CHECKS_BUILD)/flat_timing
FLAT_TOP ?= windlass
TOP_LEVEL_BUILD ?= build/windlass
BANK_LEVEL_BUILD ?= build/bank
FLAT_TOP_BUILD = $(if $(filter bank,$(FLAT_TOP)),$(BANK_LEVEL_BUILD),$(TOP_LEVEL_BUILD))
FLAT_TOP_NETLIST ?= $(FLAT_TOP_BUILD)/final.v
FLAT_TOP_SPEF ?= $(FLAT_TOP_BUILD)/final.spef
FLAT_BANK_NETLIST ?= $(BANK_LEVEL_BUILD)/final.v
FLAT_BANK_SPEF ?= $(BANK_LEVEL_BUILD)/final.spef
FLAT_COPIES = $(if $(filter bank,$(FLAT_TOP)),0,8)
FLAT_SDC_FUNC ?= constraints/$(FLAT_TOP)_func.sdc
FLAT_SDC_SHIFT ?= constraints/$(FLAT_TOP)_shift.sdc
corner_libs = $(foreach vt,L R SL,$(foreach group,AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  OA_$(vt)VT_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
  $(SRAM_LIBS)

.PHONY: flat-timing flat-clocks
flat-timing flat-clocks: sram-views
	@STA=$(FLAT_STA) THREADS=2 LIBS_SS="$(call corner_libs,SS)" LIBS_FF="$(call corner_libs,FF)" \
	  TOP=$(FLAT_TOP) TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) BLOCK=bank BLOCK_COPIES=$(FLAT_COPIES) \
	  BLOCK_NETLIST=$(FLAT_BANK_NETLIST) BLOCK_SPEF=$(FLAT_BANK_SPEF) SDC_FUNC=$(FLAT_SDC_FUNC) SDC_SHIFT=$(FLAT_SDC_SHIFT) \
	  tests/flat_timing.sh $@ $(FLAT_DIR)
