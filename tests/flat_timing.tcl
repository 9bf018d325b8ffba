# DESIGN
# Linked from the cells' and SRAMs' views alone, so that each block is read
# as its own netlist and not as its timing view. The linker needs their LEF
# views as well.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
if {[catch {link_design -hier $::env(TOP)} message]} {
  puts "FAIL: $::env(TOP) does not link: $message"
  exit 1
}

set out $::env(OUT)
set name $::env(MODE)_$::env(CORNER)
set summary [open $out/$name.summary.txt w]

# BLOCK COPIES
# The hierarchical link gives every copy but the first a module of its own,
# named after the block and the copy.
set copies [get_cells -quiet * -filter "is_hierarchical == 1 && ref_name =~ $::env(BLOCK)*"]
set wanted $::env(BLOCK_COPIES)
puts $summary "copies [llength $copies] of $::env(BLOCK), $wanted wanted"
if {[llength $copies] != $wanted} {
  close $summary
  puts "FAIL: [llength $copies] copies of $::env(BLOCK) in $::env(TOP), not $wanted"
  exit 1
}

# PARASITICS
# The top's file first, then the block's file once for each copy, under the
# copy's own path.
read_spef $::env(TOP_SPEF)
foreach copy $copies {
  read_spef -path [get_full_name $copy] $::env(BLOCK_SPEF)
}

# Drivers without parasitics are counted only where they have a load.
# Outputs that the flow left unconnected have no wires to extract.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing 0
set examples {}
foreach line [split $annotation \n] {
  set pin_name [string trim $line]
  if {$pin_name eq "" || [string match Found* $pin_name]} continue
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] || [llength [get_ports -quiet -of_objects $net]]} {
    incr missing
    if {[llength $examples] < 5} { lappend examples $pin_name }
  }
}
puts $summary "unannotated drivers with loads $missing $examples"

# CONSTRAINTS
# The port budgets count from the mean clock arrival, as after the tree.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# SLACK
set setup [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
puts $summary [format "slack setup %.1f tns %.1f hold %.1f hold_tns %.1f" $setup $tns $hold $hold_tns]

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/$name.setup_paths.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/$name.hold_paths.txt
report_checks -path_delay max -group_path_count 100000 -slack_max 0 -format end -digits 1 > $out/$name.setup_failing.txt
report_checks -path_delay min -group_path_count 100000 -slack_max 0 -format end -digits 1 > $out/$name.hold_failing.txt
check_setup -verbose -no_clock > $out/$name.unclocked.txt

# CLOCK ARRIVAL BY LEVEL
# The latency at every register clock pin, split by level: the top's own
# registers, and each copy of the block. Macro clock pins are listed apart.
set copy_names [lmap copy $copies { get_full_name $copy }]
set latencies [open $out/$name.latency.csv w]
puts $latencies "clock,level,kind,pin,early,late"
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set pin_name [get_full_name $pin]
    set level top
    if {[regexp {^(.*?)/} $pin_name -> head] && $head in $copy_names} {
      set level $head
    }
    set kind [expr {[get_property [get_cells -of_objects $pin] is_macro] ? "macro" : "register"}]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $latencies "$clock_name,$level,$kind,$pin_name,$early,$late"
  }
}
close $latencies
report_clock_skew -digits 1 > $out/$name.skew.txt
report_clock_skew -hold -digits 1 >> $out/$name.skew.txt
close $summary
puts "session $name done"
