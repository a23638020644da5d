# Slack by corner and the worst paths, for the reports of the stages after placement

proc report_slack { title } {
  puts "$title"
  puts "  corner  setup WNS  setup TNS   hold WNS   hold TNS (ps)"
  foreach scene [get_scenes] {
    set corner [sta::find_scene $scene]
    puts [format "  %-6s %10.1f %10.1f %10.1f %10.1f" $scene \
      [sta::time_sta_ui [sta::worst_slack_scene $corner max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $corner min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner min]]]
  }
}

proc report_worst_paths { report } {
  set out [open $report w]
  puts $out "Worst setup endpoints, slow corner"
  close $out
  report_checks -scenes slow -path_delay max -group_path_count 10 -format end >> $report
  report_checks -scenes slow -path_delay max -fields {fanout capacitance slew} >> $report

  set out [open $report a]
  puts $out "\nWorst hold endpoints, fast corner"
  close $out
  report_checks -scenes fast -path_delay min -group_path_count 10 -format end >> $report
  report_checks -scenes fast -path_delay min -fields {fanout capacitance slew} >> $report

  # Drain loop: a bank's read data through the link multiplexer to the next bank's address
  set out [open $report a]
  puts $out "\nDrain loop, slow corner setup and fast corner hold"
  close $out
  report_checks -scenes slow -path_delay max -from [pool_banks] -to [pool_bank_pins addr_in*] \
    -fields {fanout capacitance slew} >> $report
  report_checks -scenes fast -path_delay min -to [pool_bank_pins addr_in*] -fields {fanout capacitance slew} >> $report
}

# Hold buffers by unit (the repair names them inside the module of their load), how many pad the
# flop-driven branches ahead of a pool bank's address multiplexer, and how many end at a macro pin
proc report_hold_buffers { insts } {
  set address_fanin [dict create]
  foreach pin [get_fanin -to [pool_bank_pins addr_in*] -flat -trace_arcs timing] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm ne "NULL" } {
      dict set address_fanin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
    }
  }
  set by_unit [dict create]
  set ahead_of_address 0
  set at_macros 0
  set count 0
  foreach inst $insts {
    if { ![is_hold_buffer $inst] } {
      continue
    }
    incr count
    set unit top
    regexp {^([^/]+)/} [$inst getName] -> unit
    dict incr by_unit $unit
    set load [hold_chain_end $inst]
    if { $load eq "" } {
      continue
    }
    if { [dict exists $address_fanin [[$load getInst] getName]/[[$load getMTerm] getName]] } {
      incr ahead_of_address
    }
    if { [[[$load getInst] getMaster] isBlock] } {
      incr at_macros
    }
  }
  puts "Hold buffers: $count, $ahead_of_address of them ahead of a pool bank address multiplexer,\
    $at_macros at macro inputs"
  dict for {unit number} $by_unit {
    puts [format "  %-12s %5d" $unit $number]
  }
}

proc is_hold_buffer { inst } {
  return [regexp {(^|/)hold[0-9]+$} [$inst getName]]
}

proc hold_chain_end { inst } {
  while { 1 } {
    set next ""
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        set next $iterm
        break
      }
    }
    if { $next eq "" || ![is_hold_buffer [$next getInst]] } {
      return $next
    }
    set inst [$next getInst]
  }
}
