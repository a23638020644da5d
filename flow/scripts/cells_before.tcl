# Before a step that adds cells
source $::env(TWS_ROOT)/flow/scripts/domain.tcl
remember_cells
