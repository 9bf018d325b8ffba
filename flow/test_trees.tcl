# TEST SIGNAL TREES
# scan_en reaches every scan flop and test_mode every clock gate. Both are held
# constant in the functional constraints, where repair leaves them as long
# chains, so each gets a tree here by place: the loads are split into groups
# by halving along the longer side, and each group gets a buffer at its
# centre. The tree is built level by level up to a single buffer, which
# is then the port's own. A buffer's output net is its name with _y added:
# a net and a cell of one name are one name twice in the flat netlist, which
# netlist and parasitics readers refuse.
proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# groups of {iterm x y} with at most fanout in each
proc split_loads {loads fanout} {
  if {[llength $loads] <= $fanout} { return [list $loads] }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
         [split_loads [lrange $sorted $half end] $fanout]
}

# Leaf buffers drive 16 nearby loads. Above them the buffers are far apart, so
# they drive 8 each with a stronger cell: with the leaf settings all the way
# up, the upper levels reached 428 ps of slew against the kit's 320.
proc build_tree {port_name} {
  set block [ord::get_db_block]
  set leaf_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
  set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
  set root [[$block findBTerm $port_name] getNet]

  # Timing-driven placement may have buffered the net already. Those buffers
  # and inverters go. Every load returns to the port's net, and loads of the
  # inverted signal share one new inverter there.
  set sinks {}
  set inverted_sinks {}
  set drop {}
  set pending [list [list $root 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $cell]} {
        set output [[$inst findITerm Y] getNet]
        lappend pending [list $output [expr {$inverted ^ [string match INV* $cell]}]]
        lappend drop $inst $output
      } elseif {$inverted} {
        lappend inverted_sinks $iterm
      } else {
        lappend sinks $iterm
      }
    }
  }
  foreach {inst net} $drop {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  foreach iterm $sinks {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $root
  }
  if {[llength $inverted_sinks]} {
    set name ${port_name}_inverted
    set net [odb::dbNet_create $block ${name}_y]
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx4_ASAP7_75t_R] $name]
    foreach iterm $inverted_sinks {
      if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
      $iterm connect $net
    }
    [$inverter findITerm Y] connect $net
    [$inverter findITerm A] connect $root
    lassign [centre [lindex $inverted_sinks 0]] x y
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    lappend sinks [$inverter findITerm A]
  }

  set loads [lmap iterm $sinks { concat [list $iterm] [centre $iterm] }]
  set level 0
  set buffers 0
  while {[llength $loads] > 1} {
    set next {}
    set index 0
    set master [expr {$level == 0 ? $leaf_master : $trunk_master}]
    set fanout [expr {$level == 0 ? 16 : 8}]
    foreach group [split_loads $loads $fanout] {
      set name ${port_name}_tree_${level}_$index
      set net [odb::dbNet_create $block ${name}_y]
      set buffer [odb::dbInst_create $block $master $name]
      set x [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / double([llength $group]))}]
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $root
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
      incr buffers
    }
    set loads $next
    incr level
  }
  puts "Tree on $port_name: [expr {[llength $drop] / 2}] buffers removed, [llength $sinks] loads, [llength $inverted_sinks] of them inverted, $buffers buffers in $level levels"
}

build_tree scan_en
build_tree test_mode

# The buffers are created after the grid, and OpenROAD ties no supply pin of
# a cell that a script creates, nor of one that is untouchable.
global_connect
set_dont_touch [get_cells -quiet {scan_en_tree_* test_mode_tree_*}]
