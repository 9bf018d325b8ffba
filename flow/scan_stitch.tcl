# SCAN CHAINS
# The scan flops are stitched by their place after global placement into 32
# chains that differ by one flop at most. The chains split the die into
# stripes of equal flop count from west to east. A chain runs south in the
# west half of its stripe and back north in the east half, so it starts and
# ends near its pins on the north edge.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 32

# Clock of each flop
# The clock pin is traced back through buffers and clock gates to its port.
array unset ::clock_of_net
proc clock_source {net} {
  global clock_of_net
  set key [$net getName]
  if {[info exists clock_of_net($key)]} { return $clock_of_net($key) }
  set source ""
  foreach bterm [$net getBTerms] { set source [$bterm getName] }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set input [$inst findITerm CLK]
      if {$input eq "NULL"} { set input [$inst findITerm A] }
      if {$input ne "NULL" && [$input getNet] ne "NULL"} { set source [clock_source [$input getNet]] }
    }
  }
  set clock_of_net($key) $source
  return $source
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} { error "scan flop [$inst getName] has no clock from a port" }
  set box [$inst getBBox]
  lappend flops [list $inst $clock [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]
if {$total < $chain_count} { error "only $total scan flops for $chain_count chains" }

# Clocks in chain order: the core clock last, so that a chain changes clock
# once at most and every chain ends on a core flop. scan_out is timed against
# the core clock in both modes, and a chain that ended on a fabric flop, whose
# tree is shorter, missed hold at scan_out by 120 ps in shift mode.
set clocks [lsort -unique [lmap flop $flops { lindex $flop 1 }]]
set clocks [concat [lsearch -all -inline -not $clocks clk] [lsearch -all -inline $clocks clk]]

# Connections
proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set lockups 0
set start 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
  set stripe [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length
  lappend lengths $length

  # south in the west half, north in the east half
  set half [expr {$length / 2}]
  set snake [concat [lsort -integer -decreasing -index 3 [lrange $stripe 0 [expr {$half - 1}]]] \
                    [lsort -integer -index 3 [lrange $stripe $half end]]]
  set order {}
  foreach clock $clocks {
    foreach flop $snake { if {[lindex $flop 1] eq $clock} { lappend order $flop } }
  }

  # scan_in to the first flop, through a port buffer
  set scan_in [[$block findBTerm scan_in\[$chain\]] getNet]
  set first [lindex $order 0 0]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_in_buffer_$chain]
  set data [odb::dbNet_create $block scan_in_buffer_${chain}_y]
  [$buffer findITerm A] connect $scan_in
  [$buffer findITerm Y] connect $data
  [$first findITerm SI] connect $data
  set box [$first getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED

  for {set i 1} {$i < $length} {incr i} {
    lassign [lindex $order [expr {$i - 1}]] from from_clock from_x from_y
    lassign [lindex $order $i] to to_clock to_x to_y
    set data [net_of [$from findITerm QN] "scan_${chain}_$i"]
    if {$from_clock ne $to_clock} {
      # A latch open while the launching clock is low holds the shifted bit
      # for half a cycle, so skew between the two clock trees cannot break hold.
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] scan_lockup_$chain]
      [$latch findITerm CLK] connect [[$from findITerm CLK] getNet]
      [$latch findITerm D] connect $data
      set data [odb::dbNet_create $block scan_lockup_${chain}_q]
      [$latch findITerm Q] connect $data
      $latch setLocation [expr {($from_x + $to_x) / 2}] [expr {($from_y + $to_y) / 2}]
      $latch setPlacementStatus PLACED
      incr lockups
    }
    [$to findITerm SI] connect $data
  }

  # last flop to scan_out, which the RTL ties low. The chain reaches the port
  # through an AND gate with test_mode and a port buffer, so that scan_out
  # stays low in functional mode as the RTL has it, whatever the last flop
  # holds.
  set last [lindex $order end 0]
  set data [net_of [$last findITerm QN] "scan_${chain}_$length"]
  set port_net [[$block findBTerm scan_out\[$chain\]] getNet]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    # the tie cell, or a buffer behind it, goes with all that drives only it
    set driver [$iterm getInst]
    $iterm disconnect
    while {$driver ne "NULL"} {
      set next NULL
      foreach input [$driver getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        set net [$input getNet]
        $input disconnect
        if {![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
          set next [[lindex [$net getITerms] 0] getInst]
          [lindex [$net getITerms] 0] disconnect
          odb::dbNet_destroy $net
        }
      }
      foreach output [$driver getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set net [$output getNet]
          $output disconnect
          if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
        }
      }
      odb::dbInst_destroy $driver
      set driver $next
    }
  }
  set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] scan_out_gate_$chain]
  set gated [odb::dbNet_create $block scan_out_gate_${chain}_y]
  [$gate findITerm A] connect $data
  [$gate findITerm B] connect [[$block findBTerm test_mode] getNet]
  [$gate findITerm Y] connect $gated
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $port_net
  set box [$last getBBox]
  foreach cell [list $gate $buffer] {
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
  }
}

puts "Scan chains: $chain_count over $total flops, lengths [lindex [lsort -integer $lengths] 0] to\
[lindex [lsort -integer $lengths] end], clocks $clocks, $lockups lockup latches"

source $::env(WINDLASS_ROOT)/flow/test_trees.tcl

# Timing repair took away the port buffers of the four chains that start on
# fabric flops, so the port buffers and gates are kept as placed, once the
# test_mode tree has taken the gates' inputs.
set_dont_touch [get_cells {scan_in_buffer_* scan_out_gate_* scan_out_buffer_*}]
