# Cells that a stage adds after placement: the heap's own join the fence, always-on ones leave it

source $::env(TWS_ROOT)/flow/scripts/domain.tcl

proc fence_box { } {
  return [lindex [[[ord::get_db_block] findRegion heap_fence] getBoundaries] 0]
}

proc inside_fence { inst } {
  set fence [fence_box]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {$x >= [$fence xMin] && $x <= [$fence xMax] && $y >= [$fence yMin] && $y <= [$fence yMax]}]
}

# Instances added since the last remember_cells
proc added_cells { } {
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![dict exists $::tws_cells_before [$inst getName]] } {
      lappend added $inst
    }
  }
  return $added
}

# Repair cells: the heap domain's join by connection, and the rest that stand in the fence move
# out, as after placement. The trace calls this ahead of every detailed_placement of the stage.
proc settle_added_cells { args } {
  adopt_new_cells
  move_new_cells_into_fence
  move_new_cells_out_of_fence
  remember_cells
}

# A new cell of the fence group that the repair put beyond the fence's rows (in the row gap west
# of it, or over a heap macro) goes to the nearest place on its own row inside the fence. Left
# there, the legalizer stops on another cell of the group (DPL-0017, run r2).
proc move_new_cells_into_fence { } {
  set block [ord::get_db_block]
  set fence [fence_box]
  set segments [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax]
         && [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax] } {
      dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if { [dict exists $::tws_cells_before [$inst getName]] || ![in_fence_group $inst] } {
      continue
    }
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set best ""
    dict for {row_y spans} $segments {
      foreach span $spans {
        lassign $span low high top
        if { $y < $row_y || $y >= $top } {
          continue
        }
        set to [expr {min(max($x, $low), $high - $width)}]
        if { $best eq "" || abs($to - $x) < abs($best - $x) } {
          set best $to
        }
      }
    }
    if { $best ne "" && $best != $x } {
      $inst setLocation $best $y
      incr moved
    }
  }
  puts "Heap domain: $moved new cells moved into the fence rows"
}

proc settle_before_legalization { } {
  remember_cells
  trace add execution detailed_placement enter settle_added_cells
}
