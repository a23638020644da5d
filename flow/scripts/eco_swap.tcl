# Flavour swap on the routed database: the stage between detailed routing and the final database
#
# ASAP7's LVT, RVT and SLVT cells of one function and size share footprint, pins and layout apart from the
# threshold implant, so a cell takes a faster flavour with its wires as routed. Against the extracted wires of
# both corners:
#   - each setup path that misses its margin at the slow corner gets its slowest RVT or LVT stage swapped to
#     SLVT, one stage at a time, until it meets the margin or has no stage left to swap;
#   - each pin whose slew at the slow corner exceeds the margin below its limit gets its driver swapped.
# A swap that takes either corner's hold below its margin (or below the slack that it had, if that was lower)
# goes back. The swaps are written as a script, which flow/scripts/eco_apply.tcl applies to the routed database
# as loaded afresh: extract_parasitics drops the router's wire patches, so a database written after it loses them
# (run e2: 13 wires missing from the GDS, thousands of spacing and enclosure markers).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source $::env(TWS_ROOT)/flow/scripts/stage_report.tcl

# Margins over the flow's own extraction (ps), and a bound on the swaps. Sign-off's data slew limit is 320 ps at
# the slow corner.
set setup_margin 10
set hold_margin  3
set slew_limit   300
set max_swaps    200

# Extracted wires, read into each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
foreach scene [get_scenes] {
  read_spef -corner $scene $::env(RESULTS_DIR)/5_4_eco_before.spef
}
# The constraints as written carry the port budgets without the tree's mean arrival, from which they count, so
# they are read again with the tree marked built, as in the repair hooks of the tree and of global routing
set ::clock_tree_built 1
source $::env(TWS_ROOT)/flow/constraints/func.sdc
source $::env(TWS_ROOT)/flow/scripts/port_hold.tcl
report_slack "Timing of the routed database, extracted"

# The SLVT cell of the same function and size, or "" for a cell that has none or is SLVT already
proc faster_master { inst } {
  set name [[$inst getMaster] getName]
  if { ![regexp {^(.+_ASAP7_75t_)(R|L)$} $name -> stem flavour] } {
    return ""
  }
  set faster [[ord::get_db] findMaster ${stem}SL]
  if { $faster eq "NULL" } {
    return ""
  }
  return $faster
}

proc worst_hold { } {
  set worst {}
  foreach scene [get_scenes] {
    lappend worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]
  }
  return $worst
}

# Swaps an instance to SLVT and keeps it only if no corner's hold falls below its floor
set ::swapped [dict create]
set ::refused [dict create]
proc try_swap { inst reason } {
  set faster [faster_master $inst]
  if { $faster eq "" || [dict exists $::refused [$inst getName]] } {
    return 0
  }
  set before [[$inst getMaster] getName]
  set hold_before [worst_hold]
  replace_cell [$inst getName] [$faster getName]
  set hold_after [worst_hold]
  foreach old $hold_before new $hold_after {
    if { $new < min($old, $::hold_margin) } {
      replace_cell [$inst getName] $before
      dict set ::refused [$inst getName] 1
      puts [format "  kept %-50s %-26s hold would fall to %.1f ps" [$inst getName] $before $new]
      return 0
    }
  }
  dict set ::swapped [$inst getName] [list $before [$faster getName] $reason]
  return 1
}

# Data-path stages of a path as {instance delay} pairs, from the arrivals at its points
proc path_stages { path_end } {
  set stages {}
  set last_arrival ""
  set last_inst ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm ne "NULL" && [$iterm isOutputSignal] && [$iterm getInst] eq $last_inst && $last_arrival ne "" } {
      lappend stages [list $last_inst [expr {$arrival - $last_arrival}]]
    }
    if { $iterm ne "NULL" } {
      set last_inst [$iterm getInst]
    } else {
      set last_inst ""
    }
    set last_arrival $arrival
  }
  return $stages
}

# Setup
set stuck [dict create]
set swaps 0
while { $swaps < $max_swaps } {
  set path_ends [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin \
    -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  set progress 0
  foreach path_end $path_ends {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    if { [dict exists $stuck $endpoint] } {
      continue
    }
    set stages [lsort -real -decreasing -index 1 [path_stages $path_end]]
    set done 0
    foreach stage $stages {
      if { [try_swap [lindex $stage 0] "setup at $endpoint"] } {
        set done 1
        break
      }
    }
    if { $done } {
      incr swaps
      set progress 1
      # The worst list changes with every swap
      break
    }
    dict set stuck $endpoint [get_property $path_end slack]
  }
  if { !$progress } {
    break
  }
}
puts "ECO setup: $swaps cells swapped; endpoints still under the margin with no stage left to swap: [dict size $stuck]"
dict for {endpoint slack} $stuck {
  puts [format "  %-70s %8.1f ps" $endpoint $slack]
}

# Slew at the slow corner: drivers of every pin over the limit less the margin
proc slew_misses { limit } {
  set misses {}
  foreach pin [get_pins -hierarchical *] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL" } {
      continue
    }
    set slew [get_property $pin slew_max]
    if { $slew > $limit } {
      lappend misses [list [get_full_name $pin] $slew [[$iterm getNet] getName]]
    }
  }
  return $misses
}

set slew_swaps 0
for { set round 1 } { $round <= 3 } { incr round } {
  set misses [slew_misses $slew_limit]
  puts "ECO slew round $round: [llength $misses] pins over $slew_limit ps"
  if { [llength $misses] > $max_swaps } {
    utl::error FLW 980 "[llength $misses] pins over the slew limit: more than a flavour swap can mend."
  }
  set changed 0
  foreach miss $misses {
    lassign $miss pin slew net_name
    set net [[ord::get_db_block] findNet $net_name]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [try_swap [$iterm getInst] "slew at $pin"] } {
        incr slew_swaps
        set changed 1
      }
    }
  }
  if { !$changed } {
    break
  }
}
set misses [slew_misses $slew_limit]
puts "ECO slew: $slew_swaps drivers swapped; pins still over the limit: [llength $misses]"
foreach miss $misses {
  puts [format "  %-70s %8.1f ps" [lindex $miss 0] [lindex $miss 1]]
}

puts "ECO: [dict size $::swapped] cells swapped to SLVT, [dict size $::refused] kept for hold"
dict for {name change} $::swapped {
  lassign $change before after reason
  puts [format "  %-50s %-26s -> %-26s %s" $name $before $after $reason]
}
report_slack "Timing after the flavour swap, extracted"

set out [open $::env(RESULTS_DIR)/5_4_eco_swaps.tcl w]
puts $out "# Flavour swaps found by flow/scripts/eco_swap.tcl (generated), applied by flow/scripts/eco_apply.tcl"
dict for {name change} $::swapped {
  lassign $change before after reason
  puts $out [list swap_cell $name $before $after]
}
close $out
