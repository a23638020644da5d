# Heap domain membership for cells that the flow adds after synthesis
#
# Cells in the VDD_SW domain are the heap's own (u_heap/) and the physical and repair cells that
# belong to the fence, whose own name starts with fence_. Both names select VDD_SW in the global
# connections, so every later global_connect keeps them there. The mark goes on the last part of
# the name: a path that names no module instance (fence/...) leaves the parasitics of its nets
# unread.

proc has_heap_name { inst } {
  return [regexp {^u_heap/|(^|/)fence_[^/]*$} [$inst getName]]
}

proc in_fence_group { inst } {
  set group [$inst getGroup]
  return [expr {$group ne "NULL" && [$group getName] eq "heap_fence"}]
}

proc in_heap_domain { inst } {
  return [expr {[has_heap_name $inst] || [in_fence_group $inst]}]
}

# Global routing keeps the names of the instances that its repair adds until the incremental
# route ends (DRT-0297 on a renamed buffer), so there the renames wait for rename_heap_cells.
set ::tws_renames_held 0
set ::tws_held_renames {}

proc join_heap_domain { inst } {
  if { $::tws_renames_held } {
    lappend ::tws_held_renames $inst
    return
  }
  set name [$inst getName]
  set cut [string last "/" $name]
  set base "[string range $name 0 $cut]fence_[string range $name [expr {$cut + 1}] end]"

  # The resizer can give cells of different modules one name (split), so a rename can collide
  set new_name $base
  set suffix 0
  while { ![$inst rename $new_name] } {
    incr suffix
    if { $suffix > 1000 } {
      utl::error FLW 975 "No free name for $name in the heap domain."
    }
    set new_name "${base}_$suffix"
  }
}

proc rename_heap_cells { } {
  set ::tws_renames_held 0
  set held $::tws_held_renames
  set ::tws_held_renames {}
  foreach inst $held {
    join_heap_domain $inst
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] eq "POWER" } {
        $iterm disconnect
      }
    }
  }
  return [llength $held]
}

# Taps, endcaps and fillers standing in the fence join it by name
proc claim_fence_cells { } {
  set block [ord::get_db_block]
  set fence [lindex [[$block findRegion heap_fence] getBoundaries] 0]
  set claimed 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [has_heap_name $inst] || ![$inst isFixed] || [[$inst getMaster] isBlock]
         || [$box xMin] < [$fence xMin] || [$box xMax] > [$fence xMax] } {
      continue
    }
    join_heap_domain $inst
    incr claimed
  }
  return $claimed
}

# Names of every instance, taken before a step that adds cells
proc remember_cells { } {
  set ::tws_cells_before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::tws_cells_before [$inst getName] 1
  }
}

# A cell that the step added belongs to the heap domain when a heap cell drives one of its
# inputs, or when it drives heap cells only. It then joins the fence group, and its name puts it
# on VDD_SW at the next global_connect.
# We repeat until no cell changes, so that whole buffer chains follow.
proc adopt_new_cells { } {
  set block [ord::get_db_block]
  set group [$block findGroup heap_fence]
  set candidates {}
  set adopted 0
  foreach inst [$block getInsts] {
    if { [dict exists $::tws_cells_before [$inst getName]] } {
      continue
    }
    # The resizer puts some new cells straight into their driver's group
    if { [$inst getGroup] == "NULL" } {
      lappend candidates $inst
    } elseif { [in_fence_group $inst] && ![has_heap_name $inst] } {
      join_heap_domain $inst
      incr adopted
    }
  }
  set changed 1
  while { $changed } {
    set changed 0
    set remaining {}
    foreach inst $candidates {
      if { [heap_side $inst] } {
        $group addInst $inst
        join_heap_domain $inst
        incr adopted
        set changed 1
      } else {
        lappend remaining $inst
      }
    }
    set candidates $remaining
  }
  puts "Heap domain: [llength $candidates] new cells on VDD, $adopted on VDD_SW"
  return $adopted
}

# A new always-on cell that a repair put inside the fence goes just west of the row gap before
# it, at the same height. Left inside, the legalizer would have to carry it across the fence and
# gives up (DPL-0036).
proc move_new_cells_out_of_fence { } {
  set block [ord::get_db_block]
  set fence [lindex [[$block findRegion heap_fence] getBoundaries] 0]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set west [expr {[$fence xMin] - 10 * $site_width}]
  set moved 0
  foreach inst [$block getInsts] {
    if { [dict exists $::tws_cells_before [$inst getName]] || [$inst getGroup] != "NULL"
         || [[$inst getBBox] xMax] <= [$fence xMin] } {
      continue
    }
    $inst setLocation [expr {$west - [[$inst getMaster] getWidth]}] [[$inst getBBox] yMin]
    incr moved
  }
  puts "Heap domain: $moved new always-on cells moved out of the fence"
  return $moved
}

proc heap_side { inst } {
  set loads 0
  set heap_loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    if { [$iterm isInputSignal] } {
      foreach other [$net getITerms] {
        if { [$other isOutputSignal] && [in_heap_domain [$other getInst]] } {
          return 1
        }
      }
    } elseif { [$iterm isOutputSignal] } {
      incr loads [llength [$net getBTerms]]
      foreach other [$net getITerms] {
        if { [$other isInputSignal] } {
          incr loads
          incr heap_loads [in_heap_domain [$other getInst]]
        }
      }
    }
  }
  return [expr {$loads > 0 && $heap_loads == $loads}]
}

# Before the final report: every cell standing in the fence goes on VDD_SW. Fill cells and any repair
# cell that joined the group without its name are claimed here. A logic cell of the always-on domain
# inside the fence, or a heap cell outside it, has no rail of its own supply, and is reported.
proc settle_fence_supplies { } {
  set block [ord::get_db_block]
  set fence [lindex [[$block findRegion heap_fence] getBoundaries] 0]
  set claimed 0
  set intruders {}
  set strays {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set inside [expr {$x >= [$fence xMin] && $x <= [$fence xMax] && $y >= [$fence yMin] && $y <= [$fence yMax]}]
    if { !$inside } {
      if { [in_heap_domain $inst] } {
        lappend strays [$inst getName]
      }
      continue
    }
    if { [has_heap_name $inst] } {
      continue
    }
    if { [in_fence_group $inst] || [$inst isFixed] || [[$inst getMaster] getType] ne "CORE" } {
      join_heap_domain $inst
      foreach iterm [$inst getITerms] {
        if { [$iterm getSigType] eq "POWER" } {
          $iterm disconnect
        }
      }
      incr claimed
    } else {
      lappend intruders [$inst getName]
    }
  }
  global_connect
  puts "Heap domain: $claimed cells in the fence claimed for VDD_SW"
  if { [llength $intruders] > 0 } {
    utl::warn FLW 973 "[llength $intruders] always-on cells stand in the fence, such as [lindex $intruders 0]."
  }
  if { [llength $strays] > 0 } {
    utl::warn FLW 974 "[llength $strays] heap cells stand outside the fence, such as [lindex $strays 0]."
  }
}
