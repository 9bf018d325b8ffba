# LATE OUTPUT PATHS
# After repair, a core register that still launches a late output path is
# moved to a tap up to 20 ps before the mean arrival of clk, inside the 30 ps
# that sign-off allows for registers on port paths. Uses the procs of
# clock_taps.tcl. The fabric ports have budgets of over a period and need none.
estimate_parasitics -placement
set ::skewed 0
set times {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set time [tap_arrival $pin]
  if {$time ne ""} { lappend times $time }
}
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set core_registers [dict create]
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  dict set core_registers [get_full_name [$pin instance]] 1
}
foreach port [all_outputs] {
  if {[get_property $port slack_max] >= 0} continue
  foreach cell [get_fanin -to $port -startpoints_only -only_cells] {
    if {![dict exists $core_registers [get_full_name $cell]]} continue
    set inst [db_inst [get_full_name $cell]]
    set pin [sta_pin [$inst findITerm CLK]]
    set time [tap_arrival $pin]
    if {$time eq "" || $time < $mean - 15.0} continue
    set after [retap [$inst findITerm CLK] $pin [expr {$mean - 20.0}] [expr {$mean - 12.0}]]
    if {$after < $time} { incr ::skewed }
    puts [format "%-40s %-20s %+6.1f ps to %+6.1f ps from the mean" [get_full_name $cell] [get_full_name $port] \
      [expr {$time - $mean}] [expr {$after - $mean}]]
  }
}
puts "Registers of late output paths moved earlier: $::skewed"
