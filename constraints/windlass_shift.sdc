# SCAN SHIFT CLOCKS
# Both clocks shift at 100 MHz from their own ports and are timed together.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# MODE
# Shift mode holds every clock gate open and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Shift mode moves the scan chains on every edge.
set_case_analysis 1 [get_ports scan_en]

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

# PORT DELAYS
# Every synchronous port gets a fifth of the shift period on its side.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
set core_inputs [get_ports -filter "direction == input" {west* rsp* mem_* scan_in* rst_n}]
set core_outputs [get_ports -filter "direction == output" {west* rsp* mem_* scan_out*}]
set fabric_inputs [get_ports -filter "direction == input" {ahb_* hresetn}]
set fabric_outputs [get_ports -filter "direction == output" ahb_*]

set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$fabric -max 2000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 2000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# POWER-LOSS INPUT
# pl_fail is asynchronous and enters a two-flop synchronizer. Its wire is
# bounded to one core period, and hold is not checked.
set_max_delay -ignore_clock_latency 909 -from [get_ports pl_fail]
set_false_path -hold -from [get_ports pl_fail]

# CLOCK CROSSINGS
# Both clocks shift together from one tester clock. A chain passes from one
# clock to the other only through a lockup latch into a scan input, and that
# path stays timed. With scan_en high every scan flop stores its scan input,
# so the value at a D pin is never stored in shift; the flops outside the
# chains are synchronizer stages, whose inputs cross asynchronously in
# functional mode and are not observed in shift. The functional crossings
# between the clocks are therefore not checked for hold at the D pins where
# they end. These are the control registers' receiving registers of each
# clock, and only paths from the other clock are excepted.
set fabric_receivers [get_pins {u_regs.status_q*/D u_regs.u_handshake.u_core_reset_sync.meta*/D
  u_regs.u_handshake.u_acknowledge_sync.meta*/D}]
set core_receivers [get_pins {u_regs.epoch_interval*/D u_regs.command_q*/D u_regs.ecc_inject*/D
  u_regs.u_handshake.u_request_sync.meta*/D}]
set_false_path -hold -from [get_clocks clk] -to $fabric_receivers
set_false_path -hold -from [get_clocks hclk] -to $core_receivers

# RESETS
# Both resets stay released while the chains shift: a reset would clear the
# flops that hold the shifted bits. Their paths are timed in functional mode.
set_case_analysis 1 [get_ports {rst_n hresetn}]
