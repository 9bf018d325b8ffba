# Loaded by the stock flow's run target with ECO_RESULTS and ECO_EDITS set.
# Writes 6_1_fill.odb and its SDCs into ECO_RESULTS, where the stock final
# report and GDS merge take them up.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# EDITS
# Each edit script changes the netlist or placement and appends the names of
# the nets whose pins it changed to ::eco_nets. Fill is taken out first, so
# that new cells find room.
set ::eco_nets {}
set edits [lsearch -all -inline -not $::env(ECO_EDITS) ""]
if {[llength $edits]} {
  remove_fillers
  global_route -start_incremental
  foreach edit $edits {
    puts "ECO edit $edit"
    source $edit
  }
  detailed_placement
  check_placement -verbose

  # REROUTE
  # Only the listed nets lose their wires; the router keeps the rest.
  foreach name [lsort -unique $::eco_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "ECO net $name is not in the design" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
}
# Cells that the flow's scripts created after the grid (test trees, lockup
# latches) have their supply pins tied here. In r35 with OpenROAD standing
# in, 2,764 of them were on no net. OpenROAD skips untouchable cells, so
# they are freed for the connection and marked again after it.
set untouchable {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend untouchable $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $untouchable { $inst setDoNotTouch 1 }
puts "ECO: supply pins tied, [llength $untouchable] untouchable cells among them"
puts "ECO: [llength $edits] edit scripts, [llength [lsort -unique $::eco_nets]] nets rerouted"

# RESULTS
check_placement -verbose
write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc
# The stock final report reads 6_final.sdc, which its own rule would copy
# from a routing result that this variant does not have.
write_sdc -no_timestamp $::env(ECO_RESULTS)/6_final.sdc
