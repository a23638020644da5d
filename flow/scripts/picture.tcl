# Placed layout picture: cells, macros, blockages and the fence, without the power grid

gui::clear_highlights -1
gui::clear_selections
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Pins" visible true

set die_height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
save_image -resolution [expr {$die_height / 1000.0}] $::env(WORK_HOME)/place.png
