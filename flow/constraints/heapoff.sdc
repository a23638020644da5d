# Functional mode with the heap switched off and its outputs clamped
set clk_period 1176.5
set reg_clk_period 10000.0

set constraints [file dirname [file normalize [info script]]]
source $constraints/clocks.sdc

# Scan off in both functional modes
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# HEAP_ISO set, which with scan_mode low enables the clamps, so no heap output reaches the always-on logic.
# The register has only an inverted output, so its QN is held at 0.
set_case_analysis 0 [get_pins u_regs/heap_iso*/QN]

set budget(ins) 590
set budget(iss) 470
set budget(tick) 640
set budget(reg) 4500
source $constraints/ports.sdc
source $constraints/crossings.sdc
