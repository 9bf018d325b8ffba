# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
set cell_libs {}
foreach vt {L R SL} {
  foreach group {AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz
                 SIMPLE_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib} {
    lappend cell_libs $platform/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
set macros {fakeram_256x128 fakeram7_256x256 fakeram7_256x32 fakeram7_256x34}

# The first library sets the time unit (ps), so the macros' own views come last.
read_liberty {*}$cell_libs
read_liberty {*}[lmap macro $macros { string cat $::env(SRAM_VIEWS)/$macro.lib }]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef {*}[lmap macro $macros { string cat $platform/lef/$macro.lef }]

# HARDENED BLOCKS
# A level laid out on its own stays a black box here, timed by its slow
# Liberty view once that view exists.
set blocks [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : ""}]
set block_libs [expr {[info exists ::env(SYNTH_BLOCK_LIBS)] ? $::env(SYNTH_BLOCK_LIBS) : ""}]
foreach lib $block_libs { read_liberty $lib }
set_thread_count $::env(SYNTH_THREADS)

# CELLS
# DFFHQx4 and DFFLQx4 have no scan twin, so every flop must come as DFFHQN or
# DFFLQN for the swap after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# SLVT cells count this much larger, which holds their share near a quarter.
# Where OpenROAD stands in for laypnr, the estimate takes its longer wires and
# deeper clock trees, as gatesyn's help gives them for OpenROAD.
set figures [list leak_price $::env(SYNTH_LEAK_PRICE)]
if {$::env(PNR_TOOL) eq "openroad"} {
  lappend figures wires 1.5 wire_lag 0.7 latency_buffers 2.6 latency_growth 0.3
}
set_layout_estimate -figures $figures

# REGISTERS
# Registers keep their names, values and polarity, so that equivalence and the
# sign-off's register checks can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# KEPT MODULES
# SYNTH_KEEP_MODULES, where a level sets it, names modules that are built
# where they stand and keep their borders, so that their logic is not merged
# with that of their neighbours. The netlist is still written flat.
set keep_modules [expr {[info exists ::env(SYNTH_KEEP_MODULES)] ? $::env(SYNTH_KEEP_MODULES) : ""}]
if {$keep_modules ne ""} {
  set_keep_hierarchy -in_place {*}$keep_modules
}

# DESIGN
set boxes [concat {*}[lmap block $blocks { list -blackbox $block }]]
read_rtl -top $::env(SYNTH_TOP) -ignore_assertions {*}$boxes {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# CLOCK GATES
# Clock gates are instantiated in the RTL and stay as written, also where the
# enable is constant.
set_dont_touch [get_cells *.u_icg]

# RESET SYNCHRONIZERS
# The test bypass of each reset synchronizer is instantiated from kit cells and
# stays as written, so that test_mode held at 0 cuts the reset pin off.
set_dont_touch [get_cells -quiet {*.u_bypass *.u_test_inverter}]

# Register groups of four bits or more that share an enable get a gate in
# place of their enable multiplexers. These gates come with the test enable
# tied low, and the scan swap after the floorplan joins it to test_mode.
# SYNTH_GATE_BITS, where a level sets it, is the most bits behind one gate;
# the layout then builds a tree behind each gate.
set gate_bits [expr {[info exists ::env(SYNTH_GATE_BITS)] ? $::env(SYNTH_GATE_BITS) : ""}]
if {$gate_bits ne ""} {
  set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4 -max_bits $gate_bits
} else {
  set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4
}

synthesize -effort $::env(SYNTH_EFFORT)

# RESULTS
set out $::env(SYNTH_OUT)
if {$keep_modules ne ""} {
  write_netlist -flat -paths $out/$::env(SYNTH_TOP).v
} else {
  write_netlist $out/$::env(SYNTH_TOP).v
}
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt

# THRESHOLD MIX
set counts [dict create L 0 R 0 SL 0]
set area [dict create L 0.0 R 0.0 SL 0.0]
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> vt]} {
    dict incr counts $vt
    dict set area $vt [expr {[dict get $area $vt] + [get_property $cell area]}]
  }
}
set total 0
set total_area 0.0
foreach vt {L R SL} {
  incr total [dict get $counts $vt]
  set total_area [expr {$total_area + [dict get $area $vt]}]
}
set report [open $out/vt.txt w]
foreach vt {L R SL} {
  puts $report [format "%-3s %7d cells %6.2f%% %10.1f um2" ${vt}VT [dict get $counts $vt] \
    [expr {100.0 * [dict get $counts $vt] / $total}] [dict get $area $vt]]
}
puts $report [format "all %7d cells %17.1f um2" $total $total_area]
close $report
