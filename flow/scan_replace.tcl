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
