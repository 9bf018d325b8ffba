# LIBRARIES
# Every bank copy is a block with the bank level's abstract and its timing
# view at each corner.
BANK_VIEWS ?= $(WINDLASS_ROOT)/build/bank/views
export BANK_VIEWS
export ADDITIONAL_LEFS += $(BANK_VIEWS)/bank.lef
export ADDITIONAL_LIBS += $(BANK_VIEWS)/bank_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach sram,$(SRAMS),$(WINDLASS_ROOT)/build/kit/$(sram).lib) \
  $(BANK_VIEWS)/bank_FF.lib

# FLOORPLAN
export PDN_TCL = $(WINDLASS_ROOT)/flow/windlass/pdn.tcl
export POST_FLOORPLAN_TCL = $(WINDLASS_ROOT)/flow/windlass/post_floorplan.tcl

# PLACEMENT
# scan_en and test_mode get their trees after global placement, and the
# chains are joined to the banks' segments after the clock tree.
export POST_GLOBAL_PLACE_TCL = $(WINDLASS_ROOT)/flow/test_trees.tcl

# Setup repair after placement takes each clock gate's clock this far (ps)
# ahead of its registers, as r45's tree clocked them: inferred gates 93 ps on
# the mean, the SRAM gates 100 to 200 ps, the bank gates 330 ps.
export CLOCK_GATE_LEAD = 90
export SRAM_GATE_LEAD = 150
export BANK_GATE_LEAD = 330

# CLOCK TREE
# The bank and SRAM clock gates get a branch of their own beside the macros,
# and the top's far clock gates move to their flops, before the tree is built
# (r38).
export PRE_CTS_TCL = $(WINDLASS_ROOT)/flow/windlass/pre_cts.tcl
export POST_CTS_TCL = $(WINDLASS_ROOT)/flow/windlass/post_cts.tcl
# The bank's synthesized netlist gives its scan flops, and so the length of
# its scan segments.
BANK_NETLIST ?= $(WINDLASS_ROOT)/build/bank/synth/bank.v
export BANK_NETLIST

# FINISH
# The bank's layout is merged into every copy.
BANK_GDS ?= $(WINDLASS_ROOT)/build/bank/final.gds
export ADDITIONAL_GDS += $(BANK_GDS)

# ROUTING
# The top's repair after detailed routing keeps margins for sign-off's
# extraction, where the layout tool repairs after routing.
ifneq ($(POST_DETAIL_ROUTE_TCL),)
export POST_DETAIL_ROUTE_TCL = $(WINDLASS_ROOT)/tools/route_repair_top.tcl
endif
# Where OpenROAD stands in, the global router's overflow at the top fell from
# 19,232 to 13,696 tracks over rounds 5 to 10 and then by little a round, at
# three to five minutes each (r35), so it stops after ten and the detailed
# router takes the rest. With that overflow each of the detailed router's
# iterations takes about 22 minutes on 14 threads, and the first two left
# 95,242 and then 51,777 violations (r35). It stops after those two, so that
# the top reaches GDS within a working day; the layout is not clean either
# way. The layout tool routes the top with the stock settings (r55).
ifeq ($(PNR_TOOL),openroad)
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
export DETAILED_ROUTE_END_ITERATION = 1
endif
