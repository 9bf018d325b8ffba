# SCAN CHAINS
# Sourced once the clock tree is built. Chain k runs from scan_in[k] through a
# segment of the top's own flops into segment k mod 4 of bank k div 4, and
# from that segment's scan_out to scan_out[k]. The top's flops are taken in
# clock-leaf order, so that neighbours share their clock path, and cut into
# segments whose lengths make every chain, bank segment included, within one
# flop of the others. Chains are handed their top segments from west to east
# in the order of their banks' columns.
set block [ord::get_db_block]
set db [ord::get_db]
set ::segments_per_bank 4

set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} { lappend chains $index }
}
set chains [lsort -integer $chains]
if {![llength $chains]} { error "no scan_in port to stitch from" }

# Bank segments
# The bank stitches its scan flops into four segments, the first ones a flop
# longer where the count does not divide.
set ::bank_flops 0
set netlist [open $::env(BANK_NETLIST)]
foreach line [split [read $netlist] \n] {
  # a synchronizer's stages stay plain flops
  if {[regexp {^\s*(SDF|DFF)[HL]QNx\d_ASAP7_75t_\w+\s+(\S+)} $line -> kind name]} {
    if {$kind eq "SDF" || ![regexp {\.(meta|q)(\$\S*)?$} $name]} { incr ::bank_flops }
  }
}
close $netlist
if {!$::bank_flops} { error "no flops in the bank netlist $::env(BANK_NETLIST)" }
proc bank_segment {segment} {
  expr {$::bank_flops / $::segments_per_bank + ($segment < $::bank_flops % $::segments_per_bank)}
}

proc bank_of_chain {chain} {
  set block [ord::get_db_block]
  set name "gen_bank\[[expr {$chain / $::segments_per_bank}]\].u_bank"
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  if {$inst eq "NULL"} { error "no bank $name for scan chain $chain" }
  return $inst
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# a net's drivers go, with every cell that then drives nothing
proc clear_drivers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[[$driver getMaster] isBlock]} {
      $iterm disconnect
      continue
    }
    $iterm disconnect
    while {$driver ne "NULL"} {
      set next NULL
      foreach input [$driver getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        set in_net [$input getNet]
        $input disconnect
        if {![llength [$in_net getBTerms]] && [llength [$in_net getITerms]] == 1} {
          set source [lindex [$in_net getITerms] 0]
          if {![[$source getInst] getMaster] isBlock} { set next [$source getInst] }
          $source disconnect
          odb::dbNet_destroy $in_net
        }
      }
      foreach output [$driver getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set out_net [$output getNet]
          $output disconnect
          if {![llength [$out_net getITerms]] && ![llength [$out_net getBTerms]]} { odb::dbNet_destroy $out_net }
        }
      }
      odb::dbInst_destroy $driver
      set driver $next
    }
  }
}

proc detach {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    $iterm disconnect
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
  }
}

# the clock port behind a clock pin, through buffers and clock gates
array unset ::clock_of_net
proc clock_source {net} {
  set key [$net getName]
  if {[info exists ::clock_of_net($key)]} { return $::clock_of_net($key) }
  set source ""
  foreach bterm [$net getBTerms] { set source [$bterm getName] }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set input [[$iterm getInst] findITerm CLK]
      if {$input eq "NULL"} { set input [[$iterm getInst] findITerm A] }
      if {$input ne "NULL" && [$input getNet] ne "NULL"} { set source [clock_source [$input getNet]] }
    }
  }
  set ::clock_of_net($key) $source
  return $source
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Top flops by leaf
# A segment starts and ends on core clock flops, since scan_in is timed
# against clk (run r30 missed by 130 ps from scan_in into fabric clock flops)
# and the segment enters its bank from the last. The fabric clock's flops
# stand between, so a segment changes clock twice at most, each time behind
# a lockup latch.
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { error "scan flop [$inst getName] has no clock" }
  dict lappend leaves [$net getName] [concat [list $inst] [centre_of $inst]]
}
set leaf_list {}
dict for {net flops} $leaves {
  set xs [lmap flop $flops { lindex $flop 1 }]
  lappend leaf_list [list $net [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $flops]
}
set ordered {}
foreach leaf [lsort -real -index 1 $leaf_list] {
  lassign $leaf net leaf_x flops
  foreach flop [lsort -integer -index 2 $flops] { lappend ordered [concat $flop [list $net]] }
}
set top_flops [llength $ordered]

# Segment lengths
set count [llength $chains]
set total [expr {$top_flops + ($count / $::segments_per_bank) * $::bank_flops}]
set base [expr {$total / $count}]
set extra [expr {$total % $count}]
set lengths [dict create]
set rank 0
foreach chain [lsort -integer -decreasing $chains] {
  dict set lengths $chain [expr {$base + ($rank < $extra) - [bank_segment [expr {$chain % $::segments_per_bank}]]}]
  incr rank
}
foreach chain $chains {
  if {[dict get $lengths $chain] < 1} { error "chain $chain has no top flops left" }
}

# Chains by the column of their bank, west to east
set by_column [lsort -real -index 1 [lmap chain $chains {
  list $chain [lindex [centre_of [bank_of_chain $chain]] 0]
}]]

set start 0
set lockups 0
set leaf_changes 0
set chain_lengths {}
foreach entry $by_column {
  set chain [lindex $entry 0]
  set length [dict get $lengths $chain]
  set slice [lrange $ordered $start [expr {$start + $length - 1}]]
  incr start $length
  set core_flops {}
  set fabric_flops {}
  foreach flop $slice {
    if {[clock_source [[[lindex $flop 0] findITerm CLK] getNet]] eq "clk"} {
      lappend core_flops $flop
    } else {
      lappend fabric_flops $flop
    }
  }
  if {[llength $core_flops] && [llength $fabric_flops]} {
    set order [concat [lrange $core_flops 0 0] $fabric_flops [lrange $core_flops 1 end]]
  } else {
    set order [concat $fabric_flops $core_flops]
  }
  set bank [bank_of_chain $chain]
  set segment [expr {$chain % $::segments_per_bank}]
  lappend chain_lengths [expr {$length + [bank_segment $segment]}]

  # scan_in to the first flop, through a port buffer
  set first [lindex $order 0 0]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_in_buffer_$chain]
  set data [odb::dbNet_create $block scan_in_buffer_${chain}_y]
  [$buffer findITerm A] connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
  [$buffer findITerm Y] connect $data
  detach [$first findITerm SI]
  [$first findITerm SI] connect $data
  set box [$first getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED

  for {set i 1} {$i < $length} {incr i} {
    set from [lindex $order [expr {$i - 1}]]
    set to [lindex $order $i]
    if {[lindex $from 3] ne [lindex $to 3]} { incr leaf_changes }
    set data [net_of [[lindex $from 0] findITerm QN] "scan_${chain}_$i"]
    set from_clock [clock_source [[[lindex $from 0] findITerm CLK] getNet]]
    set to_clock [clock_source [[[lindex $to 0] findITerm CLK] getNet]]
    if {$from_clock ne $to_clock} {
      # A latch open while the launching clock is low holds the shifted bit
      # for half a cycle, so skew between the two clock trees cannot break hold.
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] scan_lockup_${chain}_$i]
      [$latch findITerm CLK] connect [[[lindex $from 0] findITerm CLK] getNet]
      [$latch findITerm D] connect $data
      set data [odb::dbNet_create $block scan_lockup_${chain}_${i}_q]
      [$latch findITerm Q] connect $data
      $latch setLocation [expr {([lindex $from 1] + [lindex $to 1]) / 2}] [expr {([lindex $from 2] + [lindex $to 2]) / 2}]
      $latch setPlacementStatus PLACED
      incr lockups
    }
    detach [[lindex $to 0] findITerm SI]
    [[lindex $to 0] findITerm SI] connect $data
  }

  # last top flop into the bank's segment
  set last [lindex $order end 0]
  set data [net_of [$last findITerm QN] "scan_${chain}_$length"]
  set bank_in [$bank findITerm "scan_in\[$segment\]"]
  if {[$bank_in getNet] ne "NULL"} {
    set old [$bank_in getNet]
    $bank_in disconnect
    if {![llength [lmap iterm [$old getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]] \
        && ![llength [$old getBTerms]]} {
      clear_drivers $old
      if {![llength [$old getITerms]]} { odb::dbNet_destroy $old }
    }
  }
  $bank_in connect $data

  # The bank's segment reaches scan_out, which the RTL ties low, through an
  # AND gate with test_mode and a port buffer, so that scan_out stays low in
  # functional mode as the RTL has it.
  set bank_out [$bank findITerm "scan_out\[$segment\]"]
  detach $bank_out
  set segment_out [odb::dbNet_create $block scan_bank_${chain}_out]
  $bank_out connect $segment_out
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  clear_drivers $port_net
  set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] scan_out_gate_$chain]
  set gated [odb::dbNet_create $block scan_out_gate_${chain}_y]
  [$gate findITerm A] connect $segment_out
  # test_mode comes from the leaf of its tree that feeds the bank's own pin,
  # since the tree was built before these gates
  [$gate findITerm B] connect [[$bank findITerm test_mode] getNet]
  [$gate findITerm Y] connect $gated
  # The port buffer sits at the bank's pin and drives the wire to the north
  # edge, which no repair sees, since test_mode holds it constant in the
  # functional constraints: as BUFx2 it reached 333 ps of slew (r60).
  set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_R] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $port_net
  set pin [$bank_out getBBox]
  foreach cell [list $gate $buffer] {
    $cell setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
    $cell setPlacementStatus PLACED
  }
}

set chain_lengths [lsort -integer $chain_lengths]
puts "Scan chains: $count, $top_flops top flops and $::bank_flops in each bank, lengths\
[lindex $chain_lengths 0] to [lindex $chain_lengths end], $leaf_changes leaf changes, $lockups lockup latches"
# The scan_in buffers stay free: hold repair buffers in front of them, and
# with them untouchable it stopped on the port's net (RSZ-3009, run r31).
set_dont_touch [get_cells {scan_out_gate_* scan_out_buffer_*}]
