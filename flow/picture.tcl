# Run in openroad -gui with LEFS, DEF and IMAGE set.
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false

# The die must be given, since the window has no size offscreen.
set die [[ord::get_db_block] getDieArea]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -resolution 0.25 $::env(IMAGE)
exit
