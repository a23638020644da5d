# After a step that adds cells: those on the heap side join the fence, then all get supplies
source $::env(TWS_ROOT)/flow/scripts/domain.tcl
adopt_new_cells
source $::env(TWS_ROOT)/flow/scripts/supplies.tcl
