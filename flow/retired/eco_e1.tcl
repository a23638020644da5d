# ECO on the routed database: buffers at the scan ports, then slew, setup and hold repair, and an
# incremental route of the nets that changed (run e1, whose route did not converge). The layout no longer needs
# it, and neither make nor CI calls it. It runs in the flow of commit 1f83bb1, where it is flow/scripts/eco.tcl.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

source $::env(TWS_ROOT)/flow/scripts/fence_cells.tcl
source $::env(TWS_ROOT)/flow/scripts/drain_loop.tcl
source $::env(TWS_ROOT)/flow/scripts/stage_report.tcl

set ::clock_tree_built 1
source $::env(TWS_ROOT)/flow/constraints/func.sdc
set_propagated_clock [all_clocks]

# Extracted wires, read back into each corner. The repair itself runs on placement estimates: with global-route
# estimates after an incremental start it stops (EST-0104), and on wires read from a file it falls back to wire
# load models (EST-0027).
proc read_extracted_wires { } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco.spef
  foreach scene [get_scenes] {
    read_spef -corner $scene $::env(RESULTS_DIR)/5_4_eco.spef
  }
}
define_process_corner -ext_model_index 0 X

# Where every cell stands now, to find the nets that the ECO touches
set block [ord::get_db_block]
set placed_before [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set placed_before [$inst getName] [list $x $y [[$inst getMaster] getName]]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set ::tws_renames_held 1
settle_before_legalization

# A scan port that meets a flop or a clamp directly gets a buffer of its own. The resizer's insert_buffer
# crashed here on a port-driven net, so the buffer is made in the database.
set port_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
foreach port [concat [get_ports scan_in*] [get_ports scan_out*]] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  set buffered 0
  set logic {}
  foreach iterm [$net getITerms] {
    if { [string match "BUF*" [[[$iterm getInst] getMaster] getName]] } {
      set buffered 1
    }
    lappend logic $iterm
  }
  if { $buffered } {
    continue
  }
  regexp {^(\w+)\[(\d+)\]$} [get_full_name $port] -> bus bit
  set buffer [odb::dbInst_create $block $port_buffer ${bus}_buf_$bit]
  set inner [odb::dbNet_create $block ${bus}_buffered_$bit]
  if { [$bterm getIoType] eq "INPUT" } {
    # The port drives the buffer, the buffer the loads
    foreach iterm $logic {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    # The driver drives the buffer, the buffer the port
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  lassign [[lindex $logic 0] getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "Scan port [get_full_name $port]: buffer inserted"
}

# Placement estimates run below the extracted wires (run r1: 3 setup misses against 13, slews 20% low), so
# setup and slew keep wide margins. Hold keeps a small one, since the tree's repair already left 10 ps on
# every path and the extracted wires only add delay.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 40 -repair_tns 100 -verbose

set loop_nets [hold_drain_loop]
repair_timing -hold -hold_margin 3 -verbose
check_drain_loop $loop_nets
foreach net $loop_nets {
  $net setDoNotTouch false
}

# Only new and resized cells move
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $placed_before $name] && [lindex [dict get $placed_before $name] 2] eq [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}

# Nets of every cell that is new, resized or moved lose their wires and are routed again
set touched [dict create]
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if { ![dict exists $placed_before $name] } {
    lappend added $inst
  } elseif { [dict get $placed_before $name] eq [list $x $y [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again"

global_route -end_incremental
puts "Heap domain: [rename_heap_cells] repair cells renamed after the incremental route"
source $::env(TWS_ROOT)/flow/scripts/supplies.tcl
check_placement -verbose

# The router can stop on a pin without an access point on a net that the ECO did not touch (DRT-1231).
# That net loses its wires too, and the route starts again.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
for { set attempt 1 } { 1 } { incr attempt } {
  if { ![catch { detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 -or_seed 1 } message] } {
    break
  }
  # The error carries only its code, and the pin stands in the log
  flush stdout
  set log [open $::env(LOG_DIR)/5_4_eco.log]
  set pin_name ""
  foreach line [split [read $log] "\n"] {
    regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name
  }
  close $log
  if { $attempt >= 10 || $message ne "DRT-1231" || $pin_name eq "" } {
    error $message
  }
  set cut [string last "/" $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$cut - 1}]]]
  set net [[$inst findITerm [string range $pin_name [expr {$cut + 1}] end]] getNet]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  puts "ECO: route again without the wires of [$net getName] (DRT-1231 at $pin_name)"
}
filler_placement $::env(FILL_CELLS)
source $::env(TWS_ROOT)/flow/scripts/supplies.tcl

read_extracted_wires
report_slack "Timing after the ECO, extracted"
report_hold_buffers $added
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
