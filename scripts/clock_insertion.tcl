# Insertion delay of clk and reg_clk at the port registers and at every sink, one corner a session
# (run by clock_insertion.sh)

proc stop { reason } {
  puts "FAIL $reason"
  exit 1
}

foreach name {TWS_ROOT TWS_CORNER TWS_ROLE TWS_LIB_FILES TWS_ODB TWS_SPEF PLATFORM_DIR} {
  if { ![info exists ::env($name)] } {
    stop "$name is not set: run scripts/clock_insertion.sh"
  }
}
set corner $::env(TWS_CORNER)

# Libraries of this corner only
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
if { [llength $::env(TWS_LIB_FILES)] == 0 } {
  stop "no Liberty files for corner $corner"
}
foreach file $::env(TWS_LIB_FILES) {
  if { ![file exists $file] } {
    stop "no Liberty file $file"
  }
  read_liberty $file
}

foreach file [list $::env(TWS_ODB) $::env(TWS_SPEF)] {
  if { ![file exists $file] } {
    stop "no file $file"
  }
}
read_db $::env(TWS_ODB)
set block [ord::get_db_block]

# Parasitics ahead of the constraints, since ports.sdc takes its reference pin from the clock arrivals
source $::env(TWS_ROOT)/flow/scripts/rc.tcl
read_spef $::env(TWS_SPEF)
puts "PARASITICS $::env(TWS_SPEF)"

# Functional mode as sign-off reads it
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $::env(TWS_ROLE)
set ::clock_tree_built 1
read_sdc $::env(TWS_ROOT)/flow/constraints/func.sdc
set_propagated_clock [all_clocks]
foreach clock {clk reg_clk} {
  if { [llength [get_clocks -quiet $clock]] != 1 } {
    stop "the constraints define no clock $clock"
  }
}

# Nominal arrivals: the OCV derates come out, as in clock_report.tcl
unset_timing_derate

# Every clock net must carry parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if { ![regexp {Found (\d+) unannotated drivers\.} $annotation -> unannotated]
     || ![regexp {Found (\d+) partially unannotated drivers\.} $annotation -> partial] } {
  stop "report_parasitic_annotation gave no driver counts"
}
foreach line [split $annotation "\n"] {
  if { ![regexp {^ (\S+)$} $line -> driver] } {
    continue
  }
  set port [get_ports -quiet $driver]
  if { $port ne "" } {
    if { [get_name $port] in {clk reg_clk} } {
      stop "clock port $driver lacks parasitics"
    }
    continue
  }
  set pin [get_pins -quiet $driver]
  if { $pin eq "" } {
    stop "report_parasitic_annotation names $driver, which is neither a pin nor a port"
  }
  # Dummy loads of the tree and unused macro outputs drive no net
  set net [get_nets -quiet -of_objects $pin]
  if { $net ne "" && $net ne "NULL" && [llength [get_property $pin clocks]] > 0 } {
    stop "clock net of $driver lacks parasitics"
  }
}
puts "ANNOTATION $unannotated unannotated and $partial partially annotated drivers, none on a clock net"

# Sinks: flop clock pins, and macro clock pins from the Liberty clock attribute, since the timer
# lists a macro among the registers by one of its clock pins only
proc clock_names { pin } {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  return [lsort -unique $names]
}

set sinks [dict create clk {} reg_clk {}]
set flop_pin_of [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if { [get_property [get_lib_cells -of_objects $cell] is_memory] } {
    continue
  }
  set names [clock_names $pin]
  if { [llength $names] != 1 || [lindex $names 0] ni {clk reg_clk} } {
    stop "flop clock pin [get_full_name $pin] is reached by '$names', not by clk or reg_clk alone"
  }
  dict lappend sinks [lindex $names 0] [list $pin flop]
  dict set flop_pin_of [get_full_name $cell] $pin
}
if { [llength [all_registers -level_sensitive]] > 0 } {
  stop "the design holds latches, which this script does not measure"
}

set macro_pins 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set lib_cell [get_lib_cells -quiet */[$master getName]]
  if { $lib_cell eq "" } {
    stop "macro [$master getName] has no Liberty view"
  }
  set cell [get_cells [$inst getName]]
  foreach lib_pin [get_lib_pins -of_objects $lib_cell] {
    if { ![get_property $lib_pin is_clock] } {
      continue
    }
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == [get_name $lib_pin]"]
    set names [clock_names $pin]
    if { $names ne "clk" } {
      stop "macro clock pin [get_full_name $pin] is reached by '$names', not by clk alone"
    }
    dict lappend sinks clk [list $pin macro]
    dict set flop_pin_of [get_full_name $cell] $pin
    incr macro_pins
  }
}
puts "SINKS [llength [dict get $sinks clk]] of clk ($macro_pins macro clock pins),\
  [llength [dict get $sinks reg_clk]] of reg_clk"

# Port registers: those whose data pins the interface inputs reach, and those that launch onto its
# outputs. Clocks, resets and the static scan controls are left out.
set static_ports {clk reg_clk rst_n reg_rst_n scan_en scan_mode}
set inputs {}
foreach port [all_inputs] {
  if { [get_name $port] ni $static_ports } {
    lappend inputs $port
  }
}
set outputs [all_outputs]
set port_registers [dict create clk [dict create] reg_clk [dict create]]
set reached [concat [get_fanout -from $inputs -endpoints_only -flat] \
                    [get_fanin -to $outputs -startpoints_only -flat]]
foreach pin $reached {
  if { [get_property $pin is_port] } {
    continue
  }
  set cell [get_full_name [get_cells -of_objects $pin]]
  if { ![dict exists $flop_pin_of $cell] } {
    stop "[get_full_name $pin] is reached from a port but is on no register of either clock"
  }
  set clock_pin [dict get $flop_pin_of $cell]
  set clock [lindex [clock_names $clock_pin] 0]
  dict set port_registers $clock [get_full_name $clock_pin] $clock_pin
}

# Late arrival of the rising edge, without derates
proc measure { corner clock group pins } {
  if { [llength $pins] == 0 } {
    stop "no $group pins of $clock"
  }
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] || $arrival <= 0 || $arrival > 1e6 } {
      stop "[get_full_name $pin] has no arrival of $clock (got '$arrival')"
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set total 0.0
  foreach item $arrivals {
    set total [expr {$total + [lindex $item 0]}]
  }
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  puts [format "RESULT corner=%s clock=%s group=%s pins=%d min_ps=%.1f mean_ps=%.1f max_ps=%.1f skew_ps=%.1f earliest=%s latest=%s" \
    $corner $clock $group [llength $arrivals] $earliest [expr {$total / [llength $arrivals]}] $latest \
    [expr {$latest - $earliest}] $earliest_pin $latest_pin]
}

foreach clock {clk reg_clk} {
  measure $corner $clock port [dict values [dict get $port_registers $clock]]
  set flops {}
  set every {}
  foreach sink [dict get $sinks $clock] {
    lassign $sink pin kind
    lappend every $pin
    if { $kind eq "flop" } {
      lappend flops $pin
    }
  }
  measure $corner $clock flops $flops
  measure $corner $clock every $every
}
puts "DONE corner=$corner"
