foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# PLACEMENT VIEW
# Macros and pins over a map of cell density, which stays legible at a small size. The
# offscreen window has no size of its own, so the area and scale are given.
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Instances/Pads/*" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Heat Maps/Placement Density" visible true
set box [[ord::get_db_block] getDieArea]
set area [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -resolution [expr {[lindex $area 2] / $::env(IMAGE_WIDTH)}] $::env(IMAGE)
exit
