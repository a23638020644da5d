# Before global routing: the built tree's constraints, and repair cells kept in their domains

source $::env(TWS_ROOT)/flow/scripts/fence_cells.tcl
source $::env(TWS_ROOT)/flow/scripts/drain_loop.tcl

# The stage reads the constraints with ideal clocks. Port budgets need the tree's mean arrival,
# so they are read again with the tree marked built.
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(TWS_ROOT)/flow/constraints/func.sdc
source $::env(TWS_ROOT)/flow/scripts/port_hold.tcl

# Repair after routing is ours (flow/scripts/groute_repair.tcl), and legalizes after each step.
# Heap cells that it adds are renamed only once the incremental routes are done.
set ::tws_renames_held 1
settle_before_legalization

proc orfs_write_sdc { output_file } {
  file copy -force $::env(RESULTS_DIR)/4_cts.sdc $output_file
}
