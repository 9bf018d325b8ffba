# CORE CLOCK
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# FABRIC CLOCK
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# MODE
# Functional mode runs with the clock gates and reset synchronizers in use.
set_case_analysis 0 [get_ports test_mode]
# Functional mode never shifts the scan chains.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# SLEW LIMIT
# The kit's cells limit each of their pins to 320 ps, and the SRAMs' views as
# the flow reads them limit their inputs to the 227 ps of their tables. The
# bank's view gives its input pins no limit, and the timer applies a view's
# default limit to output pins only, so the kit's limit is set for every pin.
set_max_transition 320 [current_design]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they get twice the derate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256 */fakeram7_256x32 */fakeram7_256x34}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# WEST REQUEST PORTS
set_input_delay {*}$core -max 410 [get_ports -filter "direction == input" west*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" west*]
set_output_delay {*}$core -max 410 [get_ports -filter "direction == output" west*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" west*]

# EAST RESPONSE PORTS
set_input_delay {*}$core -max 360 [get_ports -filter "direction == input" rsp*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" rsp*]
set_output_delay {*}$core -max 360 [get_ports -filter "direction == output" rsp*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" rsp*]

# EAST MEMORY PORT
set_input_delay {*}$core -max 480 [get_ports -filter "direction == input" mem_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" mem_*]
set_output_delay {*}$core -max 480 [get_ports -filter "direction == output" mem_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" mem_*]

# AHB-LITE CONTROL PORT
set_input_delay {*}$fabric -max 1200 [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$fabric -min 0 [get_ports -filter "direction == input" ahb_*]
set_output_delay {*}$fabric -max 1200 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fabric -min 0 [get_ports -filter "direction == output" ahb_*]

# CLOCK CROSSINGS
# Configuration and status cross between clk and hclk in request and
# acknowledge handshakes, and the data is held until it is acknowledged.
# Each crossing is bounded to one core period, and hold is not checked.
set_max_delay -ignore_clock_latency 909 -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency 909 -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# POWER-LOSS INPUT
# pl_fail is asynchronous and enters a two-flop synchronizer. Its wire is
# bounded to one core period, and hold is not checked.
set_max_delay -ignore_clock_latency 909 -from [get_ports pl_fail]
set_false_path -hold -from [get_ports pl_fail]

# RESETS
# rst_n and hresetn assert asynchronously and are released by their reset
# synchronizers, whose first stage may go metastable. Each wire is bounded to
# one period of its clock, and removal is not checked.
set_max_delay -ignore_clock_latency 909 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 2500 -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# TEST PORTS
# Scan data moves only in shift mode. Here the scan ports get a fifth of the
# core period, so that no port is left untimed.
set_input_delay {*}$core -max 182 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 182 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
