# DESIGN
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)

# ACTIVITY
# The dump holds the window alone.
set name $::env(POWER_RUN)
set out $::env(POWER_OUT)
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation > $out/$name.annotation.txt

# POWER
report_power -digits 4 > $out/$name.power.txt
report_power -digits 4 -format json > $out/$name.power.json

# Instance powers, for the IR estimate
if {[info exists ::env(POWER_INSTANCES)]} {
  set scene [sta::cmd_scene]
  set file [open $::env(POWER_INSTANCES) w]
  puts $file "instance,master,internal,switching,leakage,total"
  foreach inst [get_cells *] {
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    puts $file "[get_full_name $inst],[get_property $inst ref_name],$internal,$switching,$leakage,$total"
  }
  close $file
}
