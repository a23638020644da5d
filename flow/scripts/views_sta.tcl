# Worst setup and hold slack of the final netlist with the views of one mode and corner (OpenSTA)

proc stop { reason } {
  puts "Error: $reason"
  exit 1
}

foreach name {TWS_RUN TWS_LIB_FILES TWS_NETLIST TWS_VIEW_SDC TWS_VIEW_SPEF TWS_SLACK_FILE} {
  if { ![info exists ::env($name)] } {
    stop "$name is not set: the views are built by make views"
  }
}
if { [llength $::env(TWS_LIB_FILES)] == 0 } {
  stop "no Liberty files for $::env(TWS_RUN)"
}

suppress_msg 1212
foreach lib $::env(TWS_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(TWS_NETLIST)
link_design tws

# A warning here is an object that the constraints name and the netlist lacks
sta::redirect_string_begin
read_sdc $::env(TWS_VIEW_SDC)
set messages [sta::redirect_string_end]
puts -nonewline $messages
if { [regexp -line {^Warning.*$} $messages warning] } {
  stop "$::env(TWS_VIEW_SDC) does not read cleanly: $warning"
}

read_spef $::env(TWS_VIEW_SPEF)

# Every driver that the extraction leaves out must drive nothing
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if { [regexp -all {Found \d+} $annotation] != 2 } {
  stop "unexpected report_parasitic_annotation: $annotation"
}
set unloaded 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if { $name eq "" || [string match "Found *" $name] } {
    continue
  }
  if { [llength [get_pins -quiet $name]] == 1 } {
    set net [[get_pins $name] net]
  } elseif { [llength [get_ports -quiet $name]] == 1 } {
    set net [get_nets -quiet $name]
  } else {
    stop "unparsed line of report_parasitic_annotation: '$line'"
  }
  if { $net eq "NULL" || [llength $net] == 0 } {
    incr unloaded
    continue
  }
  if { [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 } {
    stop "$name drives loads and has no parasitics"
  }
  incr unloaded
}
regexp {Found (\d+) partially} $annotation -> partial
if { $partial != 0 } {
  stop "$partial drivers are partially annotated"
}
puts "Parasitics: every loaded net annotated, $unloaded drivers without load"

# As sign-off times: on-chip variation, and recovery and clock gating checks among the setup and hold checks
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set_cmd_units -time ns
report_checks -path_delay max -format full_clock_expanded -digits 4
report_checks -path_delay min -format full_clock_expanded -digits 4

set setup [worst_slack -max]
set hold [worst_slack -min]
foreach value [list $setup $hold] {
  if { ![string is double -strict $value] || abs($value) > 1e6 } {
    stop "no finite worst slack for $::env(TWS_RUN): setup '$setup', hold '$hold'"
  }
}

# Every register of the block takes the rising edge. With the kit's own sequential Liberty the clock gates
# would pass none in shift (scripts/views_liberty.py), so a clock pin that no edge reaches fails the session.
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
    incr unclocked
  }
}

if { $unclocked > 0 } {
  stop "$unclocked register clock pins of $::env(TWS_RUN) are reached by no clock"
}

set channel [open $::env(TWS_SLACK_FILE) w]
puts $channel [format "%s %.6f %.6f %d" $::env(TWS_RUN) $setup $hold $unclocked]
close $channel
puts [format "Worst slack of %s: setup %.4f ns, hold %.4f ns, %d register clock pins without a clock" \
  $::env(TWS_RUN) $setup $hold $unclocked]
