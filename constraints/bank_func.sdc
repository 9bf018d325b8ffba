# CORE CLOCK
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional mode runs with the clock gates in use and never shifts.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
# The timing views are written from a copy of this file without the driving
# cell, which would otherwise be counted into every arc of the view.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# SLEW LIMIT
# The kit's cells limit each of their pins to 320 ps, and the SRAMs' views as
# the flow reads them limit their inputs to the 227 ps of their tables. The
# timer applies a view's default limit to output pins only, so the kit's
# limit is set for every pin here.
set_max_transition 320 [current_design]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they get twice the derate.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x32 */fakeram7_256x34}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# PORT BUDGETS
# Every port but the clock and the two test controls is timed against clk,
# the scan data ports included. Inputs arrive 545 ps and outputs are taken
# 591 ps after the mean clock arrival, which leaves the top 60% and 65% of
# the period for the spine.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set spine_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {test_mode scan_en}} { lappend spine_inputs $port }
}

set_input_delay {*}$core -max 545 $spine_inputs
set_input_delay {*}$core -min 0 $spine_inputs
set_output_delay {*}$core -max 591 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
