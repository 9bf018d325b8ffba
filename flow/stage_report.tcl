# Loaded by the stock flow's run target with STAGE (such as 3_place) and
# STAGE_OUT set.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc
set out $::env(STAGE_OUT)

# Routed stages are extracted, the global route is estimated by its routes,
# and the others by placement.
if {[regexp {^(5_route|6_)} $::env(STAGE)]} {
  # Extracted once and read into each corner: extracted alone, the slow corner
  # read hold 45 ps worse and setup 70 ps better than the sign-off timing.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $out/$::env(STAGE_NAME).spef
  write_spef $spef
  foreach corner {slow fast} { read_spef -corner $corner $spef }
} elseif {$::env(STAGE) eq "5_1_grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# LAYOUT
write_def $out/$::env(STAGE_NAME).def

# TIMING
set summary [open $out/$::env(STAGE_NAME)_timing.txt w]
foreach corner {slow fast} {
  puts $summary [format "%-5s setup WNS %9.1f ps  TNS %12.1f ps  hold WNS %9.1f ps" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner]]
}
close $summary
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $out/$::env(STAGE_NAME)_paths.txt
report_checks -path_delay max -group_path_count 100000 -slack_max 0 -format end -digits 1 \
  > $out/$::env(STAGE_NAME)_failing.txt
report_checks -path_delay min -group_path_count 20 -digits 1 \
  > $out/$::env(STAGE_NAME)_hold_paths.txt

# FAILING ENDPOINTS BY UNIT
# A unit is the first level of the endpoint's name, with the bank index
# dropped, and for a bank also the submodule. Each unit's worst path is
# written out in full.
set units [dict create]
set file [open $out/$::env(STAGE_NAME)_failing.txt]
foreach line [split [read $file] \n] {
  if {[regexp {^max_delay/setup group (.*)$} $line -> group]} continue
  if {![regexp {^(\S+) \(([^)]*)\)\s+[-\d.]+\s+[-\d.]+\s+(-[\d.]+)} $line -> endpoint kind slack]} continue
  set name [string map {\\ ""} $endpoint]
  set parts [split [lindex [split $name /] 0] .]
  if {$kind in {output input}} {
    set unit ports
  } elseif {[llength $parts] == 1} {
    set unit top
  } else {
    set unit [regsub {\[\d+\]} [lindex $parts 0] {[*]}]
    if {[string match gen_bank* $unit] && [llength $parts] > 3} { append unit .[lindex $parts 2] }
  }
  if {![dict exists $units $unit]} { dict set units $unit [list 0 0.0 $endpoint] }
  lassign [dict get $units $unit] count worst worst_endpoint
  if {$slack < $worst} { set worst $slack; set worst_endpoint $endpoint }
  dict set units $unit [list [incr count] $worst $worst_endpoint]
}
close $file

set by_unit [open $out/$::env(STAGE_NAME)_units.txt w]
puts $by_unit [format "%-28s %9s %9s  %s" unit endpoints "worst ps" "worst endpoint"]
set ranked [lsort -real -index {1 1} -stride 2 $units]
foreach {unit entry} $ranked {
  puts $by_unit [format "%-28s %9d %9.1f  %s" $unit {*}$entry]
}
close $by_unit

set worst_paths [open $out/$::env(STAGE_NAME)_unit_paths.txt w]
close $worst_paths
foreach {unit entry} $ranked {
  set endpoint [lindex $entry 2]
  set pins [get_pins -quiet $endpoint]
  if {![llength $pins]} { set pins [get_ports -quiet [lindex [split $endpoint " "] 0]] }
  report_checks -path_delay max -to $pins -fields {slew cap fanout} -digits 1 >> $out/$::env(STAGE_NAME)_unit_paths.txt
}

# CLOCKS
if {[regexp {^[456]_} $::env(STAGE)]} {
  source $::env(WINDLASS_ROOT)/flow/clock_report.tcl
}
