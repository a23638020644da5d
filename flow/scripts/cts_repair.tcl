# After the clock tree: constraints against the built tree, setup repair, then hold repair that
# stays off the drain loop

source $::env(TWS_ROOT)/flow/scripts/fence_cells.tcl
source $::env(TWS_ROOT)/flow/scripts/drain_loop.tcl
source $::env(TWS_ROOT)/flow/scripts/stage_report.tcl

# Port budgets count from the registers' mean clock arrival, which exists only now, so the
# constraints are read again once the tree is marked built
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(TWS_ROOT)/flow/constraints/func.sdc
source $::env(TWS_ROOT)/flow/scripts/port_hold.tcl
estimate_parasitics -placement

# Lone flops and macro clock buffers more than 12 ps from the median flop's arrival move to a nearer net
# (flow/scripts/cts.tcl)
puts "Clock balance: [balance_clock_sinks 12] sinks moved"
estimate_parasitics -placement

# Registers on clk's port paths more than 30 ps from their mean arrival, against sign-off's 58.8 ps, or more than
# 20 um from their clock driver move to another net (flow/scripts/cts.tcl)
balance_port_registers 30 20

report_slack "Timing after the tree, before repair"

settle_before_legalization

# Setup first, with the drain loop free to be resized and rebuffered. While the RTL misses the
# clock by far this takes hours, and TWS_CTS_SETUP_REPAIR = 0 leaves it to a later stage.
if { ![info exists ::env(TWS_CTS_SETUP_REPAIR)] || $::env(TWS_CTS_SETUP_REPAIR) } {
  repair_timing_helper -setup -setup_margin $::env(TWS_SETUP_MARGIN)
}

# Hold, with the drain loop held
set loop_nets [hold_drain_loop]
repair_timing_helper -hold
check_drain_loop $loop_nets

report_hold_buffers [added_cells]

detailed_placement
check_placement -verbose
source $::env(TWS_ROOT)/flow/scripts/supplies.tcl
estimate_parasitics -placement
report_slack "Timing after repair"
report_worst_paths $::env(REPORTS_DIR)/4_cts_paths.rpt

# Later stages read the constraints as written. The stage would otherwise write out the ones in
# memory, whose port delays name a reference pin that reading them again can't replace.
proc orfs_write_sdc { output_file } {
  file copy -force $::env(RESULTS_DIR)/3_place.sdc $output_file
}
