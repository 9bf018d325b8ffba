# SCAN FLOPS
# Every flop but the synchronizer stages becomes its scan twin. scan_replace
# crashes on this kit, and swapMaster refuses a master with more pins, so each
# flop is rebuilt under its own name with the same connections.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Synchronizer stages
# A sync_bit holds the registers meta and q. Both stay plain, so that no chain
# ends on a first stage and no scan path enters a crossing. The reset
# synchronizers use flops with an asynchronous reset, which have no twin.
set sync_paths {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\.meta(\$.*)?$} [$inst getName] -> path]} {
    dict set sync_paths $path 1
  }
}

set replaced 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF(H|L)QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
    if {[string match DFF* $master]} { lappend kept "[$inst getName] $master" }
    continue
  }
  set name [$inst getName]
  if {[regexp {^(.*)\.(meta|q)(\$.*)?$} $name -> path] && [dict exists $sync_paths $path]} {
    lappend kept "$name synchronizer"
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} $connections { [$scan findITerm $pin] connect $net }
  [$scan findITerm SE] connect $scan_enable
  incr replaced
}

puts "Scan flops: $replaced replaced, [llength $kept] kept plain"
foreach line $kept { puts "  kept $line" }

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of the gates that it infers low. Each one is
# joined to test_mode, so that shift mode clocks every flop.
set test_mode [[$block findBTerm test_mode] getNet]
set joined 0
set tie_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net ne "NULL" && [$net getName] eq [$test_mode getName]} continue
  if {$net ne "NULL"} { dict set tie_nets [$net getName] $net }
  $enable disconnect
  $enable connect $test_mode
  incr joined
}

# a tie cell that now drives nothing goes
foreach {name net} $tie_nets {
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] { $iterm isInputSignal }] 0]
  if {[llength $loads] || [llength [$net getBTerms]]} continue
  foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
  odb::dbNet_destroy $net
}
puts "Clock gates: $joined test enables joined to test_mode"
