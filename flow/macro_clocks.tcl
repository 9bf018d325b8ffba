# MACRO CLOCKS
# Every SRAM is clocked through its own clock gate, which the tree builder
# balances with the flops, so the macro's clock would arrive one gate delay
# after its unit's flops. The macro inputs need 55 ps of hold, so each gate is
# moved up the tree, one buffer at a time, until the macro's clock arrives 30
# to 50 ps before the mean arrival at the flops of its unit.
estimate_parasitics -placement
set_propagated_clock [all_clocks]

proc clock_arrival {pin} {
  # midway between the early and late rising arrival at the slow corner
  with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc escaped {name} {
  string map {[ \\[ ] \\]} [string map {\\ ""} $name]
}

set block [ord::get_db_block]
set flop_mean [dict create]
set moves 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^(gen_bank\[\d\]\.u_bank|u_log)\.} $name -> unit]} continue

  if {![dict exists $flop_mean $unit]} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -quiet "[escaped $unit].*/CLK"] {
      if {![string match SDF* [get_property [$pin instance] ref_name]]} continue
      set sum [expr {$sum + [clock_arrival $pin]}]
      incr count
    }
    dict set flop_mean $unit [expr {$sum / $count}]
  }
  set target [expr {[dict get $flop_mean $unit] - 40.0}]

  set clock_pin [get_pins "[escaped $name]/clk"]
  # A step that lands further from the target than the one before is undone.
  # the clock gate, behind the buffers that the tree builder may have added
  set gate [driver_of [[$inst findITerm clk] getNet]]
  while {$gate ne "" && [string match BUF* [[$gate getMaster] getName]]} {
    set gate [driver_of [[$gate findITerm A] getNet]]
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "no clock gate drives $name"
  }
  set arrival [clock_arrival $clock_pin]
  while {$arrival > $target + 10.0} {
    # the buffer that drives the gate's clock, and the net before it
    set gate_clock [$gate findITerm CLK]
    set net [$gate_clock getNet]
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    $gate_clock disconnect
    $gate_clock connect [[$driver findITerm A] getNet]
    estimate_parasitics -placement
    set earlier [clock_arrival $clock_pin]
    if {abs($earlier - $target) > abs($arrival - $target)} {
      $gate_clock disconnect
      $gate_clock connect $net
      estimate_parasitics -placement
      break
    }
    set arrival $earlier
    incr moves
  }
  puts [format "%-44s clock %6.1f ps, flops %6.1f ps" $name [clock_arrival $clock_pin] [dict get $flop_mean $unit]]
}
puts "Macro clock gates moved up the tree: $moves steps"
