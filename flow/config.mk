WINDLASS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
# The level laid out: windlass, or the bank, whose settings follow at the end.
FLOW_LEVEL ?= windlass
WINDLASS_BUILD ?= $(WINDLASS_ROOT)/build/$(FLOW_LEVEL)
export WINDLASS_ROOT WINDLASS_BUILD FLOW_LEVEL

# DESIGN
export DESIGN_NAME = $(FLOW_LEVEL)
export DESIGN_NICKNAME = $(FLOW_LEVEL)
export PLATFORM = asap7

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(WINDLASS_BUILD)/synth/$(FLOW_LEVEL).v
export SDC_FILE = $(WINDLASS_ROOT)/constraints/$(FLOW_LEVEL)_func.sdc
# The post-CTS hook sources the SDC again, when SDC_FILE is no longer set.
export WINDLASS_SDC = $(SDC_FILE)

# LIBRARIES
export LAYER_PARASITICS_FILE = $(WINDLASS_ROOT)/flow/parasitics.tcl
# The first threshold gives the clock buffers, ties, taps and fill.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
SRAMS = fakeram_256x128 fakeram7_256x256 fakeram7_256x32 fakeram7_256x34
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
# The SRAMs' timing views are the build's copies with a slew limit on each
# input pin (flow/sram_views.py).
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(WINDLASS_ROOT)/build/kit/$(sram).lib)
# Repair sees both corners. The SRAMs have one view, used at both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
-include $(WINDLASS_BUILD)/floorplan/floorplan.mk
export FOOTPRINT_TCL = $(WINDLASS_BUILD)/floorplan/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export POST_FLOORPLAN_TCL = $(WINDLASS_ROOT)/flow/scan_replace.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_DETAIL_PLACE_TCL = $(WINDLASS_ROOT)/flow/place_repair.tcl

# CLOCK TREE
# Port budgets follow the built tree, so timing is repaired after the SDC is
# read again in each level's hook.
export SKIP_CTS_REPAIR_TIMING = 1
# Buffers of the tree when the tree builder takes the stock options. With
# every size offered it chose BUFx24, and the bank's run r31 could not
# legalize its delay buffers beside the clock pin's port registers.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(WINDLASS_ROOT)/flow/global_route.tcl
# The router's overflow still falls after the stock 30 rounds.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose
# The ASAP7 technology LEF has no antenna rules.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# FINISH
export PRE_FINAL_REPORT_TCL = $(WINDLASS_ROOT)/flow/final_report.tcl

# LEVELS
# Each level names its own grid and its placement and clock tree hooks.
ifeq ($(FLOW_LEVEL),bank)
include $(WINDLASS_ROOT)/flow/bank/config.mk
else
include $(WINDLASS_ROOT)/flow/windlass/config.mk
endif
