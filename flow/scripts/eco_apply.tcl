# Flavour swaps of flow/scripts/eco_swap.tcl applied to the routed database as loaded afresh, with its wires and
# the router's patches untouched, written as 5_route.odb for the final stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

set block [ord::get_db_block]
set ::applied 0
proc swap_cell { name before after } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 983 "Flavour swap: no instance $name in the routed database."
  }
  if { [[$inst getMaster] getName] ne $before } {
    utl::error FLW 984 "Flavour swap: $name is [[$inst getMaster] getName], not $before."
  }
  set master [[ord::get_db] findMaster $after]
  if { $master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]
       || [$master getHeight] != [[$inst getMaster] getHeight] } {
    utl::error FLW 985 "Flavour swap: $after does not share the footprint of $before."
  }
  if { ![$inst swapMaster $master] } {
    utl::error FLW 986 "Flavour swap: $name could not take $after."
  }
  incr ::applied
}
source $::env(RESULTS_DIR)/5_4_eco_swaps.tcl
puts "Flavour swap: $::applied cells swapped"

# The swapped cells keep their supply pins, which the fence's rule joins again
source $::env(TWS_ROOT)/flow/scripts/supplies.tcl
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
