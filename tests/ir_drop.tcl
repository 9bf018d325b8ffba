# DESIGN
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(IR_DEF)

# LAYER RESISTANCE
# The platform gives M8 and M9 no resistance, which stops the analysis, so
# they take the values of the extraction rules.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# INSTANCE POWERS
# Each line is INSTANCE,WATTS. Every cell that draws power is listed, so none
# falls back to the default activity.
set file [open $::env(IR_POWERS)]
gets $file
set count 0
while {[gets $file line] >= 0} {
  lassign [split $line ,] name watts
  set_pdnsim_inst_power -inst $name -power $watts
  incr count
}
close $file
puts "instance powers set: $count"

# SUPPLIES
set supply $::env(IR_SUPPLY)
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

set out $::env(IR_OUT)
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $out/[string tolower $net].vsrc \
    -voltage_file $out/[string tolower $net].voltage.csv -error_file $out/[string tolower $net].errors.txt
}
