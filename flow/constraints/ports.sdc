# Port budgets by interface, counted from the mean clock arrival at the registers

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# Insert stream (west)
set_input_delay {*}$core_clock -max $budget(ins) [get_ports {ins_valid ins_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {ins_valid ins_data[*]}]
set_output_delay {*}$core_clock -max $budget(ins) [get_ports ins_ready]
set_output_delay {*}$core_clock -min 0 [get_ports ins_ready]

# Issue stream (west)
set_input_delay {*}$core_clock -max $budget(iss) [get_ports iss_ready]
set_input_delay {*}$core_clock -min 0 [get_ports iss_ready]
set_output_delay {*}$core_clock -max $budget(iss) [get_ports {iss_valid iss_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {iss_valid iss_data[*]}]

# Tick barrier (south)
set_input_delay {*}$core_clock -max $budget(tick) [get_ports {tick_advance tick_advance_to[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {tick_advance tick_advance_to[*]}]
set_output_delay {*}$core_clock -max $budget(tick) [get_ports {tick_done tick_next_time[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {tick_done tick_next_time[*]}]

# Register port (north)
set_input_delay {*}$register_clock -max $budget(reg) [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_clock -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register_clock -max $budget(reg) [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_clock -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Scan (north): chain 7 shifts on reg_clk, chains 0 to 6 and the scan controls on clk
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max [expr {0.2 * $clk_period}] $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max [expr {0.2 * $clk_period}] $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$register_clock -max [expr {0.2 * $reg_clk_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$register_clock -max [expr {0.2 * $reg_clk_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[7]}]
