# Routed layout picture: signal wires, cells and macros, the fence, without the power grid

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

proc save_route_picture { } {
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  set die_height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
  save_image -resolution [expr {$die_height / 700.0}] $::env(WORK_HOME)/route.png
}

if { ![ord::openroad_gui_compiled] } {
  utl::error FLW 976 "This OpenROAD has no GUI to draw the routed picture."
}
gui::show "save_route_picture" false
