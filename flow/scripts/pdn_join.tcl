# After the grid: join VSS across the fence edge, then check every supply

set block [ord::get_db_block]
set fence [lindex [[$block findRegion heap_fence] getBoundaries] 0]
set vss [$block findNet VSS]

# Each grid stops its rails at its own rows, so the two halves of VSS meet nowhere. We bridge
# every VSS rail on M1 and M2 across the row gap west of the fence, where no cell stands.
set bridges {}
foreach wire [$vss getSWires] {
  foreach box [$wire getWires] {
    if { [$box isVia] } {
      continue
    }
    set layer [$box getTechLayer]
    if { [$layer getName] ni {M1 M2} } {
      continue
    }
    set gap [expr {[$fence xMin] - [$box xMax]}]
    if { $gap > 0 && $gap <= [ord::microns_to_dbu 1.0] } {
      lappend bridges [list $layer [$box xMax] [$box yMin] [$fence xMin] [$box yMax]]
    }
  }
}
set bridge_wire [odb::dbSWire_create $vss ROUTED]
foreach bridge $bridges {
  lassign $bridge layer x1 y1 x2 y2
  odb::dbSBox_create $bridge_wire $layer $x1 $y1 $x2 $y2 FOLLOWPIN
}
puts "VSS joined across the fence edge by [llength $bridges] rail bridges"
if { [llength $bridges] == 0 } {
  utl::error FLW 950 "No VSS rail meets the fence edge."
}

# Every supply net in one piece, and every fixed cell (macros, taps, endcaps) on it. Row cells
# are not placed yet, so only the fixed ones are checked here.
foreach net_name {VDD VDD_SW VSS} {
  check_power_grid -net $net_name -floorplanning -error_file $::env(REPORTS_DIR)/2_4_grid_$net_name.rpt
}

# Every macro supply pin takes vias from the M5 straps
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  foreach pin {VDD VSS} {
    set net [[$inst findITerm $pin] getNet]
    set vias 0
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        if { ![$shape isVia] || [$shape xMin] < [$box xMin] || [$shape xMax] > [$box xMax]
             || [$shape yMin] < [$box yMin] || [$shape yMax] > [$box yMax] } {
          continue
        }
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getBlockVia]
        }
        if { [[$via getBottomLayer] getName] == "M4" } {
          incr vias
        }
      }
    }
    if { $vias == 0 } {
      utl::error FLW 951 "[$inst getName] $pin on [$net getName] has no via from the grid."
    }
  }
}

# Every bump lands on an M9 strap of its own net; the feed points go to the report for sign-off
set feeds [open $::env(REPORTS_DIR)/2_4_bumps.txt w]
puts $feeds "# net bump_x_um bump_y_um feed_layer feed_x_um feed_y_um"
foreach bump $::tws_bumps {
  lassign $bump net_name x y feed_x
  set feed_dbu_x [ord::microns_to_dbu $feed_x]
  set feed_dbu_y [ord::microns_to_dbu $y]
  set landed 0
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach shape [$wire getWires] {
      if { ![$shape isVia] && [[$shape getTechLayer] getName] == "M9"
           && [$shape xMin] <= $feed_dbu_x && $feed_dbu_x <= [$shape xMax]
           && [$shape yMin] <= $feed_dbu_y && $feed_dbu_y <= [$shape yMax] } {
        set landed 1
      }
    }
  }
  if { !$landed } {
    utl::error FLW 952 [format "The %s bump at (%.2f, %.2f) um has no M9 strap of its net under it." $net_name $x $y]
  }
  puts $feeds [format "%-7s %8.2f %8.2f M9 %8.2f %8.2f" $net_name $x $y $feed_x $y]
}
close $feeds
puts "[llength $::tws_bumps] bumps land on their straps"
