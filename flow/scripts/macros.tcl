# Macro placement: pool banks and head tables in the centre, heap levels on the east edge of the fence

set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set core_x1 [ord::dbu_to_microns [$core xMin]]
set core_y1 [ord::dbu_to_microns [$core yMin]]
set core_x2 [ord::dbu_to_microns [$core xMax]]
set core_y2 [ord::dbu_to_microns [$core yMax]]

# Macros of one master under one unit, in name order
proc find_macros_of { master_pattern unit } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] && [string match $master_pattern [$master getName]] \
      && [string match "$unit/*" [$inst getName]] } {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc region_box { name } {
  set region [[ord::get_db_block] findRegion $name]
  return [lindex [$region getBoundaries] 0]
}

# Macro origins go up to the next site in x, and in y to the next row edge at which the macro's
# M4 pins sit on M4 tracks (a flipped macro finds other rows than an upright one). Rounding only
# upwards keeps macros placed one after another from overlapping.
set ::macro_grid_x0 $core_x1
set ::macro_grid_y0 $core_y1
set ::macro_grid_dx $site_width
proc snap_up_x { x } {
  set sites [expr {ceil(($x - $::macro_grid_x0) / $::macro_grid_dx - 1e-6)}]
  return [expr {$::macro_grid_x0 + $::macro_grid_dx * $sites}]
}
proc snap_up_y { inst y orientation } {
  set row_height 0.27
  set track_offset 0.012
  set track_pitch 0.048
  set master [$inst getMaster]
  set height [ord::dbu_to_microns [$master getHeight]]
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] == "SIGNAL" } {
      set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      set pin_y [ord::dbu_to_microns [expr {([$shape yMin] + [$shape yMax]) / 2}]]
      break
    }
  }
  set rows [expr {ceil(($y - $::macro_grid_y0) / $row_height - 1e-6)}]
  for { set step 0 } { $step < 16 } { incr step } {
    set origin [expr {$::macro_grid_y0 + $row_height * ($rows + $step)}]
    if { $orientation in {MX R180} } {
      set pin_centre [expr {$origin + $height - $pin_y}]
    } else {
      set pin_centre [expr {$origin + $pin_y}]
    }
    set tracks [expr {($pin_centre - $track_offset) / $track_pitch}]
    if { abs($tracks - round($tracks)) < 1e-3 } {
      return $origin
    }
  }
  utl::error FLW 934 "No row edge near $y um puts the pins of [$inst getName] on M4 tracks."
}

proc put_macro { inst x y orientation } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus LOCKED
  puts [format "  %-40s %-20s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y \
    $orientation]
}

set banks [find_macros_of fakeram_256x64 u_pool]
set heads [find_macros_of fakeregfile_* u_heads]
set levels [find_macros_of fakeregfile_* u_heap]
if { [llength $banks] != 8 || [llength $heads] != 2 || [llength $levels] < 3 } {
  utl::error FLW 930 "Expected 8 pool banks, 2 head tables and at least 3 heap levels,\
    found [llength $banks], [llength $heads] and [llength $levels]."
}

set bank_width [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getHeight]]
set head_width [ord::dbu_to_microns [[[lindex $heads 0] getMaster] getWidth]]
set head_height [ord::dbu_to_microns [[[lindex $heads 0] getMaster] getHeight]]
set halo [expr {max($::env(MACRO_ROWS_HALO_X), $::env(MACRO_ROWS_HALO_Y))}]

# Centre: two rows of four banks, each pair mirrored about its shared pin channel.
# The banks' address and control pins sit at the top of an unmirrored bank, so the bottom
# row stands upright and the top row is flipped, which brings both rows' address pins to
# the middle band where the link multiplexer sits.
set channel 18.0
set centre_width [expr {4 * $bank_width + 2 * $channel}]
set clamp_west [ord::dbu_to_microns [[region_box clamp_column] xMin]]
set core_height [expr {$core_y2 - $core_y1}]
set middle_band [expr {$head_height + 2 * $halo}]
set column_x [list [snap_up_x [expr {$clamp_west - 4.0 - $centre_width}]]]
foreach spacing [list $channel 0 $channel] {
  lappend column_x [snap_up_x [expr {[lindex $column_x end] + $bank_width + $spacing}]]
}
set bottom_y [snap_up_y [lindex $banks 0] [expr {$core_y1 + ($core_height - 2 * $bank_height - $middle_band) / 2}] R0]
set top_y [snap_up_y [lindex $banks 0] [expr {$bottom_y + $bank_height + $middle_band}] MX]
if { [lindex $column_x 0] < $core_x1 + 10.0 || $top_y + $bank_height > $core_y2 } {
  utl::error FLW 931 "The pool banks do not fit the core."
}

puts "Macro placement"
foreach bank $banks index {0 1 2 3 4 5 6 7} {
  set row [expr {$index / 4}]
  set column [expr {$index % 4}]
  # Pins face the channel: the left bank of a pair is mirrored to put its pins on its east edge
  if { $row == 0 } {
    set orientation [expr {$column % 2 == 0 ? "MY" : "R0"}]
    put_macro $bank [lindex $column_x $column] $bottom_y $orientation
  } else {
    set orientation [expr {$column % 2 == 0 ? "R180" : "MX"}]
    put_macro $bank [lindex $column_x $column] $top_y $orientation
  }
}

# Head tables back to back in the middle band, each facing one channel
set middle_x [lindex $column_x 2]
set head_y [snap_up_y [lindex $heads 0] [expr {$bottom_y + $bank_height + $halo}] R0]
if { $head_y + $head_height + $halo > $top_y } {
  utl::error FLW 932 "The head tables do not fit between the bank rows."
}
set head_x [expr {[snap_up_x [expr {$middle_x - $head_width}]] - $site_width}]
put_macro [lindex $heads 0] $head_x $head_y R0
put_macro [lindex $heads 1] $middle_x $head_y MY

# Heap levels stacked on the east edge of the fence, pins facing west into it
set level_height 0.0
foreach level $levels {
  set level_height [expr {$level_height + [ord::dbu_to_microns [[$level getMaster] getHeight]]}]
}
set level_gap [expr {min(4.32, ($core_height - $level_height) / ([llength $levels] + 1))}]
set y [expr {$core_y1 + ($core_height - $level_height - ([llength $levels] - 1) * $level_gap) / 2}]
foreach level $levels {
  set width [ord::dbu_to_microns [[$level getMaster] getWidth]]
  set x [snap_up_x [expr {$core_x2 - $width - $site_width}]]
  set y [snap_up_y $level $y R0]
  put_macro $level $x $y R0
  set y [expr {$y + [ord::dbu_to_microns [[$level getMaster] getHeight]] + $level_gap}]
}
if { $y - $level_gap > $core_y2 } {
  utl::error FLW 933 "The heap levels do not fit the fence."
}

# Distance from the link multiplexer's place (the middle of the middle band) to every bank pin
set mux_x $middle_x
set mux_y [expr {($bottom_y + $bank_height + $top_y) / 2}]
set farthest 0.0
foreach bank $banks {
  foreach iterm [$bank getITerms] {
    if { [[$iterm getMTerm] getSigType] != "SIGNAL" } {
      continue
    }
    set box [$iterm getBBox]
    set dx [expr {[ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] - $mux_x}]
    set dy [expr {[ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] - $mux_y}]
    set farthest [expr {max($farthest, sqrt($dx * $dx + $dy * $dy))}]
  }
}
puts [format "Farthest bank pin from the middle of the wheel: %.1f um" $farthest]
