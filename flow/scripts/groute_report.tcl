# After global routing: repair, supplies of the repair cells, timing at both corners, and a picture

source $::env(TWS_ROOT)/flow/scripts/stage_report.tcl
source $::env(TWS_ROOT)/flow/scripts/groute_repair.tcl

check_drain_loop $::tws_drain_loop_nets
puts "Heap domain: [rename_heap_cells] repair cells renamed after the incremental route"
source $::env(TWS_ROOT)/flow/scripts/supplies.tcl

report_slack "Timing after global routing, global route parasitics"
report_hold_buffers [[ord::get_db_block] getInsts]
report_worst_paths $::env(REPORTS_DIR)/5_1_grt_paths.rpt

# Routing congestion, at 0.3 um a pixel
proc save_congestion_picture { } {
  set resolution 0.3
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_heatmap Routing rebuild
  gui::set_heatmap Routing ShowLegend 1
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -resolution $resolution $::env(WORK_HOME)/congestion.png
}
if { [ord::openroad_gui_compiled] } {
  gui::show "save_congestion_picture" false
}
