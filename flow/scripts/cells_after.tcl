# After a step that adds cells: those on the heap side join the fence, the others leave it, then
# all get supplies
source $::env(TWS_ROOT)/flow/scripts/domain.tcl
adopt_new_cells
move_new_cells_out_of_fence
source $::env(TWS_ROOT)/flow/scripts/supplies.tcl
