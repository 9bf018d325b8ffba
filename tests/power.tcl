# DESIGN
# The flat final netlist, with the top's parasitics and the block's read once
# for each copy under its path. It is linked from the cells' and SRAMs'
# Liberty views alone, as flat timing is, so that every copy is linked from
# the block's netlist and keeps its instance path.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
if {[catch {link_design -no_black_boxes $::env(POWER_TOP)} linked] || !$linked} {
  puts "ERROR: $::env(POWER_TOP) does not link: $linked"
  exit 1
}

set copies [get_cells -quiet * -filter "ref_name == $::env(POWER_BLOCK)"]
if {[llength $copies] != $::env(POWER_COPIES)} {
  puts "ERROR: [llength $copies] copies of $::env(POWER_BLOCK), not $::env(POWER_COPIES)"
  exit 1
}
read_spef $::env(POWER_SPEF)
foreach copy $copies {
  read_spef -path [get_full_name $copy] $::env(POWER_BLOCK_SPEF)
}
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# ACTIVITY
# The dump holds the window alone.
set name $::env(POWER_RUN)
set out $::env(POWER_OUT)
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation > $out/$name.annotation.txt

# POWER
report_power -digits 4 > $out/$name.power.txt
report_power -digits 4 -format json > $out/$name.power.json

# Instance powers of every leaf cell, for the IR estimate
if {[info exists ::env(POWER_INSTANCES)]} {
  set scene [sta::cmd_scene]
  set file [open $::env(POWER_INSTANCES) w]
  puts $file "instance,master,internal,switching,leakage,total"
  foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical]} continue
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    puts $file "[get_full_name $inst],[get_property $inst ref_name],$internal,$switching,$leakage,$total"
  }
  close $file
}
