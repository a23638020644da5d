# Drain loop nets: every net on a path from a pool bank's read data to a pool bank's address
#
# A bank's read data selects the next link through the link multiplexer and the bank's address
# multiplexer within the cycle. Hold padding on these nets would eat the loop's margin, so they are
# marked dont_touch, and hold repair pads the flop-driven branches ahead of each address multiplexer
# instead (the queue heads, the held address and the bank selects).

proc pool_banks { } {
  return [get_cells -filter "ref_name == fakeram_256x64" u_pool/*]
}

proc pool_bank_pins { pattern } {
  set pins {}
  foreach bank [pool_banks] {
    foreach pin [get_pins -of_objects $bank] {
      if { [string match $pattern [get_property $pin lib_pin_name]] } {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc drain_loop_nets { } {
  set read_data [pool_bank_pins rd_out*]
  set addresses [pool_bank_pins addr_in*]
  if { [llength $read_data] != 8 * 64 || [llength $addresses] != 8 * 8 } {
    utl::error FLW 970 "Expected 8 pool banks with 64 read data and 8 address pins, found\
      [llength $read_data] and [llength $addresses]."
  }
  set downstream [dict create]
  foreach pin [get_fanout -from $read_data -flat -trace_arcs timing] {
    dict set downstream [get_full_name $pin] 1
  }
  set nets [dict create]
  foreach pin [get_fanin -to $addresses -flat -trace_arcs timing] {
    if { ![dict exists $downstream [get_full_name $pin]] } {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set nets [$net getName] $net
  }
  return [dict values $nets]
}

proc hold_drain_loop { } {
  set nets [drain_loop_nets]
  foreach net $nets {
    $net setDoNotTouch true
  }
  puts "Drain loop: [llength $nets] nets from bank read data to bank addresses kept free of buffers"
  return $nets
}

# Every marked net must still end at the same pins, so no buffer went into the loop
proc check_drain_loop { nets } {
  set touched {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if { [regexp {(^|/)hold[0-9]+$} [[$iterm getInst] getName]] } {
        lappend touched [$net getName]
      }
    }
  }
  if { [llength $touched] > 0 } {
    utl::error FLW 971 "Hold buffers on [llength $touched] drain loop nets, such as [lindex $touched 0]."
  }
}
