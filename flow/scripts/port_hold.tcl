# Flow-only hold margin of the core clock's input ports, read after the constraints in the repair
# hooks of the tree and of global routing
#
# A port's hold depends on where its register's clock arrives against the registers' mean arrival,
# from which the port budgets count. In run r1 an input port path lost 9 ps from global route to
# sign-off (+8.8 to -0.45 ps at FF), while the register-to-register paths lost little. Raising the
# repair margin for all paths from 10 to 15 ps to cover it took 7,215 hold buffers in place of
# 1,652 (run r2, first tree). The ports alone get the 10 ps here, as a minimum input delay of
# -10 ps that sign-off does not read.

# The scan controls reach every flop and stay at the repair margin.
set tws_port_hold_inputs [get_ports {ins_valid ins_data[*] iss_ready tick_advance tick_advance_to[*]
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}[at_mean_arrival clk] -min -10 $tws_port_hold_inputs
