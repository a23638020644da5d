# Before global routing: the built tree's constraints, and repair cells kept in their domains

source $::env(TWS_ROOT)/flow/scripts/fence_cells.tcl
source $::env(TWS_ROOT)/flow/scripts/drain_loop.tcl

# The stage reads the constraints with ideal clocks. Port budgets need the tree's mean arrival,
# so they are read again with the tree marked built.
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(TWS_ROOT)/flow/constraints/func.sdc
source $::env(TWS_ROOT)/flow/scripts/port_hold.tcl

# The scan inputs run from the die edge to the first flop of their chain through a long wire and its repeater,
# whose delay the global-route estimate overstates. In run r16a the shift path from scan_in[3] lost 19.2 ps of hold
# at FF from global route (+14.6 ps) to the extracted wires (-4.6 ps), 12.7 ps of it in the repeater's wire, so
# their repair here keeps 25 ps in place of port_hold.tcl's 10.
set_input_delay {*}[at_mean_arrival clk] -min -25 \
  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]

# Repair after routing is ours (flow/scripts/groute_repair.tcl), and legalizes after each step.
# Heap cells that it adds are renamed only once the incremental routes are done.
set ::tws_renames_held 1
settle_before_legalization

# A clock leaf whose flops lie on both sides of a macro is routed round it and gives its far flops a slow edge
# (run r2: 67.2 ps at TT after extraction on a leaf of 24 flops on both sides of the drain head table, where global
# routing had estimated 46.5 ps at the slow corner). Such a leaf is split across the macro, with a copy of its
# driver (buffer or clock gate) at the centre of each part, before global routing: a split after it stopped the
# incremental route's legalization (signal 11 in grt::GlobalRouter::addDirtyNet).

# Sinks of a clock net as {x y iterm}, and its driver, or "" when a port or no single cell drives it
proc leaf_sinks { net } {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    }
  }
  if { [llength [$net getBTerms]] > 0 } {
    set driver ""
  }
  return [list $driver $sinks]
}

# Whether a clock buffer drives a leaf or a macro clock pin
proc drives_leaf { inst } {
  set output [[$inst findITerm Y] getNet]
  if { $output eq "NULL" } {
    return 0
  }
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] } {
      set master [[$iterm getInst] getMaster]
      if { ![$master isBlock] && ![regexp {^(SDF|DFF)} [$master getName]]
           && ![string match clkload* [[$iterm getInst] getName]] } {
        return 0
      }
    }
  }
  return 1
}

# Driver and sinks of a clock net whose sinks are all flops (a leaf, where the tree builder's load cells count as
# flops) or all buffers that drive leaves (the last trunk level). Any other net gives an empty driver.
proc clock_fanout { net kind } {
  if { [$net getSigType] ne "CLOCK" } {
    return [list "" {}]
  }
  lassign [leaf_sinks $net] driver sinks
  if { $driver eq "" || [[$driver getMaster] isBlock] } {
    return [list "" {}]
  }
  foreach sink $sinks {
    set inst [[lindex $sink 2] getInst]
    set master [[$inst getMaster] getName]
    if { $kind eq "leaf" } {
      set fits [expr {[regexp {^(SDF|DFF)} $master] || [string match clkload* [$inst getName]]}]
    } else {
      set fits [expr {[string match BUF* $master] && [drives_leaf $inst]}]
    }
    if { !$fits } {
      return [list "" {}]
    }
  }
  return [list $driver $sinks]
}

# Moves the second part of the sinks to a copy of the driver, and places each driver at the centre of its part
proc split_leaf { net driver first second why } {
  set block [ord::get_db_block]
  set name [$net getName]
  set suffix 1
  while { [$block findInst "[$driver getName]_split$suffix"] ne "NULL" } {
    incr suffix
  }
  set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split$suffix"]
  foreach iterm [$driver getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set copy_net [odb::dbNet_create $block "${name}_split$suffix"]
  $copy_net setSigType CLOCK
  foreach iterm [$copy getITerms] {
    if { [$iterm isOutputSignal] } {
      $iterm connect $copy_net
    }
  }
  foreach sink $second {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $copy_net
  }
  $driver setLocation {*}[mean_point $first]
  $copy setLocation {*}[mean_point $second]
  $copy setPlacementStatus PLACED
  # A copy of a heap cell joins the fence group, and the next legalization gives it its domain
  if { [in_fence_group $driver] } {
    [$block findGroup heap_fence] addInst $copy
  }
  puts [format "Clock net %s split %d + %d: %s" $name [llength $first] [llength $second] $why]
}

proc split_leaves_across_macros { } {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
    }
  }
  set split 0
  foreach net [$block getNets] {
    lassign [clock_fanout $net leaf] driver sinks
    if { $driver eq "" || [llength $sinks] < 2 } {
      continue
    }
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set x_low [tcl::mathfunc::min {*}$xs]
    set x_high [tcl::mathfunc::max {*}$xs]
    set y_low [tcl::mathfunc::min {*}$ys]
    set y_high [tcl::mathfunc::max {*}$ys]
    foreach macro $macros {
      lassign $macro left bottom right top macro_name
      set axis ""
      if { $x_low < $left && $x_high > $right && $y_high > $bottom && $y_low < $top } {
        set axis 0
        set cut [expr {($left + $right) / 2}]
      } elseif { $y_low < $bottom && $y_high > $top && $x_high > $left && $x_low < $right } {
        set axis 1
        set cut [expr {($bottom + $top) / 2}]
      }
      if { $axis eq "" } {
        continue
      }
      set first {}
      set second {}
      foreach sink $sinks {
        if { [lindex $sink $axis] < $cut } {
          lappend first $sink
        } else {
          lappend second $sink
        }
      }
      split_leaf $net $driver $first $second "sinks on both sides of $macro_name"
      incr split
      break
    }
  }
  return $split
}

# Mean place of a list of {x y ...} items, in database units
proc mean_point { items } {
  set count [llength $items]
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  return [list [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}]]
}

# A leaf wider than the tree builder's 40 um clustering diameter gives its far flops a slow edge (run r9: 96.7 ps at
# TT on a leaf of 24 flops spanning 48 um, driven from one end). Such a leaf is split at the median of its wider
# side, again with a copy of its driver at the centre of each part. The last trunk level is split in the same way:
# in r9 the two leaf buffers at the far end of a 49 um trunk net arrived 44 ps after their siblings at global route,
# and held the 61 latest sinks of the block.
proc split_wide_nets { kind reach } {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $reach]
  set split 0
  foreach net [$block getNets] {
    lassign [clock_fanout $net $kind] driver sinks
    if { $driver eq "" || [llength $sinks] < 4 } {
      continue
    }
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if { $width <= $limit && $height <= $limit } {
      continue
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    split_leaf $net $driver [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end] \
      [format "%.1f x %.1f um" [ord::dbu_to_microns $width] [ord::dbu_to_microns $height]]
    incr split
  }
  return $split
}

# A leaf driver far from its trunk buffer hangs on a long trunk wire, which the tree stage's estimate on M5 does not
# see. In run r15 two leaf drivers beyond pool bank 5 stood 46 and 53 um (x plus y) from their trunk buffer, and
# their 31 flops were the latest of the block (336 to 340 ps at SS in sign-off's timing, 97 ps of skew against
# 80), while the buffer of a trunk net of the other branch stood 23 and 29 um from them. Such a leaf driver moves to
# the last-level trunk net whose buffer stands nearest it, when that buffer is at least 15 um nearer than its own.
# Only nets that clk reaches through buffers alone take part, and a driver keeps its power domain. On r15's tree
# ten leaf drivers move, those two among them.

# Whether clk reaches a net through buffers alone
proc ungated_clock_net { net } {
  for { set depth 0 } { $depth < 16 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if { $net eq "NULL" } {
      return 0
    }
  }
  return 0
}

proc move_far_leaves { reach gain } {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $reach]
  set margin [ord::microns_to_dbu $gain]
  # Last-level trunk nets as {net driver x y fence}: nets that clk reaches through buffers alone, whose loads are
  # buffers that drive leaves and the tree builder's load cells
  set trunks {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" || ![ungated_clock_net $net] } {
      continue
    }
    lassign [leaf_sinks $net] driver sinks
    if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
      continue
    }
    set buffers 0
    foreach sink $sinks {
      set inst [[lindex $sink 2] getInst]
      if { [string match BUF* [[$inst getMaster] getName]] && [drives_leaf $inst] } {
        incr buffers
      } elseif { ![string match clkload* [$inst getName]] } {
        set buffers -1
        break
      }
    }
    if { $buffers > 0 } {
      lassign [$driver getLocation] x y
      lappend trunks [list $net $driver $x $y [in_fence_group $driver]]
    }
  }
  set moved 0
  foreach trunk $trunks {
    lassign $trunk net driver x y fence
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set leaf [$iterm getInst]
      if { ![string match BUF* [[$leaf getMaster] getName]] } {
        continue
      }
      lassign [$leaf getLocation] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if { $distance <= $limit } {
        continue
      }
      set best ""
      set best_distance $distance
      foreach other $trunks {
        lassign $other other_net other_driver ox oy other_fence
        if { $other_net eq $net || $other_fence != [in_fence_group $leaf] } {
          continue
        }
        set other_distance [expr {abs($lx - $ox) + abs($ly - $oy)}]
        if { $other_distance < $best_distance } {
          set best $other_net
          set best_distance $other_distance
        }
      }
      if { $best ne "" && $best_distance <= $distance - $margin } {
        $iterm disconnect
        $iterm connect $best
        puts [format "Clock leaf %s moved from %s (%.1f um) to %s (%.1f um)" [$leaf getName] [$net getName] \
          [ord::dbu_to_microns $distance] [$best getName] [ord::dbu_to_microns $best_distance]]
        incr moved
      }
    }
  }
  return $moved
}

set split [split_leaves_across_macros]
puts "Clock leaves split across macros: $split"
set wide [split_wide_nets leaf 40]
puts "Clock leaves split for their width: $wide"
incr split $wide
set far [move_far_leaves 30 15]
puts "Clock leaves moved to a nearer trunk net: $far"
incr split $far
set trunks [split_wide_nets trunk 40]
puts "Clock trunk nets split for their width: $trunks"
incr split $trunks
if { $split > 0 } {
  detailed_placement
  # The copies were made in the database, so the estimates are taken again: the repair after global routing
  # stops otherwise (EST-0104, inconsistent parasitics state, r3 second try)
  estimate_parasitics -placement
}

# Clock nets route on M4 to M7. Left to the signal layers, run r9 put most leaf wire on M2 and M3, and its global
# route already read 84.9 ps of clock skew at SS where the tree stage's M5 estimate read 31.1 ps.
set_routing_layers -clock M4-M7

proc orfs_write_sdc { output_file } {
  file copy -force $::env(RESULTS_DIR)/4_cts.sdc $output_file
}
