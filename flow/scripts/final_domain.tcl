# Before the final report: the power-only layers' resistance, and the fence's cells on VDD_SW

source $::env(TWS_ROOT)/flow/scripts/rc.tcl
source $::env(TWS_ROOT)/flow/scripts/domain.tcl
settle_fence_supplies
