# Scan chains traced on the final database, written as scan DEF and a chain table for ATPG

foreach name {TWS_VIEW_SCAN_DEF TWS_VIEW_SCAN_TABLE} {
  if { ![info exists ::env($name)] } {
    utl::error FLW 993 "$name is not set: the views are built by make views."
  }
}

# Liberty tells buffers and inverters apart and gives each flop's active clock edge
suppress_message STA 1212
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

# What a scan path may pass through besides flops: buffer, inverter, or the AND2 clamp of a heap chain
set kinds [dict create]
proc cell_kind { master } {
  set name [$master getName]
  if { ![dict exists $::kinds $name] } {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if { $cell eq "" } {
      set kind other
    } elseif { [$cell is_buffer] } {
      set kind buffer
    } elseif { [$cell is_inverter] } {
      set kind inverter
    } else {
      set kind other
    }
    dict set ::kinds $name $kind
  }
  return [dict get $::kinds $name]
}

proc signal_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc signal_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc is_scan_clamp { inst } {
  set group [$inst getGroup]
  return [expr {$group ne "NULL" && [$group getName] eq "clamp_column"
                && [string match "AND2*" [[$inst getMaster] getName]]}]
}

# The input port behind a pin, through buffers, inverters and clock gates (GCLK from CLK). Gives
# {port inversions}, or {} where the path ends elsewhere.
set roots [dict create]
proc trace_root { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return {}
  }
  set visited {}
  set inversions 0
  while { 1 } {
    set key [$net getName]
    if { [dict exists $::roots $key] } {
      set found [dict get $::roots $key]
      break
    }
    lappend visited $key $inversions
    set found {}
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        set found [list [$bterm getName] 0]
      }
    }
    if { [llength $found] } {
      break
    }
    set output NULL
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set output $term
      }
    }
    if { $output eq "NULL" || [llength $visited] > 256 } {
      break
    }
    set driver [$output getInst]
    set kind [cell_kind [$driver getMaster]]
    if { $kind eq "inverter" } {
      incr inversions
    }
    if { $kind ne "other" } {
      set input [signal_input $driver]
    } elseif { [[$output getMTerm] getName] eq "GCLK" } {
      set input [$driver findITerm CLK]
    } else {
      break
    }
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      break
    }
    set net [$input getNet]
  }
  # Each net on the way gets its own answer, counted from that net
  set total [expr {[llength $found] ? [lindex $found 1] + $inversions : 0}]
  foreach {key before} $visited {
    dict set ::roots $key [expr {[llength $found] ? [list [lindex $found 0] [expr {$total - $before}]] : {}}]
  }
  return [expr {[llength $found] ? [list [lindex $found 0] $total] : {}}]
}

# The scan inputs and scan_out ports that a net reaches through buffers, inverters and the chain's clamp:
# a list of {kind object inversions}, kind being flop or port. The search also walks the functional
# buffer trees on a flop's output, which end at other pins.
proc scan_sinks { net } {
  set sinks {}
  set waiting [list $net 0]
  set steps 0
  while { [llength $waiting] } {
    set waiting [lassign $waiting net inversions]
    if { [incr steps] > 20000 } {
      utl::error FLW 994 "The scan path from [$net getName] does not end."
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]] } {
        lappend sinks [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] eq "SI" } {
        lappend sinks [list flop $inst $inversions]
        continue
      }
      set kind [cell_kind [$inst getMaster]]
      if { $kind eq "other" && ![is_scan_clamp $inst] } {
        continue
      }
      set output [signal_output $inst]
      if { $output ne "NULL" && [$output getNet] ne "NULL" } {
        lappend waiting [$output getNet] [expr {$inversions + ($kind eq "inverter")}]
      }
    }
  }
  return $sinks
}

# The flop's own active edge from its clock-to-output arc
proc active_edge { inst } {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  if { $cell eq "" } {
    return ""
  }
  foreach arcs [$cell timing_arc_sets] {
    if { [$arcs role] eq "Reg Clk to Q" } {
      return [[lindex [$arcs timing_arcs] 0] from_edge_name]
    }
  }
  return ""
}

# Clock, edge and supply of a scan flop
proc flop_domain { inst } {
  set name [$inst getName]
  set clock [trace_root [$inst findITerm CLK]]
  if { ![llength $clock] } {
    utl::error FLW 995 "The clock pin of $name traces to no clock port."
  }
  lassign $clock port inversions
  set edge [active_edge $inst]
  if { $edge eq "" } {
    utl::error FLW 995 "$name has no clock-to-output arc in the Liberty."
  }
  if { $inversions % 2 } {
    set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
  }

  # The heap fence holds the VDD_SW domain, and the flop's supply pin must agree
  set group [$inst getGroup]
  set supply [expr {$group ne "NULL" && [$group getName] eq "heap_fence" ? "VDD_SW" : "VDD"}]
  set power [$inst findITerm VDD]
  if { $power eq "NULL" || [$power getNet] eq "NULL" || [[$power getNet] getName] ne $supply } {
    utl::error FLW 995 "$name stands in the $supply domain, and its supply pin is not on $supply."
  }

  # scan_en selects SI when high: its path to SE must not invert
  set enable [trace_root [$inst findITerm SE]]
  if { [lindex $enable 0] ne "scan_en" || [lindex $enable 1] % 2 } {
    utl::error FLW 995 "The scan enable of $name is not scan_en, uninverted: '$enable'."
  }
  return [list $port [expr {$edge eq "rise" ? "rising" : "falling"}] $supply]
}

# Every scan flop of the block
set flops [dict create]
foreach inst [$block getInsts] {
  if { [$inst findITerm SI] ne "NULL" } {
    if { [$inst findITerm QN] eq "NULL" } {
      utl::error FLW 996 "Scan flop [$inst getName] has no QN."
    }
    dict set flops [$inst getName] 0
  }
}

# Chains from scan_in to scan_out
set chains {}
for { set number 0 } { $number < 8 } { incr number } {
  set scan_in "scan_in\[$number\]"
  set scan_out "scan_out\[$number\]"
  set bterm [$block findBTerm $scan_in]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    utl::error FLW 997 "Chain $number: no net on $scan_in."
  }
  set net [$bterm getNet]
  set chain {}
  set inversions 0
  while { 1 } {
    set sinks [scan_sinks $net]
    if { [llength $sinks] != 1 } {
      set names {}
      foreach sink $sinks {
        lappend names [expr {[lindex $sink 0] eq "flop" ? [[lindex $sink 1] getName] : [lindex $sink 1]}]
      }
      utl::error FLW 997 "Chain $number breaks after [llength $chain] flops at net [$net getName], which reaches\
        [llength $sinks] scan inputs or ports: $names"
    }
    lassign [lindex $sinks 0] kind object steps
    incr inversions $steps
    if { $kind eq "port" } {
      if { $object ne $scan_out } {
        utl::error FLW 997 "Chain $number ends at $object, not $scan_out."
      }
      break
    }
    set name [$object getName]
    if { [dict get $flops $name] } {
      utl::error FLW 997 "Chain $number reaches $name a second time."
    }
    dict set flops $name 1
    lappend chain $object
    incr inversions
    set net [[$object findITerm QN] getNet]
    if { $net eq "NULL" } {
      utl::error FLW 997 "Chain $number stops at $name, whose QN is open."
    }
  }
  if { [llength $chain] < 2 } {
    utl::error FLW 997 "Chain $number holds [llength $chain] flops."
  }

  # One clock, edge and supply along the chain
  set domain [flop_domain [lindex $chain 0]]
  foreach inst $chain {
    if { [flop_domain $inst] ne $domain } {
      utl::error FLW 998 "Chain $number crosses from $domain to [flop_domain $inst] at [$inst getName]."
    }
  }
  lappend chains [list $number $scan_in $scan_out $chain $domain [expr {$inversions % 2}]]
}

set loose [dict size [dict filter $flops value 0]]
if { $loose } {
  utl::error FLW 999 "$loose scan flops are on no chain, such as [lindex [dict keys [dict filter $flops value 0]] 0]."
}

# The chain list that stitching wrote must agree on clock, domain and length
set stitched [dict create]
set report [open $::env(REPORTS_DIR)/scan_chains.txt]
while { [gets $report line] >= 0 } {
  if { [regexp {^chain (\d+) (\S+) (\S+) (\d+)$} $line -> number clock domain length] } {
    dict set stitched $number [list $clock [expr {$domain eq "heap" ? "VDD_SW" : "VDD"}] $length]
  } elseif { ![regexp {^#|^  \S+$} $line] } {
    utl::error FLW 999 "Unparsed line in scan_chains.txt: '$line'"
  }
}
close $report
if { [dict size $stitched] != [llength $chains] } {
  utl::error FLW 999 "scan_chains.txt lists [dict size $stitched] chains, and [llength $chains] were traced."
}
foreach entry $chains {
  lassign $entry number scan_in scan_out chain domain
  set traced [list [lindex $domain 0] [lindex $domain 2] [llength $chain]]
  if { ![dict exists $stitched $number] || [dict get $stitched $number] ne $traced } {
    utl::error FLW 999 "Chain $number traces as {$traced}, and scan_chains.txt gives\
      {[expr {[dict exists $stitched $number] ? [dict get $stitched $number] : "nothing"}]}."
  }
}

# Scan DEF with each chain in its stitched order, and one partition for each clock and supply
set def [open $::env(TWS_VIEW_SCAN_DEF) w]
puts $def "VERSION 5.8 ;"
puts $def "DIVIDERCHAR \"/\" ;"
puts $def "BUSBITCHARS \"\[\]\" ;"
puts $def "DESIGN [$block getName] ;"
puts $def ""
puts $def "SCANCHAINS [llength $chains] ;"
foreach entry $chains {
  lassign $entry number scan_in scan_out chain domain
  puts $def "- chain_$number"
  puts $def "  + PARTITION [lindex $domain 0]_[lindex $domain 2]"
  puts $def "  + COMMONSCANPINS ( IN SI ) ( OUT QN )"
  puts $def "  + START PIN $scan_in"
  puts $def "  + ORDERED"
  foreach inst $chain {
    puts $def "    [$inst getName]"
  }
  puts $def "  + STOP PIN $scan_out ;"
}
puts $def "END SCANCHAINS"
puts $def ""
puts $def "END DESIGN"
close $def

# Chain table. scan_mode is high throughout test: it bypasses the reset synchronizers and opens the clamps.
set table [open $::env(TWS_VIEW_SCAN_TABLE) w]
puts $table "chain,scan_in,scan_out,length,clock,edge,domain,inverting,scan_en_active,scan_mode_active"
set total 0
foreach entry $chains {
  lassign $entry number scan_in scan_out chain domain inverting
  lassign $domain clock edge supply
  puts $table [join [list $number $scan_in $scan_out [llength $chain] $clock $edge $supply \
    [expr {$inverting ? "yes" : "no"}] high high] ,]
  puts "Chain $number: $scan_in to $scan_out, [llength $chain] flops, $clock $edge, $supply"
  incr total [llength $chain]
}
close $table
puts "Scan chains: [llength $chains] chains, $total flops"
