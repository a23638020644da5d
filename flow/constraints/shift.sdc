# Scan shift: both clocks at the 10 ns shift rate, and every port within 20% of it
set clk_period 10000.0
set reg_clk_period 10000.0

set constraints [file dirname [file normalize [info script]]]
source $constraints/clocks.sdc

# Shifting. scan_mode bypasses the reset synchronizers and opens the clamps, and scan_en selects the chains.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

set budget(ins) 2000
set budget(iss) 2000
set budget(tick) 2000
set budget(reg) 4500
source $constraints/ports.sdc
source $constraints/crossings.sdc
