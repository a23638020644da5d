# Register port crossing and asynchronous resets

# The crossing's launch registers on either side
set request_launch [get_pins {u_cdc/request_level*/CLK u_cdc/we_held*/CLK u_cdc/addr_held*/CLK u_cdc/wdata_held*/CLK}]
set acknowledge_launch [get_pins {u_cdc/ack_level*/CLK u_cdc/rdata_held*/CLK}]

# reg_clk to clk: the request level enters u_request_sync, and the held write fields are only used once it has
# passed, so every path here only has to settle within one core period
set_max_delay 1176 -ignore_clock_latency -from $request_launch -to [get_clocks clk]
# No hold relation exists between the two clocks
set_false_path -hold -from $request_launch -to [get_clocks clk]

# clk to reg_clk: the acknowledge level enters u_ack_sync, and the held read data is only captured once it has
# passed, so these paths are bounded like the ones above
set_max_delay 1176 -ignore_clock_latency -from $acknowledge_launch -to [get_clocks reg_clk]
# No hold relation exists between the two clocks
set_false_path -hold -from $acknowledge_launch -to [get_clocks reg_clk]

# rst_n and reg_rst_n change at any time. Into registers they reach their reset synchronizers, and under scan_mode
# the reset bypass, so we hold those paths to one core period
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}] -to [all_registers -data_pins]
# An asynchronous reset has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n reg_rst_n}] -to [all_registers -data_pins]
