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
  move_new_cells_out_of_fence
  remember_cells
}

proc settle_before_legalization { } {
  remember_cells
  trace add execution detailed_placement enter settle_added_cells
}
