# Run by the place-and-route tool with VIEW_CORNER (SS, TT or FF), VIEW_LEFS,
# VIEW_DEF, VIEW_SPEF, VIEW_SDC, VIEW_TOP, VIEW_MACROS and VIEWS set.

# LIBRARIES OF ONE CORNER
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
foreach vt {L R SL} {
  foreach group [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                      OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                      SEQ_${vt}VT_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
# The SRAMs have one view, used at every corner.
foreach macro $::env(VIEW_MACROS) {
  read_liberty $::env(SRAM_VIEWS)/$macro.lib
}

# DESIGN
# Read from DEF, which every layout tool writes and reads alike.
foreach lef $::env(VIEW_LEFS) { read_lef $lef }
read_def $::env(VIEW_DEF)
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  source $::env(VIEW_PARASITICS)
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay min_max -format end -digits 1

# VIEWS
set top $::env(VIEW_TOP)
write_timing_model -library_name ${top}_$corner $::env(VIEWS)/${top}_$corner.lib
# The abstract blocks every layer that the bank uses, M1 to M5, but for its
# pins.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$top.lef
}
