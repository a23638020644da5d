# Functional mode with the heap running, and the flow's constraints
set clk_period 1176.5
set reg_clk_period 10000.0

# ORFS reads a copy of this file from its results folder, where the shared files are reached through the design folder
set constraints [file dirname [file normalize [info script]]]
if {![file exists $constraints/clocks.sdc]} {
  set constraints $::env(DESIGN_DIR)/constraints
}
source $constraints/clocks.sdc

if {[info exists ::env(SIGNOFF_MODE)]} {
  # Scan off. Sign-off holds both controls at 0, while the flow leaves them free so that shift paths get hold repair.
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

set budget(ins) 590
set budget(iss) 470
set budget(tick) 640
set budget(reg) 4500
source $constraints/ports.sdc
source $constraints/crossings.sdc

if {![info exists ::env(SIGNOFF_MODE)]} {
  # Outside sign-off the resets get an arrival of their own domain, so that the flow repairs their bounded paths,
  # the reset bypass to every register among them
  set_input_delay 0 -clock clk [get_ports rst_n]
  set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]

  # With the scan controls free, scan_mode's reset bypass and scan_en reach reg_clk registers. Both are static
  # while reg_clk runs, so we bound those paths to one core period.
  set_max_delay 1176 -ignore_clock_latency -from [get_ports {scan_en scan_mode}] -to [get_clocks reg_clk]
  # Static controls have no hold relation to reg_clk
  set_false_path -hold -from [get_ports {scan_en scan_mode}] -to [get_clocks reg_clk]
}
