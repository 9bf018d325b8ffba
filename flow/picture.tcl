# Run in openroad -gui with LEFS, DEF and IMAGE set, and MARKERS optionally.
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false

# A routed layout is drawn without its wires if NO_WIRES is set, so that
# cells and macros stay visible.
if {[info exists ::env(NO_WIRES)] && $::env(NO_WIRES) ne ""} {
  foreach kind {Signal Clock Reset Tie\ off Analog Scan} {
    gui::set_display_controls "Nets/$kind" visible false
  }
}

# Congestion markers of the global router are drawn over the layout.
if {[info exists ::env(MARKERS)] && $::env(MARKERS) ne ""} {
  set category [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] Congestion $::env(MARKERS)]
  gui::select_marker_category $category
}

# The die must be given, since the window has no size offscreen.
set die [[ord::get_db_block] getDieArea]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -resolution 0.25 $::env(IMAGE)
exit
