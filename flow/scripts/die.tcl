# Die and core outline from the synthesized area

set block [ord::get_db_block]

# Cell and macro area of the netlist
proc master_area { master } {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set cell_area 0.0
set macro_area 0.0
set flop_count 0
set scan_growth 0.0
set heap_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]

  # Every DFFHQN becomes an SDFH of the same drive in the floorplan
  if { [regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive flavour] } {
    set growth [expr {[master_area [$db findMaster SDFHx${drive}_$flavour]] - $area}]
    set scan_growth [expr {$scan_growth + $growth}]
    set area [expr {$area + $growth}]
    incr flop_count
  }

  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if { [string match "u_heap/*" [$inst getName]] } {
    set heap_area [expr {$heap_area + $area}]
  }
}
set cell_area [expr {$cell_area - $scan_growth}]

# Core fixed at the outline of the RTL freeze. A later repair is placed in the same die at the
# utilization that results.
set placed_area [expr {$cell_area + $scan_growth + $macro_area}]
set core_width $::env(TWS_CORE_WIDTH)
set core_height $::env(TWS_CORE_HEIGHT)
set row_height 0.27

# Die edge: six rows of margin all round
set margin [expr {6 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts "Outline derivation"
puts [format "  standard cells          %9.1f um2" $cell_area]
puts [format "  scan swap (%5d flops) %9.1f um2" $flop_count $scan_growth]
puts [format "  macros                  %9.1f um2" $macro_area]
puts [format "  placed area             %9.1f um2" $placed_area]
puts [format "  core %.3f x %.3f um (aspect %.2f), utilization %.1f%%" \
  $core_width $core_height [expr {$core_width / $core_height}] \
  [expr {100 * $placed_area / ($core_width * $core_height)}]]
puts [format "  die  %.3f x %.3f um, margin %.2f um" $die_width $die_height $margin]

# Fence width: the heap at the fence's planned utilization over the full core height, in steps of
# 10 um, and never narrower than two bump columns need
set fence_utilization [expr {$::env(TWS_FENCE_UTILIZATION) / 100.0}]
set fence_width [expr {$heap_area / $fence_utilization / $core_height}]
set fence_width [expr {max($::env(TWS_FENCE_MIN_WIDTH), 10 * ceil($fence_width / 10))}]
set ::env(TWS_FENCE_WIDTH) $fence_width
puts [format "  heap (cells, scan, macros) %9.1f um2" $heap_area]
puts [format "  fence %.0f um wide: %.1f%% of %.1f um2" $fence_width \
  [expr {100 * $heap_area / ($fence_width * $core_height)}] [expr {$fence_width * $core_height}]]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
