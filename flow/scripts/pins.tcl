# Port placement by interface: ins_ and iss_ west, tick_ and clk south, reg_ and scan_ north

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set fence_west [expr {$die_width - $::env(TWS_FENCE_WIDTH)}]

# Ports whose names match a pattern, bus bits in index order
proc ports_matching { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [regexp $pattern $name] && [$bterm getSigType] == "SIGNAL" } {
      lappend names $name
    }
  }
  return [lsort -command compare_port_names $names]
}

proc compare_port_names { a b } {
  regexp {^([^\[]*)(\[(\d+)\])?$} $a -> base_a - index_a
  regexp {^([^\[]*)(\[(\d+)\])?$} $b -> base_b - index_b
  if { $base_a ne $base_b } {
    return [string compare $base_a $base_b]
  }
  return [expr {($index_a eq "" ? -1 : $index_a) - ($index_b eq "" ? -1 : $index_b)}]
}

# Spread pins evenly over [from, to] along one edge, on the routing tracks of their layer
proc place_pin_span { names edge from to } {
  if { $edge == "west" || $edge == "east" } {
    set layer M4
    set size {0.24 0.024}
  } else {
    set layer M5
    set size {0.024 0.24}
  }
  set track_offset 0.012
  set track_pitch 0.048
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set count [llength $names]
  set step [expr {($to - $from) / max($count, 1)}]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    set snapped [expr {$track_offset + $track_pitch * round(($position - $track_offset) / $track_pitch)}]
    # The location is the centre of the pin shape, which starts at the die edge
    set inset 0.12
    switch $edge {
      west { set location [list $inset $snapped] }
      east { set location [list [expr {[ord::dbu_to_microns [$die xMax]] - $inset}] $snapped] }
      south { set location [list $snapped $inset] }
      north { set location [list $snapped [expr {[ord::dbu_to_microns [$die yMax]] - $inset}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# West edge: the issue stream below the insert stream
place_pin_span [ports_matching {^iss_}] west [expr {0.12 * $die_height}] [expr {0.46 * $die_height}]
place_pin_span [ports_matching {^ins_}] west [expr {0.50 * $die_height}] [expr {0.90 * $die_height}]

# South edge: clock and reset in the middle of the wheel, the barrier either side of them
set centre [expr {0.48 * $fence_west}]
place_pin_span [ports_matching {^(clk|rst_n)$}] south [expr {$centre - 1.0}] [expr {$centre + 1.0}]
place_pin_span [ports_matching {^tick_advance}] south [expr {0.08 * $fence_west}] [expr {$centre - 4.0}]
place_pin_span [ports_matching {^tick_(done|next_time)}] south [expr {$centre + 4.0}] [expr {0.95 * $fence_west}]

# North edge: register port towards the west, scan towards the fence
place_pin_span [ports_matching {^reg_}] north [expr {0.08 * $fence_west}] [expr {0.70 * $fence_west}]
place_pin_span [ports_matching {^scan_}] north [expr {0.72 * $fence_west}] [expr {0.95 * $fence_west}]

# Every signal port must have a place by now
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "SIGNAL" && [$bterm getFirstPinPlacementStatus] == "NONE" } {
    utl::error FLW 901 "Port [$bterm getName] has no place on the outline."
  }
}
