# SCAN SHIFT CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Shift mode holds every clock gate open and moves the chains on every edge.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# The reset stays released while the chains shift, and its paths are timed
# in functional mode.
set_case_analysis 1 [get_ports rst_n]

# DRIVERS AND LOADS
# The timing views are written from a copy of this file without the driving
# cell.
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

# PORT DELAYS
# Every port but the clock and the held ones gets a fifth of the shift period
# on its side.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set shift_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {test_mode scan_en rst_n}} { lappend shift_inputs $port }
}

set_input_delay {*}$core -max 2000 $shift_inputs
set_input_delay {*}$core -min 0 $shift_inputs
set_output_delay {*}$core -max 2000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
