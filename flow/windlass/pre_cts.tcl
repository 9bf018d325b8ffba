# MACRO CLOCK GATES
# The clock gate of each bank and SRAM is placed just outside the macro's
# edge beside its clock pin, 2 um out to clear the rows' halo. Placement had
# put six of the eight bank gates in the spine beside their enable logic, up
# to 230 um from their pins, and the clock wire from gate to pin then took up
# to six repeaters and 220 ps.
set clearance [ord::microns_to_dbu 2]
set macros [concat [get_cells -filter is_macro *] [get_cells -filter is_memory *]]
set bank_gates {}
set sram_gates {}
foreach macro $macros {
  set macro_inst [sta::sta_to_db_inst $macro]
  set clock_pin [$macro_inst findITerm clk]
  set gate [[[$clock_pin getNet] getFirstOutput] getInst]
  if {[get_property $macro is_memory]} {
    # An SRAM's clock pin loads 25 fF: the synthesized ICGx1 drove it at
    # 386 ps of slew and 219 ps of delay at global routing (r50), so the
    # gate's enable was clocked 200 ps ahead of the macro.
    regexp {_ASAP7_75t_(\w+)$} [[$gate getMaster] getName] -> vt
    $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_$vt]
  }
  set box [$macro_inst getBBox]
  lassign [$clock_pin getAvgXY] found x y
  set sides [list \
    [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $clearance}] $y] \
    [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $clearance}] $y] \
    [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $clearance}]] \
    [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $clearance}]]]
  lassign [lindex [lsort -integer -index 0 -stride 2 $sides] 1] x y
  $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] [expr {$y - [[$gate getMaster] getHeight] / 2}]
  if {[get_property $macro is_memory]} {
    lappend sram_gates [get_pins [$gate getName]/CLK]
  } else {
    lappend bank_gates [get_pins [$gate getName]/CLK]
  }
}
set macro_gate_names [lmap pin [concat $bank_gates $sram_gates] { get_full_name [$pin instance] }]

# CLOCK GATES OF THE TOP
# A clock gate more than 20 um from the centre of its loads is moved to that
# centre, or beside the nearest macro edge where the centre lies in a macro.
# The tree builder delays every flop to match the slowest gate's flops, and
# the slowest were word gates of the memory port and the epoch unit whose
# five or six flops lay 60 to 160 um from the gate.
set limit [ord::microns_to_dbu 20]
set macro_boxes [lmap macro $macros { [sta::sta_to_db_inst $macro] getBBox }]
foreach cell [get_cells -filter is_clock_gate *] {
  if {[get_full_name $cell] in $macro_gate_names} continue
  set gate [sta::sta_to_db_inst $cell]
  set loads [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lrange [$iterm getAvgXY] 1 2
  }]
  if {![llength $loads]} continue
  set x [expr {[tcl::mathop::+ {*}[lmap point $loads { lindex $point 0 }]] / [llength $loads]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $loads { lindex $point 1 }]] / [llength $loads]}]
  lassign [[$gate findITerm CLK] getAvgXY] found gate_x gate_y
  if {abs($x - $gate_x) + abs($y - $gate_y) <= $limit} continue
  foreach box $macro_boxes {
    set left [expr {$x - [$box xMin] + $clearance}]
    set right [expr {[$box xMax] + $clearance - $x}]
    set below [expr {$y - [$box yMin] + $clearance}]
    set above [expr {[$box yMax] + $clearance - $y}]
    if {min($left, $right, $below, $above) <= 0} continue
    if {min($left, $right) < min($below, $above)} {
      set x [expr {$left < $right ? [$box xMin] - $clearance : [$box xMax] + $clearance}]
    } else {
      set y [expr {$below < $above ? [$box yMin] - $clearance : [$box yMax] + $clearance}]
    }
  }
  $gate setLocation $x $y
}

# TEST SIGNAL TREES AGAIN
# The trees were built after global placement, before the gates above moved,
# and the leaves of test_mode then reached gates up to 165 um away. Both
# trees are built again on the gates' new places.
unset_dont_touch [get_cells -quiet {scan_en_tree_* test_mode_tree_*}]
source $::env(WINDLASS_ROOT)/flow/test_trees.tcl

# test_mode's loads are the clock gates and the banks' test pins, scattered
# over the die, and after the tree each bank's leaf also takes the four AND
# gates of the bank's scan outputs. Its leaves here are BUFx12f with 8 loads,
# not the shared script's BUFx4f with 16: with those a leaf reached over
# 100 um (r59), and with BUFx4f and 8 loads a bank's leaf still read 341 ps
# once the scan output gates were on it (r60).
proc build_tree {port_name} [string map {{$level == 0 ? 16 : 8} {$level == 0 ? 8 : 8} BUFx4f_ASAP7_75t_R BUFx12f_ASAP7_75t_R} [info body build_tree]]
unset_dont_touch [get_cells -quiet test_mode_tree_*]
build_tree test_mode

# The tree's root lies near the middle of the die and the port on the north
# edge, and repair left small buffers on that wire, the last at 348 ps of
# input slew (r61). The port drives a BUFx12f beside it, which drives one
# halfway to the root.
set port_box [[[ord::get_db_block] findBTerm test_mode] getBBox]
set port_at [list [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]] \
                  [ord::dbu_to_microns [expr {[$port_box yMin] - [ord::microns_to_dbu 3]}]]]
set root_loads [get_pins -of_objects [get_nets test_mode] -filter "direction == input"]
set root_box [[[sta::sta_to_db_pin [lindex $root_loads 0]] getInst] getBBox]
set root_at [list [ord::dbu_to_microns [$root_box xMin]] [ord::dbu_to_microns [$root_box yMin]]]
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net test_mode -load_pins $root_loads \
  -location [list [expr {([lindex $port_at 0] + [lindex $root_at 0]) / 2}] [expr {([lindex $port_at 1] + [lindex $root_at 1]) / 2}]] \
  -buffer_name test_mode_feed_1 -net_name test_mode_feed_1_y
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net test_mode \
  -load_pins [get_pins -of_objects [get_nets test_mode] -filter "direction == input"] -location $port_at \
  -buffer_name test_mode_feed_0 -net_name test_mode_feed_0_y
global_connect
set_dont_touch [get_cells -quiet {test_mode_tree_* test_mode_feed_*}]

# ENABLE NETS
# The enable nets that grew are buffered here, since design rules are not
# repaired again after the tree.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design_helper

# BANK CLOCK BRANCH
# The bank gates get a branch built here: a buffer between the two gates of
# each column, one between each pair of columns and one in the middle, all
# alike, so that the eight gates see one delay. The tree builder leaves these
# nets alone. Its own tree over the eight gates drove four from each of two
# buffers and clocked the far banks up to 70 ps after the near ones, which
# its balancing did not even out.
proc centre_of {pins} {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  list [ord::dbu_to_microns [expr {$x / [llength $pins]}]] [ord::dbu_to_microns [expr {$y / [llength $pins]}]]
}

# Drives each pair of pins, taken in order of x, from a buffer between them,
# and returns the buffers' inputs and their nets.
proc drive_pairs {pins name} {
  set inputs {}
  set nets {}
  foreach {first second} [lsort -real -index 0 [lmap pin $pins { list [lindex [centre_of [list $pin]] 0] $pin }]] {
    set pair [list [lindex $first 1] [lindex $second 1]]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net clk -load_pins $pair -location [centre_of $pair] \
      -buffer_name $name -net_name ${name}_net
    set net [get_nets -of_objects [lindex $pair 0]]
    set buffer [[get_pins -of_objects $net -filter "direction == output"] instance]
    lappend inputs [get_pins [get_full_name $buffer]/A]
    lappend nets [get_full_name $net]
  }
  list $inputs $nets
}

lassign [drive_pairs $bank_gates clock_bank_column] columns column_nets
lassign [drive_pairs $columns clock_bank_half] halves half_nets
lassign [drive_pairs $halves clock_bank_root] bank_root root_net

# The SRAM gates hang on the bank branch's root, where they are out of the
# way of the top's tree. Their clock is set after the tree by the clock taps.
foreach pin $sram_gates {
  set input [sta::sta_to_db_pin $pin]
  $input disconnect
  $input connect [sta::sta_to_db_net [get_nets $root_net]]
}

# The log's gates lie at the west end, 220 um from the root, which drove
# their clock pins at 377 ps of slew in r55's sign-off. They get a buffer at
# their centre, fed by one halfway from the root.
set sram_nets {}
set sram_loads $sram_gates
set sram_at [centre_of $sram_gates]
set root_at [centre_of $bank_root]
foreach {name location} [list clock_sram $sram_at clock_sram_feed \
    [list [expr {([lindex $root_at 0] + [lindex $sram_at 0]) / 2}] [expr {([lindex $root_at 1] + [lindex $sram_at 1]) / 2}]]] {
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $root_net -load_pins $sram_loads -location $location \
    -buffer_name $name -net_name ${name}_net
  set net [get_nets -of_objects [lindex $sram_loads 0]]
  lappend sram_nets [get_full_name $net]
  set sram_loads [list [get_pins [get_full_name [[get_pins -of_objects $net -filter "direction == output"] instance]]/A]]
}
set_cts_config -skip_nets [concat $column_nets $half_nets $root_net $sram_nets]

# CLOCK ROOT OF THE TOP
# The clock port's net drives only the bank branch and one buffer for every
# other clock load, so that the tree builder balances the top's tree against
# the early bank branch. With all on one net the bank gates sat nine levels
# down among 1,684 clock gates, the bank's 306 ps inside came on top, and the
# balancing delayed the top's flops to match.
set core_loads [lmap pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
  if {[get_full_name $pin] eq [get_full_name $bank_root]} continue
  set pin
}]
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net clk -load_pins $core_loads -location [centre_of $core_loads] \
  -buffer_name clock_core_root -net_name clock_core
