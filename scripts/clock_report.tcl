# Insertion delay and skew of clk at one corner, in a session of its own (run by clock_report.sh)

set failures 0
proc fail { reason } {
  incr ::failures
  if { $::failures <= 20 } {
    puts "FAIL $reason"
  }
}

proc stop { reason } {
  puts "FAIL $reason"
  exit 1
}

foreach name {TWS_ROOT TWS_CORNER TWS_LIB_FILES TWS_ODB TWS_SDC TWS_SPEF TWS_MAX_INSERTION_PS TWS_MAX_SKEW_PS
              TWS_MACRO_PINS PLATFORM_DIR} {
  if { ![info exists ::env($name)] } {
    stop "$name is not set: run scripts/clock_report.sh"
  }
}
set corner $::env(TWS_CORNER)
set max_insertion $::env(TWS_MAX_INSERTION_PS)
set max_skew $::env(TWS_MAX_SKEW_PS)

# Libraries of this corner only
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
if { [llength $::env(TWS_LIB_FILES)] == 0 } {
  stop "no Liberty files for corner $corner"
}
foreach file $::env(TWS_LIB_FILES) {
  read_liberty $file
}

if { ![file exists $::env(TWS_ODB)] } {
  stop "no database at $::env(TWS_ODB)"
}
read_db $::env(TWS_ODB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(TWS_SDC)
set_propagated_clock [all_clocks]
if { [llength [get_clocks -quiet clk]] != 1 } {
  stop "the constraints define no clock clk"
}

# The constraints' OCV derates are taken out, so that each pin shows its nominal insertion delay.
# Early and late arrivals still differ by the libraries' own min and max pin capacitance, and we
# take the late one.
unset_timing_derate

# Parasitics
source $::env(TWS_ROOT)/flow/scripts/rc.tcl
set clock_port [$block findBTerm clk]
if { $clock_port eq "NULL" || [$clock_port getNet] eq "NULL" } {
  stop "the database has no clk port, or nothing on it"
}
set routed [expr {[[$clock_port getNet] getWire] ne "NULL"}]
set spef $::env(TWS_SPEF)
if { $spef eq "" && $routed } {
  set found [file join [file dirname $::env(TWS_ODB)] 6_final.spef]
  if { [file exists $found] } {
    set spef $found
  }
}
if { $spef ne "" } {
  if { ![file exists $spef] } {
    stop "no SPEF at $spef"
  }
  read_spef $spef
  set parasitics "SPEF $spef"
} elseif { [grt::have_routes] } {
  estimate_parasitics -global_routing
  set parasitics "global-route estimate"
} else {
  # The flow's clock tree stage estimates clock wires on M5
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate, clock wires on M5"
}
if { $routed && $spef eq "" } {
  append parasitics " (routed database without a SPEF)"
}
puts "PARASITICS $parasitics"

# Clock tree from the port down to the register and macro clock pins
set port_net [get_nets [[$clock_port getNet] getName]]
foreach pin [get_pins -quiet -of_objects $port_net -filter "direction == input"] {
  set lib_cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
  if { $lib_cell eq "" || !([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]) } {
    fail "[get_full_name $pin] hangs on the net of port clk: the tree is not built"
  }
}

set tree_drivers [list clk]
set tree_cells 0
set pending [list $port_net]
set visited [dict create]
while { [llength $pending] > 0 } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set lib_cell [get_lib_cells -quiet -of_objects $cell]
    if { $lib_cell eq "" } {
      fail "[get_full_name $pin] on the clock tree has no Liberty view"
      continue
    }
    if { [get_property $pin is_register_clock] || [get_property $lib_cell is_memory]
         || [dict exists $visited $name] } {
      continue
    }
    dict set visited $name 1
    incr tree_cells
    # The tree builder's dummy loads drive no net, which the timer gives as NULL
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set output_net [get_nets -quiet -of_objects $output]
      if { $output_net ne "" && $output_net ne "NULL"
           && [llength [get_pins -quiet -of_objects $output_net -filter "direction == input"]] > 0 } {
        lappend tree_drivers [get_full_name $output]
        lappend pending $output_net
      }
    }
  }
}

# Every tree net must carry parasitics. The report lists drivers without any, then drivers with
# some, each followed by its loads without. A line of any other form stops the check, since the
# names that it holds would go unseen.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated [dict create]
set section ""
set driver ""
foreach line [split $annotation "\n"] {
  if { [regexp {^Found \d+ unannotated drivers\.$} $line] } {
    set section none
    set driver ""
  } elseif { [regexp {^Found \d+ partially unannotated drivers\.$} $line] } {
    set section partial
    set driver ""
  } elseif { $section ne "" && [regexp {^ (\S+)$} $line -> driver] } {
    dict set unannotated $driver $section
  } elseif { $section eq "partial" && $driver ne "" && [regexp {^  \S+$} $line] } {
    continue
  } elseif { [string trim $line] ne "" } {
    stop "unparsed line of report_parasitic_annotation: $line"
  }
}
if { $section ne "partial" } {
  stop "report_parasitic_annotation gave no list of partially annotated drivers"
}
foreach driver $tree_drivers {
  if { [dict exists $unannotated $driver] } {
    set how [expr {[dict get $unannotated $driver] eq "none" ? "no parasitics" : "parasitics on only some loads"}]
    fail "clock tree net of $driver has $how"
  }
}

# Sinks: clock pins of flops and of macros. The timer lists a macro among the registers by only
# one of its clock pins, so macro pins come from the Liberty clock attribute instead.
proc clock_names { pin } {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  return [lsort -unique $names]
}

set sinks {}
set flops 0
set other_flops 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if { [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory] } {
    continue
  }
  set names [clock_names $pin]
  if { [llength $names] == 0 } {
    fail "flop clock pin [get_full_name $pin] is reached by no clock"
  } elseif { $names eq "clk" } {
    lappend sinks [list $pin flop]
    incr flops
  } elseif { "clk" in $names } {
    fail "flop clock pin [get_full_name $pin] is reached by [join $names {, }]"
  } else {
    incr other_flops
  }
}
set falling [all_registers -edge_triggered -fall_clock [get_clocks clk]]
if { [llength $falling] > 0 } {
  fail "[llength $falling] flops take the falling edge of clk, which this check does not measure"
}
if { [llength [all_registers -level_sensitive -clock [get_clocks clk]]] > 0 } {
  fail "latches on clk, which this check does not measure"
}

set macro_masters {}
set macro_count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_masters [[$inst getMaster] getName]
    incr macro_count
  }
}
set macro_pins 0
set macro_cells 0
foreach master [lsort -unique $macro_masters] {
  set lib_cell [get_lib_cells -quiet */$master]
  if { $lib_cell eq "" } {
    fail "macro $master has no Liberty view"
    continue
  }
  set clock_pins {}
  foreach lib_pin [get_lib_pins -of_objects $lib_cell] {
    if { [get_property $lib_pin is_clock] } {
      lappend clock_pins [get_name $lib_pin]
    }
  }
  if { [llength $clock_pins] == 0 } {
    fail "macro $master has no clock pin in its Liberty view"
  }
  foreach cell [get_cells -hierarchical -filter "ref_name == $master" *] {
    incr macro_cells
    foreach name $clock_pins {
      set pin [get_pins -of_objects $cell -filter "lib_pin_name == $name"]
      incr macro_pins
      set names [clock_names $pin]
      if { $names ne "clk" } {
        set shown [expr {[llength $names] == 0 ? "no clock" : [join $names {, }]}]
        fail "macro clock pin [get_full_name $pin] is reached by $shown, not by clk alone"
        continue
      }
      lappend sinks [list $pin macro]
    }
  }
}
if { $macro_cells != $macro_count } {
  fail "the timer sees $macro_cells macros and the database holds $macro_count"
}
if { $macro_pins != $::env(TWS_MACRO_PINS) } {
  fail "$macro_pins macro clock pins on $macro_count macros, where $::env(TWS_MACRO_PINS) are expected"
}
if { $flops == 0 } {
  stop "no flop is clocked by clk"
}
puts "SINKS $flops flop clock pins and $macro_pins macro clock pins on $macro_count macros,\
  $other_flops flops of other clocks left out, $tree_cells tree cells"

# Late arrival of the rising edge at each sink
set arrivals {}
set groups [dict create]
foreach sink $sinks {
  lassign $sink pin kind
  set name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] || $arrival < 0 || $arrival > 1e6 } {
    fail "$name has no arrival of clk (got '$arrival')"
    continue
  }
  if { $kind eq "macro" } {
    set group "macro pins"
  } elseif { [string match "u_heap/*" $name] } {
    set group "heap flops"
  } else {
    set group "always-on flops"
  }
  lappend arrivals [list $arrival $name]
  dict lappend groups $group $arrival
}
if { [llength $arrivals] == 0 } {
  stop "no sink has an arrival of clk"
}

# Figures
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]
puts [format "REPORT %-16s %6s %9s %9s %9s" group pins earliest latest spread]
foreach group {"always-on flops" "heap flops" "macro pins"} {
  if { ![dict exists $groups $group] } {
    continue
  }
  set times [dict get $groups $group]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "REPORT %-16s %6d %9.1f %9.1f %9.1f" $group [llength $times] $low $high [expr {$high - $low}]]
}
foreach item [lreverse [lrange $arrivals end-2 end]] {
  puts [format "REPORT latest   %7.1f  %s" {*}$item]
}
foreach item [lrange $arrivals 0 2] {
  puts [format "REPORT earliest %7.1f  %s" {*}$item]
}
if { $latest > $max_insertion } {
  fail [format "insertion %.1f ps at %s exceeds %s ps" $latest $latest_pin $max_insertion]
}
if { $skew > $max_skew } {
  fail [format "skew %.1f ps exceeds %s ps" $skew $max_skew]
}
puts [format "RESULT corner=%s flops=%d macro_pins=%d min_ps=%.1f max_ps=%.1f skew_ps=%.1f latest=%s earliest=%s failures=%d" \
  $corner $flops $macro_pins $earliest $latest $skew $latest_pin $earliest_pin $failures]
if { $failures > 20 } {
  puts "FAIL and [expr {$failures - 20}] more"
}
exit [expr {$failures > 0}]
