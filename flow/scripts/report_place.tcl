# Placed timing at each corner, the loops we care about, utilization, and a picture

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(TWS_PLACED)
load_design $stage.odb 2_floorplan.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/${stage}_timing.rpt
set out [open $report w]

# Pins of the pool banks, by library pin name
set banks [get_cells -filter "ref_name == fakeram_256x64" u_pool/*]
proc bank_pins { banks pattern } {
  set pins {}
  foreach pin [get_pins -of_objects $banks] {
    if { [string match $pattern [get_property $pin lib_pin_name]] } {
      lappend pins $pin
    }
  }
  return $pins
}

# Setup and hold by corner
puts $out "Corner  setup WNS  setup TNS   hold WNS (ps)"
foreach scene [get_scenes] {
  set corner [sta::find_scene $scene]
  puts $out [format "%-6s %10.1f %10.1f %10.1f" $scene \
    [sta::time_sta_ui [sta::worst_slack_scene $corner max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
}

# Worst setup paths at the slow corner
puts $out "\nWorst setup endpoints, slow corner"
report_checks -scenes slow -path_delay max -group_path_count 20 -format end >> $report
close $out
report_checks -scenes slow -path_delay max -group_path_count 3 -fields {fanout capacitance slew} \
  -format full_clock_expanded >> $report

# Drain loop: a bank's read data through the link multiplexer to the next bank's address
set out [open $report a]
puts $out "\nDrain loop, slow corner"
close $out
report_checks -scenes slow -path_delay max -from $banks -to [bank_pins $banks addr_in*] \
  -fields {fanout capacitance slew} >> $report

# Heap step: one level of the heap to the next
set out [open $report a]
puts $out "\nHeap step, slow corner"
close $out
set heap_cells [get_cells u_heap/*]
report_checks -scenes slow -path_delay max -from $heap_cells -to $heap_cells \
  -fields {fanout capacitance slew} >> $report

# Utilization of the core and of the fence
set out [open $report a]
set fence [lindex [[$block findRegion heap_fence] getBoundaries] 0]
set core [$block getCoreArea]
proc area_um2 { box } {
  return [expr {[ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]]
    * [ord::dbu_to_microns [expr {[$box yMax] - [$box yMin]}]]}]
}
set core_cells 0.0
set fence_cells 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set area [area_um2 $box]
  set core_cells [expr {$core_cells + $area}]
  if { [$box xMin] >= [$fence xMin] } {
    set fence_cells [expr {$fence_cells + $area}]
  }
}
puts $out [format "\nUtilization: core %.1f%% of %.0f um2, fence %.1f%% of %.0f um2 (cells, taps and macros)" \
  [expr {100 * $core_cells / [area_um2 $core]}] [area_um2 $core] \
  [expr {100 * $fence_cells / [area_um2 $fence]}] [area_um2 $fence]]

# Standard cells by threshold voltage, against the 25% SLVT limit
set flavours [dict create L 0 R 0 SL 0]
set standard_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] != "CORE" } {
    continue
  }
  incr standard_cells
  if { [regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour] } {
    dict incr flavours $flavour
  }
}
puts $out [format "Standard cells: %d, of them LVT %d, RVT %d, SLVT %d (%.1f%%)" $standard_cells \
  [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] \
  [expr {100.0 * [dict get $flavours SL] / max($standard_cells, 1)}]]
close $out
puts [exec cat $report]

# Layout picture
if { [ord::openroad_gui_compiled] } {
  gui::show "source $::env(TWS_ROOT)/flow/scripts/picture.tcl" false
}
