# Floorplan hook: ports, scan flops, then the fence around the heap

source $::env(TWS_ROOT)/flow/scripts/pins.tcl
source $::env(TWS_ROOT)/flow/scripts/scan_swap.tcl
source $::env(TWS_ROOT)/flow/scripts/fence.tcl

# The swap deleted flops that the constraints name (the crossings' launch registers, and every
# register's data pin under the reset bound), and the timer drops a reference to a deleted pin.
# This stage therefore passes on the constraints as written, which find the scan flops again by
# their unchanged names, instead of writing out the ones now in memory.
proc orfs_write_sdc { output_file } {
  file copy -force $::env(RESULTS_DIR)/1_2_yosys.sdc $output_file
}
