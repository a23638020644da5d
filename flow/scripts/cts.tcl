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

trace add execution clock_tree_synthesis leave after_clock_tree
remember_cells
