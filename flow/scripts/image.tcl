source $::env(FLOW_DIR)/scripts/load.tcl

read_db $build/placed.odb
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

# cells, macros and pins without the grid
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area [list 0 0 $width $height] -resolution [expr {max($width, $height) / 800.0}] $build/placed.png
exit
