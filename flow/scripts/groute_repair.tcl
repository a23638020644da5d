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

# Clock leaves whose route runs long give their far flops a slow edge (run r2: 67.2 ps at TT after extraction on
# a leaf of 24 flops on both sides of the head-table macros, where global routing had estimated 46.5 ps at the
# slow corner). Two kinds of leaf net are split, each with a copy of its driver (buffer or clock gate) at the
# centre of each part:
#   - one whose sinks lie on both sides of a macro, across the macro;
#   - one with a clock pin over the limit at the slow corner on global-route estimates, at the median of its sinks
#     along the longer side of their box.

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
  puts [format "Clock leaf %s split %d + %d: %s" $name [llength $first] [llength $second] $why]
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
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    lassign [leaf_sinks $net] driver sinks
    if { $driver eq "" || [llength $sinks] < 2 || [[$driver getMaster] isBlock] } {
      continue
    }
    # Leaf nets only: every sink a flop
    set leaf 1
    foreach sink $sinks {
      if { ![regexp {^(SDF|DFF)} [[[[lindex $sink 2] getInst] getMaster] getName]] } {
        set leaf 0
        break
      }
    }
    if { !$leaf } {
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

proc split_slow_leaves { limit } {
  set block [ord::get_db_block]
  set slow [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set slew [get_property $pin slew_max]
    set iterm [sta::sta_to_db_pin $pin]
    if { $slew > $limit && $iterm ne "NULL" } {
      set net [$iterm getNet]
      if { ![dict exists $slow [$net getName]] || [dict get $slow [$net getName]] < $slew } {
        dict set slow [$net getName] $slew
      }
    }
  }
  set split 0
  dict for {name slew} $slow {
    set net [$block findNet $name]
    lassign [leaf_sinks $net] driver sinks
    if { $driver eq "" || [llength $sinks] < 2 } {
      puts [format "Clock leaf %s: %.1f ps, not split (no single cell driver or one sink)" $name $slew]
      continue
    }
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sinks [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]
    split_leaf $net $driver [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end] \
      [format "%.1f ps at the slow corner, sinks in %.1f x %.1f um" $slew [ord::dbu_to_microns $width] \
        [ord::dbu_to_microns $height]]
    incr split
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

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
report_slack "Timing after global routing, before repair"

set split [split_leaves_across_macros]
puts "Clock leaves split across macros: $split"
if { $split > 0 } {
  groute_legalize post_clock_split_macros
}
# Clock slew limit at the slow corner on global-route estimates (ps). Sign-off allows 60 ps at TT; on the tree
# of r2 global routing gave the leaf that reached 67.2 ps at TT 46.5 ps here, and its slowest leaf 63.5 ps.
set clock_slew_limit 50
for { set round 1 } { $round <= 2 } { incr round } {
  set split [split_slow_leaves $clock_slew_limit]
  puts "Clock leaves split for slew, round $round: $split"
  if { $split == 0 } {
    break
  }
  groute_legalize post_clock_split_$round
}

repair_design -verbose -slew_margin $::env(TWS_GRT_SLEW_MARGIN) -cap_margin $::env(TWS_GRT_CAP_MARGIN)
groute_legalize post_repair_design

repair_timing -setup -verbose -setup_margin $::env(TWS_SETUP_MARGIN)
groute_legalize post_repair_setup

set ::tws_drain_loop_nets [hold_drain_loop]
repair_timing -hold -verbose -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -setup_margin $::env(TWS_SETUP_MARGIN)
groute_legalize post_repair_hold
