# Flavour swap on the routed database: the stage between detailed routing and the final database
#
# ASAP7's LVT, RVT and SLVT cells of one function and size share footprint, pins and layout apart from the
# threshold implant, so a cell takes another flavour with its wires as routed. Against the extracted wires of
# both corners:
#   - each setup path that misses its margin at the slow corner gets its slowest RVT or LVT stage swapped to
#     SLVT, one stage at a time, until it meets the margin or has no stage left to swap;
#   - each pin whose slew at the slow corner exceeds the margin below its limit gets its driver swapped;
#   - each hold endpoint under its target at the fast corner gets stages of its path swapped one flavour slower
#     (SLVT to LVT, LVT to RVT), where the paths through the stage keep the setup margin at the slow corner, and
#     with none left, the clock buffer of its launching register, where the worst setup keeps that margin.
# A swap that takes either corner's hold below its margin (or below the slack that it had, if that was lower)
# goes back. The swaps are written as a script, which flow/scripts/eco_apply.tcl applies to the routed database
# as loaded afresh: extract_parasitics drops the router's wire patches, so a database written after it loses them
# (run e2: 13 wires missing from the GDS, thousands of spacing and enclosure markers).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source $::env(TWS_ROOT)/flow/scripts/stage_report.tcl

# Margins over the flow's own extraction (ps), and a bound on the swaps. Sign-off's data slew limit is 320 ps at
# the slow corner. The hold target covers the step from this extraction, with both corners in one session, to
# sign-off's, one corner a session (run r8: -3.3 ps here, +0.8 ps at sign-off on the same path).
set setup_margin 10
set hold_margin  3
set hold_target  5
set slew_limit   300
set max_swaps    200
set max_hold_swaps 400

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

# Hold at the fast corner: the slower flavour of the same function and size (SLVT to LVT, LVT to RVT)
proc slower_master { inst } {
  set name [[$inst getMaster] getName]
  if { ![regexp {^(.+_ASAP7_75t_)(SL|L)$} $name -> stem flavour] } {
    return ""
  }
  set slower [[ord::get_db] findMaster ${stem}[expr {$flavour eq "SL" ? "L" : "R"}]]
  if { $slower eq "NULL" } {
    return ""
  }
  return $slower
}

# Worst slow-corner setup slack of the paths through the outputs of the instance that drives a timer pin, and
# for a register also of the paths into its data inputs, whose setup time the flavour sets too
proc setup_through { pin } {
  set cell [get_cells -of_objects $pin]
  set searches {}
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    lappend searches -through $output
  }
  if { [is_register [sta::sta_to_db_inst $cell]] } {
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if { ![get_property $input is_register_clock] } {
        lappend searches -to $input
      }
    }
  }
  set worst ""
  foreach {option point} $searches {
    foreach path_end [find_timing_paths -path_delay max -scenes slow $option $point \
                        -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path_end slack]
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
      }
    }
  }
  return $worst
}

proc is_register { inst } {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# Output pins of a path's data stages, launching register included, as {timer pin, instance} pairs; the clock
# tree's cells, whose output nets are clock nets, are left out
proc path_outputs { path_end } {
  set outputs {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm ne "NULL" && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
         && [[$iterm getNet] getSigType] ne "CLOCK" } {
      lappend outputs [list $pin [$iterm getInst]]
    }
  }
  return $outputs
}

# Worst fast-corner hold slack at an endpoint, given as its timer pin
proc endpoint_hold { endpoint } {
  set path_ends [find_timing_paths -path_delay min -scenes fast -to $endpoint \
    -group_path_count 1 -endpoint_path_count 1]
  return [get_property [lindex $path_ends 0] slack]
}

# Keeps a slower swap that passed its own tests and leaves every corner's worst hold above its floor, recorded
# against the instance's original master, or puts the instance back; returns whether it was kept
proc settle_slow_swap { name before after keep hold_before hold_after reason detail } {
  foreach old $hold_before new $hold_after {
    if { $new < min($old, $::hold_margin) } {
      set keep 0
    }
  }
  if { !$keep } {
    replace_cell $name $before
    return 0
  }
  set original $before
  if { [dict exists $::swapped $name] } {
    set original [lindex [dict get $::swapped $name] 0]
  }
  dict set ::swapped $name [list $original $after $reason]
  puts [format "  %-50s %-26s -> %-26s %s" $name $before $after $detail]
  return 1
}

# Swaps an instance one flavour slower and keeps it only if the endpoint's hold rises, no corner's worst hold falls
# below its floor, and the paths through the instance keep the setup margin at the slow corner (or the slack that
# they had, if that was lower). A cell that took SLVT for setup keeps it.
proc try_slow_swap { pin inst endpoint } {
  set name [$inst getName]
  set slower [slower_master $inst]
  if { $slower eq "" || ([dict exists $::swapped $name]
                         && [string match "setup*" [lindex [dict get $::swapped $name] 2]]) } {
    return 0
  }
  set before [[$inst getMaster] getName]
  set setup_before [setup_through $pin]
  if { $setup_before eq "" || $setup_before < $::setup_margin } {
    return 0
  }
  set hold_before [worst_hold]
  set endpoint_before [endpoint_hold $endpoint]
  replace_cell $name [$slower getName]
  set setup_after [setup_through $pin]
  set hold_after [worst_hold]
  set endpoint_after [endpoint_hold $endpoint]
  set keep [expr {$endpoint_after > $endpoint_before && $setup_after >= $::setup_margin}]
  return [settle_slow_swap $name $before [$slower getName] $keep $hold_before $hold_after \
    "hold at [get_full_name $endpoint]" \
    [format "hold %.1f -> %.1f ps, setup through it %.1f -> %.1f ps" $endpoint_before $endpoint_after \
      $setup_before $setup_after]]
}

# Total negative hold slack at the fast corner
proc hold_tns { } {
  return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene fast] min]]
}

proc worst_setup { } {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
}

# The clock buffer that drives a register's clock pin, or ""
proc clock_driver { inst } {
  set net [[$inst findITerm CLK] getNet]
  if { $net eq "NULL" } {
    return ""
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match "BUF*" [[[$iterm getInst] getMaster] getName]] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# Swaps the clock buffer of a path's launching register one flavour slower, which delays the clock of every register
# on that leaf. It is kept only if the endpoint's hold rises, no corner's worst hold falls below its floor, the
# fast corner's total negative hold slack does not grow, and the slow corner's worst setup slack stays at the setup
# margin (or at the slack that it had, if that was lower).
proc try_slow_clock_swap { inst endpoint } {
  set name [$inst getName]
  set slower [slower_master $inst]
  if { $slower eq "" } {
    return 0
  }
  set before [[$inst getMaster] getName]
  set hold_before [worst_hold]
  set tns_before [hold_tns]
  set setup_before [worst_setup]
  set endpoint_before [endpoint_hold $endpoint]
  replace_cell $name [$slower getName]
  set hold_after [worst_hold]
  set tns_after [hold_tns]
  set setup_after [worst_setup]
  set endpoint_after [endpoint_hold $endpoint]
  set keep [expr {$endpoint_after > $endpoint_before && $tns_after >= $tns_before
                  && $setup_after >= min($setup_before, $::setup_margin)}]
  return [settle_slow_swap $name $before [$slower getName] $keep $hold_before $hold_after \
    "hold at [get_full_name $endpoint], launching clock" \
    [format "hold %.1f -> %.1f ps, worst setup %.1f -> %.1f ps" $endpoint_before $endpoint_after \
      $setup_before $setup_after]]
}

# Each fast-corner hold endpoint under the target gets stages of its worst path swapped slower, the stage with
# the most setup slack first (gates before the launching register), until it meets the target or has no stage left to swap. A search drops the paths
# of the one before, so the endpoints are taken as pins first and each path is read before the next search.
set hold_swaps 0
for { set round 1 } { $round <= 4 } { incr round } {
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay min -scenes fast -slack_max $hold_target \
                      -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    lappend endpoints [get_full_name [get_property $path_end endpoint]]
  }
  puts "ECO hold round $round: [llength $endpoints] endpoints under $hold_target ps at the fast corner"
  set changed 0
  foreach name $endpoints {
    if { $hold_swaps >= $max_hold_swaps } {
      break
    }
    set endpoint [get_pins -quiet $name]
    if { $endpoint eq "" } {
      set endpoint [get_ports $name]
    }
    set path_end [lindex [find_timing_paths -path_delay min -scenes fast -to $endpoint \
                            -group_path_count 1 -endpoint_path_count 1] 0]
    if { [get_property $path_end slack] >= $hold_target } {
      continue
    }
    set outputs [path_outputs $path_end]
    # Gates first, the launching register only after them, since its flavour also moves every path from it
    set stages {}
    foreach output $outputs {
      lassign $output pin inst
      set setup [setup_through $pin]
      if { $setup ne "" } {
        lappend stages [list $pin $inst $setup [is_register $inst]]
      }
    }
    foreach stage [lsort -integer -increasing -index 3 [lsort -real -decreasing -index 2 $stages]] {
      if { [try_slow_swap {*}[lrange $stage 0 1] $endpoint] } {
        incr hold_swaps
        set changed 1
        if { [endpoint_hold $endpoint] >= $hold_target } {
          break
        }
      }
    }
    # With no data stage left, the launching register's clock buffer, up to two flavours slower
    set launch ""
    foreach output $outputs {
      if { [is_register [lindex $output 1]] } {
        set launch [lindex $output 1]
        break
      }
    }
    set buffer [expr {$launch eq "" ? "" : [clock_driver $launch]}]
    while { $buffer ne "" && [endpoint_hold $endpoint] < $hold_target && [try_slow_clock_swap $buffer $endpoint] } {
      incr hold_swaps
      set changed 1
    }
  }
  if { !$changed } {
    break
  }
}
set path_ends [find_timing_paths -path_delay min -scenes fast -slack_max $hold_target \
  -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
puts "ECO hold: $hold_swaps cells swapped slower; endpoints still under $hold_target ps: [llength $path_ends]"
foreach path_end $path_ends {
  puts [format "  %-70s %8.1f ps" [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
}

puts "ECO: [dict size $::swapped] cells swapped, [dict size $::refused] kept for hold"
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
