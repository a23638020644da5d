# Clock tree: one clk tree over every flop and clock gate, the macro clock pins hung on it afterwards

source $::env(TWS_ROOT)/flow/scripts/fence_cells.tcl

# Clock wires are estimated on M5 (19 ohm/um) instead of the platform's 51 ohm/um average
set_wire_rc -clock -layer M5

# Clock gate sizes and copies
#
# The RTL's ICGx1 drives a whole heap level (up to 718 registers), which the tree builder then
# buffers under the gate in three or four levels, and that branch set the insertion delay of the
# whole tree. We give every gate the ICGx5 and add copies of the large ones with the same enable,
# each at the middle of its own 32 registers at most.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_$::env(TWS_CLOCK_FLAVOUR)]
set gate_fanout 32

proc gate_clusters { loads size } {
  set located {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend located [list $x $y $iterm]
  }
  set count [llength $located]
  set parts [expr {int(ceil(double($count) / $size))}]
  set columns [expr {int(ceil(sqrt($parts)))}]
  set per_column [expr {int(ceil(double($count) / $columns))}]
  set located [lsort -integer -index 0 $located]
  set clusters {}
  for { set column 0 } { $column < $columns } { incr column } {
    set strip [lrange $located [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
    set strip [lsort -integer -index 1 $strip]
    set rows [expr {int(ceil(double([llength $strip]) / $size))}]
    if { $rows == 0 } {
      continue
    }
    set per_row [expr {int(ceil(double([llength $strip]) / $rows))}]
    for { set row 0 } { $row < $rows } { incr row } {
      lappend clusters [lrange $strip [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]
    }
  }
  return $clusters
}

proc cluster_centre { cluster } {
  set x 0
  set y 0
  foreach item $cluster {
    incr x [lindex $item 0]
    incr y [lindex $item 1]
  }
  return [list [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]]
}

set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if { [string match "ICG*" [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  $gate swapMaster $gate_master
  set gated [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] <= $gate_fanout } {
    continue
  }
  set clusters [gate_clusters $loads $gate_fanout]
  $gate setLocation {*}[cluster_centre [lindex $clusters 0]]
  for { set index 1 } { $index < [llength $clusters] } { incr index } {
    set cluster [lindex $clusters $index]
    set copy [odb::dbInst_create $block $gate_master "[$gate getName]_$index"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_$index"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach item $cluster {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation {*}[cluster_centre $cluster]
    $copy setPlacementStatus PLACED
    if { [$gate getGroup] ne "NULL" } {
      [$gate getGroup] addInst $copy
    }
    incr copies
  }
}
puts "Clock gates: [llength $gates] now [$gate_master getName], $copies copies added"

# Macro clock pins leave clk while the tree is built, so that the builder makes no separate macro
# tree for them, and hang on the register tree afterwards
set ::tws_macro_clock_pins {}
set clock_net [[$block findBTerm clk] getNet]
foreach iterm [$clock_net getITerms] {
  if { [[[$iterm getInst] getMaster] isBlock] } {
    lappend ::tws_macro_clock_pins $iterm
  }
}
foreach iterm $::tws_macro_clock_pins {
  $iterm disconnect
}
puts "Clock tree: [llength $::tws_macro_clock_pins] macro clock pins taken off clk"

# After the tree. The procedures run from a trace on clock_tree_synthesis, since the stage
# legalizes right after the build, before any later hook.
proc after_clock_tree { args } {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm clk] getNet]

  # The port's own net stretches from the south edge to the tree's root. A strong buffer at the
  # pin takes that load off the driver outside the block.
  set pin_box [[$block findBTerm clk] getBBox]
  set core [$block getCoreArea]
  set x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {max([$pin_box yMax], [$core yMin])}]]
  insert_buffer -net [$clock_net getName] -buffer_cell BUFx24_ASAP7_75t_$::env(TWS_CLOCK_FLAVOUR) \
    -location [list $x $y] \
    -buffer_name clkbuf_port -net_name clk_port

  place_tree_cells
  hang_macro_clock_pins
  remember_cells
}

# Tree cells standing in the fence that feed heap cells only join it and VDD_SW. Those that feed
# always-on cells move out, and those outside stay where they are, on VDD.
# The tree builder names a delay buffer after the module of its loads, so one ahead of heap clock
# gates already carries a u_heap/ name. It must still join the group, or it is taken for an
# always-on cell and moved west of the fence, 70 um from its gates.
proc place_tree_cells { } {
  set added [added_cells]
  set joined 0
  set changed 1
  while { $changed } {
    set changed 0
    foreach inst $added {
      if { [$inst getGroup] ne "NULL" || ![inside_fence $inst] || ![feeds_heap_only $inst] } {
        continue
      }
      if { ![in_heap_domain $inst] } {
        join_heap_domain $inst
      }
      [[ord::get_db_block] findGroup heap_fence] addInst $inst
      incr joined
      set changed 1
    }
  }
  puts "Clock tree: [llength $added] cells added, $joined of them join the fence"
  move_new_cells_out_of_fence
}

proc feeds_heap_only { inst } {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if { [$other isInputSignal] && ![in_heap_domain [$other getInst]] } {
        return 0
      }
    }
  }
  return 1
}

# Each macro gets a clock buffer of its own beside its clock pins. A fakeram clock pin loads its net
# with 25 fF, so on a leaf net it slows that leaf's flops, and over a long wire it arrives far
# later than they do. The buffer's input joins the nearest net that feeds the last stage before the
# flops (a leaf buffer or a clock gate), so the macro is one stage from it, as the flops are.
proc hang_macro_clock_pins { } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_$::env(TWS_CLOCK_FLAVOUR)]
  set pins_of [dict create]
  foreach iterm $::tws_macro_clock_pins {
    dict lappend pins_of [[$iterm getInst] getName] $iterm
  }
  set stages [last_stage_nets]
  set taken [dict create]
  dict for {macro pins} $pins_of {
    set x 0
    set y 0
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]

    set best ""
    foreach stage $stages {
      lassign $stage net points
      if { [dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= 2 } {
        continue
      }
      foreach point $points {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if { $best eq "" || $distance < [lindex $best 1] } {
          set best [list $net $distance]
        }
      }
    }
    if { $best eq "" } {
      utl::error FLW 972 "No clock net is left to feed the clock buffer of $macro."
    }
    lassign $best net distance
    dict incr taken [$net getName]

    set buffer [odb::dbInst_create $block $master "${macro}_clkbuf"]
    [$buffer findITerm A] connect $net
    set output [odb::dbNet_create $block "${macro}_clk"]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    foreach iterm $pins {
      $iterm connect $output
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if { [in_heap_domain $buffer] } {
      [$block findGroup heap_fence] addInst $buffer
    }
    puts [format "  %-60s from %-40s %6.1f um" $macro [$net getName] [ord::dbu_to_microns $distance]]
  }
  puts "Clock tree: [llength $::tws_macro_clock_pins] macro clock pins on [dict size $pins_of] macro clock buffers"
}

# Nets reached from the clock port through buffers alone that feed a clock gate, or a buffer
# that clocks flops, with the places of those loads
proc last_stage_nets { } {
  set block [ord::get_db_block]
  set pending [list [[$block findBTerm clk] getNet]]
  set stages {}
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set points {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match "ICG*" $master] && [[$iterm getMTerm] getName] eq "CLK" } {
        lappend points [lrange [$iterm getAvgXY] 1 2]
      } elseif { [string match "BUF*" $master] } {
        # Dummy loads that balance the tree drive nothing
        set output [[$inst findITerm Y] getNet]
        if { $output eq "NULL" } {
          continue
        }
        lappend pending $output
        if { [clocks_flops $output] } {
          lappend points [lrange [$iterm getAvgXY] 1 2]
        }
      }
    }
    if { [llength $points] > 0 } {
      lappend stages [list $net $points]
    }
  }
  return $stages
}

proc clocks_flops { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

# Balance of the outlying sinks, once the tree's arrivals exist (called by flow/scripts/cts_repair.tcl)
#
# On the tree of run r2 (slow corner, placement estimates, no derates) the flops' clocks arrived between 265 and
# 297 ps, but two heap flops that the builder left alone on trunk nets at 247 and 250 ps, the heap register files'
# clock buffers at 257 to 263 ps and the head tables' at 303 and 306 ps. A flop alone on its net, or a macro
# clock buffer, whose arrival lies more than the given outlier (ps) from the median flop moves to a clock net near
# it that brings it nearest that median. A flop only takes a net behind the same clock gates as its own, and a
# macro buffer only an ungated one; an always-on sink never takes a net driven from the heap domain.
proc clock_arrival { pin } {
  return [get_property $pin arrival_max_rise]
}

# Timer pins of the clk tree by instance and pin name, found by a walk from the port through buffers and
# clock gates
proc map_clock_pins { } {
  set ::tws_clock_pins [dict create]
  set pending [list [get_nets [[[[ord::get_db_block] findBTerm clk] getNet] getName]]]
  set seen [dict create]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [get_pins -quiet -of_objects $net] {
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm eq "NULL" } {
        continue
      }
      set inst [$iterm getInst]
      dict set ::tws_clock_pins "[$inst getName]/[[$iterm getMTerm] getName]" $pin
      if { ![$iterm isInputSignal] || [dict exists $seen [$inst getName]]
           || ![regexp {^(BUF|ICG)} [[$inst getMaster] getName]] } {
        continue
      }
      dict set seen [$inst getName] 1
      foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        set output_net [get_nets -quiet -of_objects $output]
        if { $output_net ne "" && $output_net ne "NULL" } {
          lappend pending $output_net
          dict set ::tws_clock_pins "[$inst getName]/[[[sta::sta_to_db_pin $output] getMTerm] getName]" $output
        }
      }
    }
  }
}

proc sta_pin { iterm } {
  set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if { ![dict exists $::tws_clock_pins $key] } {
    utl::error FLW 982 "Clock pin $key is not on the walk from the clk port."
  }
  return [dict get $::tws_clock_pins $key]
}

# Clock gates between a clock net and the clock port, outermost last
proc gating_of { net } {
  if { [dict exists $::tws_gating [$net getName]] } {
    return [dict get $::tws_gating [$net getName]]
  }
  set gates {}
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver ne "" } {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match "ICG*" $master] } {
      set gates [concat [list [$inst getName]] [gating_of [[$inst findITerm CLK] getNet]]]
    } elseif { [string match "BUF*" $master] } {
      set gates [gating_of [[$inst findITerm A] getNet]]
    } else {
      set gates [list "?[$inst getName]"]
    }
  }
  dict set ::tws_gating [$net getName] $gates
  return $gates
}

proc net_driver_inst { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# Candidate nets of a sink's move: every buffer-driven net of the clk tree behind no cell but buffers and clock
# gates, with its loads' mean arrival and places, its clock gates and whether its driver is in the heap domain
proc clock_net_candidates { } {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm clk] getNet]
  set candidates {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" || [$net getName] eq [$clock_net getName] } {
      continue
    }
    set driver [net_driver_inst $net]
    if { $driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]
         || [string match "*_clkbuf" [$driver getName]]
         || ![dict exists $::tws_clock_pins "[$driver getName]/Y"] } {
      continue
    }
    set gating [gating_of $net]
    if { [lsearch -glob $gating "\?*"] >= 0 } {
      continue
    }
    set sum 0.0
    set count 0
    set points {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        set sum [expr {$sum + [clock_arrival [sta_pin $iterm]]}]
        incr count
        lappend points [lrange [$iterm getAvgXY] 1 2]
      }
    }
    if { $count > 0 } {
      lappend candidates [list $net [expr {$sum / $count}] $points $gating [in_heap_domain $driver] [$net getName] \
        [lrange [[$driver findITerm Y] getAvgXY] 1 2]]
    }
  }
  return $candidates
}

# The candidate net whose driver stands nearest a sink, within the given distance (dbu), behind the same clock
# gates, and whose loads arrive within the outlier (ps) of the target on average, as {net mean}, or ""
proc nearest_clock_driver { candidates iterm gating heap target outlier distance } {
  lassign [$iterm getAvgXY] found x y
  set old [$iterm getNet]
  set best ""
  set best_distance $distance
  foreach candidate $candidates {
    lassign $candidate net mean points net_gating heap_driver name place
    if { $net_gating ne $gating || ($heap_driver && !$heap) || $name eq [$old getName]
         || abs($mean - $target) > $outlier } {
      continue
    }
    set apart [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if { $apart <= $best_distance } {
      set best [list $net $mean]
      set best_distance $apart
    }
  }
  return $best
}

# The candidate net within reach (um, in dbu) of a sink, behind the same clock gates, that brings the sink's
# predicted arrival nearest the target, as {net predicted}, or "". An always-on sink takes no net driven from the
# heap domain, and a net in the destroyed dictionary is gone.
proc nearest_clock_net { candidates destroyed iterm gating heap delay target reach } {
  lassign [$iterm getAvgXY] found x y
  set old [$iterm getNet]
  set best ""
  foreach candidate $candidates {
    lassign $candidate net mean points net_gating heap_driver name
    if { [dict exists $destroyed $name] || $net_gating ne $gating || ($heap_driver && !$heap) || $name eq [$old getName] } {
      continue
    }
    set near 0
    foreach point $points {
      if { abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $reach } {
        set near 1
        break
      }
    }
    if { !$near } {
      continue
    }
    # A buffer's input adds its own delay behind the net; a flop's pin arrives with the loads
    set predicted [expr {$mean + $delay}]
    if { $best eq "" || abs($predicted - $target) < abs([lindex $best 1] - $target) } {
      set best [list $net $predicted]
    }
  }
  return $best
}

proc balance_clock_sinks { outlier } {
  set ::tws_gating [dict create]
  map_clock_pins
  set block [ord::get_db_block]
  set destroyed [dict create]
  set reach [ord::microns_to_dbu 40]
  set clock_net [[$block findBTerm clk] getNet]

  # Flops on clk and their arrivals
  set flop_arrivals {}
  set flops_of [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    if { [get_name [lindex [get_property $pin clocks] 0]] ne "clk" } {
      continue
    }
    set arrival [clock_arrival $pin]
    lappend flop_arrivals $arrival
    dict lappend flops_of [[$iterm getNet] getName] [list $iterm $arrival]
  }
  set sorted [lsort -real $flop_arrivals]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]

  set candidates [clock_net_candidates]

  # Outlying sinks: lone flops, and the macro clock buffers
  set sinks {}
  dict for {name items} $flops_of {
    if { [llength $items] > 2 } {
      continue
    }
    foreach item $items {
      lassign $item iterm arrival
      if { abs($arrival - $median) > $outlier } {
        lappend sinks [list $iterm $arrival [gating_of [$iterm getNet]] 0]
      }
    }
  }
  foreach inst [$block getInsts] {
    if { ![string match "*_clkbuf" [$inst getName]] } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set sum 0.0
    set count 0
    foreach iterm [$output getITerms] {
      if { [$iterm isInputSignal] } {
        set sum [expr {$sum + [clock_arrival [sta_pin $iterm]]}]
        incr count
      }
    }
    set arrival [expr {$sum / $count}]
    set input [$inst findITerm A]
    set delay [expr {$arrival - [clock_arrival [sta_pin $input]]}]
    if { abs($arrival - $median) > $outlier } {
      lappend sinks [list $input $arrival {} $delay]
    }
  }

  puts [format "Clock balance: median flop arrival %.1f ps, %d sinks more than %s ps from it" $median \
    [llength $sinks] $outlier]
  set moved 0
  set changes {}
  foreach sink $sinks {
    lassign $sink iterm arrival gating delay
    set inst [$iterm getInst]
    set heap [in_heap_domain $inst]
    lassign [$iterm getAvgXY] found x y
    set old [$iterm getNet]
    set best [nearest_clock_net $candidates $destroyed $iterm $gating $heap $delay $median $reach]
    if { $best eq "" || abs([lindex $best 1] - $median) >= abs($arrival - $median) - 2.0 } {
      puts [format "  %-70s %7.1f ps, kept on %s" [$inst getName]/[[$iterm getMTerm] getName] $arrival \
        [$old getName]]
      continue
    }
    lassign $best net predicted
    $iterm disconnect
    $iterm connect $net
    incr moved
    lappend changes [list $iterm $old $arrival $delay]
    # A trunk buffer left with no load goes, with its net
    set loads 0
    foreach other [$old getITerms] {
      incr loads [$other isInputSignal]
    }
    if { $loads == 0 } {
      set driver [net_driver_inst $old]
      puts "  [$driver getName] drives nothing now and is removed"
      dict set destroyed [$old getName] 1
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
    }
    puts [format "  %-70s %7.1f ps, to %s (about %.1f ps)" [$inst getName]/[[$iterm getMTerm] getName] $arrival \
      [$net getName] $predicted]
  }

  # The prediction takes the net's mean arrival and leaves out the wire to the new tap. A macro buffer that lands
  # further from the median than it stood goes back to its old net.
  estimate_parasitics -placement
  foreach change $changes {
    lassign $change iterm old arrival delay
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] ne "A" } {
      continue
    }
    set now [macro_buffer_arrival $inst]
    if { abs($now - $median) > abs($arrival - $median) } {
      $iterm disconnect
      $iterm connect $old
      incr moved -1
      puts [format "  %-70s back to %s: %.1f ps on the new net" [$inst getName] [$old getName] $now]
    } else {
      puts [format "  %-70s %.1f ps now" [$inst getName] $now]
    }
  }

  # A macro buffer still early by more than the outlier gets a buffer of the same kind ahead of it, beside it
  set delayed {}
  foreach inst [$block getInsts] {
    if { ![string match "*_clkbuf" [$inst getName]] } {
      continue
    }
    set now [macro_buffer_arrival $inst]
    if { $now >= $median - $outlier } {
      continue
    }
    set input [$inst findITerm A]
    set feed [$input getNet]
    set delay [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_delay"]
    set delay_net [odb::dbNet_create $block "[[[$inst findITerm Y] getNet] getName]_delay"]
    $delay_net setSigType CLOCK
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $delay_net
    $input disconnect
    $input connect $delay_net
    lassign [$inst getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    if { [$inst getGroup] ne "NULL" } {
      [$inst getGroup] addInst $delay
    }
    lappend delayed [list $inst $delay $feed $delay_net $now]
  }
  if { [llength $delayed] > 0 } {
    map_clock_pins
    estimate_parasitics -placement
  }
  foreach item $delayed {
    lassign $item inst delay feed delay_net before
    set now [macro_buffer_arrival $inst]
    if { abs($now - $median) > abs($before - $median) } {
      set input [$inst findITerm A]
      $input disconnect
      $input connect $feed
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delay_net
      puts [format "  %-70s no delay buffer: %.1f ps with it" [$inst getName] $now]
    } else {
      incr moved
      puts [format "  %-70s %.1f ps after a delay buffer (%.1f ps)" [$inst getName] $now $before]
    }
  }
  return $moved
}

# Balance of the port registers (called by flow/scripts/cts_repair.tcl after balance_clock_sinks)
#
# Port budgets count from the mean clock arrival of the registers on clk's port paths (the interfaces, the core
# reset and scan chains 0 to 6), and each of those registers must be clocked within 5% of the period (58.8 ps) of
# that mean at every corner. A port register further than the given outlier (ps) from the mean moves to the
# clock net within 40 um, behind the same clock gates, that brings it nearest the mean. A port register further
# than the given distance (um) from its net's driver moves to the net whose driver stands nearest it, within that
# distance, among those whose loads arrive within the outlier of the mean, since the placement estimate of a long
# leaf wire reads far earlier than the routed wire. A move that leaves its old net without a load is
# not made, and one whose estimated arrival lands beyond the outlier and further from the mean than the register
# stood goes back.
proc port_registers { } {
  set inputs [get_ports {ins_valid ins_data[*] iss_ready tick_advance tick_advance_to[*]
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
  set outputs [get_ports {ins_ready iss_valid iss_data[*] tick_done tick_next_time[*]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
  set registers [dict create]
  # The core reset reaches its synchronizer, and in scan the reset bypass that the functional modes hold off
  set pins [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]]
  foreach pin [get_fanout -from [get_ports rst_n] -endpoints_only -flat] {
    if { [string match "u_core_reset/*" [get_full_name $pin]] } {
      lappend pins $pin
    }
  }
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" } {
      continue
    }
    set inst [$iterm getInst]
    if { ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
      continue
    }
    dict set registers [$inst getName] [$inst findITerm CLK]
  }
  return [dict values $registers]
}

proc port_register_spread { registers } {
  set sum 0.0
  foreach iterm $registers {
    set sum [expr {$sum + [clock_arrival [sta_pin $iterm]]}]
  }
  set mean [expr {$sum / [llength $registers]}]
  set worst 0.0
  foreach iterm $registers {
    set worst [expr {max($worst, abs([clock_arrival [sta_pin $iterm]] - $mean))}]
  }
  return [list $mean $worst]
}

proc balance_port_registers { outlier distance } {
  set ::tws_gating [dict create]
  map_clock_pins
  set reach [ord::microns_to_dbu 40]
  set far [ord::microns_to_dbu $distance]
  set registers [port_registers]
  if { [llength $registers] == 0 } {
    utl::error FLW 978 "No port register found on the clk port paths."
  }
  lassign [port_register_spread $registers] mean worst
  puts [format "Port registers: %d, mean clock arrival %.1f ps, furthest %.1f ps from it" [llength $registers] \
    $mean $worst]
  set candidates [clock_net_candidates]
  set changes {}
  foreach iterm $registers {
    set arrival [clock_arrival [sta_pin $iterm]]
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set driver [net_driver_inst $old]
    lassign [$iterm getAvgXY] found x y
    lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
    set apart [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if { abs($arrival - $mean) <= $outlier && $apart <= $far } {
      continue
    }
    set loads 0
    foreach other [$old getITerms] {
      incr loads [$other isInputSignal]
    }
    set gating [gating_of $old]
    set heap [in_heap_domain $inst]
    if { $apart > $far } {
      set best [nearest_clock_driver $candidates $iterm $gating $heap $mean $outlier $far]
    } else {
      set best [nearest_clock_net $candidates {} $iterm $gating $heap 0 $mean $reach]
      if { $best ne "" && abs([lindex $best 1] - $mean) >= abs($arrival - $mean) - 2.0 } {
        set best ""
      }
    }
    if { $loads < 2 || $best eq "" } {
      puts [format "  %-70s %7.1f ps, %5.1f um from its driver, kept on %s" [$inst getName] $arrival \
        [ord::dbu_to_microns $apart] [$old getName]]
      continue
    }
    lassign $best net predicted
    $iterm disconnect
    $iterm connect $net
    lappend changes [list $iterm $old $arrival]
    puts [format "  %-70s %7.1f ps, %5.1f um from its driver, to %s (about %.1f ps)" [$inst getName] $arrival \
      [ord::dbu_to_microns $apart] [$net getName] $predicted]
  }
  estimate_parasitics -placement
  set moved 0
  foreach change $changes {
    lassign $change iterm old arrival
    set now [clock_arrival [sta_pin $iterm]]
    if { abs($now - $mean) > $outlier && abs($now - $mean) > abs($arrival - $mean) } {
      $iterm disconnect
      $iterm connect $old
      puts [format "  %-70s back to %s: %.1f ps on the new net" [[$iterm getInst] getName] [$old getName] $now]
    } else {
      incr moved
      puts [format "  %-70s %.1f ps now" [[$iterm getInst] getName] $now]
    }
  }
  if { $moved < [llength $changes] } {
    estimate_parasitics -placement
  }
  lassign [port_register_spread $registers] mean worst
  puts [format "Port registers: %d moved, mean clock arrival %.1f ps, furthest %.1f ps from it" $moved $mean $worst]
  return $moved
}

proc macro_buffer_arrival { inst } {
  set sum 0.0
  set count 0
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if { [$load isInputSignal] } {
      set sum [expr {$sum + [clock_arrival [sta_pin $load]]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

trace add execution clock_tree_synthesis leave after_clock_tree
remember_cells
