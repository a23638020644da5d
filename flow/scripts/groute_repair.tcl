# Repair against global-route parasitics, in place of the stage's own (SKIP_INCREMENTAL_REPAIR)
#
# The stage's repair runs setup and hold in one command, so the drain loop would have to be held
# free of buffers for all of it. Here slew, load and setup are repaired with the loop free to be
# resized and rebuffered, and only hold repair holds it. The margins cover the step from global
# route estimates to the extracted wires of sign-off, which read 15 ps of setup and up to 47% of
# slew worse in run r1.

proc groute_legalize { stem } {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$stem.rpt
  estimate_parasitics -global_routing
}

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
report_slack "Timing after global routing, before repair"

# The clock pins with the slowest edge on global-route estimates, for the record (the leaves across macros were
# split before global routing, flow/scripts/groute.tcl)
set clock_slews {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  lappend clock_slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
puts "Slowest clock edges at the slow corner, global-route estimates:"
foreach item [lrange [lsort -real -decreasing -index 0 $clock_slews] 0 4] {
  puts [format "  %6.1f ps  %s" {*}$item]
}

repair_design -verbose -slew_margin $::env(TWS_GRT_SLEW_MARGIN) -cap_margin $::env(TWS_GRT_CAP_MARGIN)
groute_legalize post_repair_design

repair_timing -setup -verbose -setup_margin $::env(TWS_SETUP_MARGIN)
groute_legalize post_repair_setup

set ::tws_drain_loop_nets [hold_drain_loop]
repair_timing -hold -verbose -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -setup_margin $::env(TWS_SETUP_MARGIN)
groute_legalize post_repair_hold
