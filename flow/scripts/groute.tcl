# Before global routing: the built tree's constraints, the drain loop held, and repair cells kept
# in their domains

source $::env(TWS_ROOT)/flow/scripts/fence_cells.tcl
source $::env(TWS_ROOT)/flow/scripts/drain_loop.tcl

# The stage reads the constraints with ideal clocks. Port budgets need the tree's mean arrival,
# so they are read again with the tree marked built.
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(TWS_ROOT)/flow/constraints/func.sdc

# The stage repairs slew, setup and hold after routing, and legalizes after each repair
set ::tws_drain_loop_nets [hold_drain_loop]
set ::tws_renames_held 1
settle_before_legalization

proc orfs_write_sdc { output_file } {
  file copy -force $::env(RESULTS_DIR)/4_cts.sdc $output_file
}
