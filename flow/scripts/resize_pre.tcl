# Before the placed repair of slew and load

source $::env(TWS_ROOT)/flow/scripts/cells_before.tcl

# Without a fanout limit the repair drives the big nets (scan_en to every flop, the resets, the
# heap's position decode) through chains of slew buffers, about 40 ps a stage over 20 stages.
# A limit makes it build fanout trees instead. It holds for this step only and is not a
# constraint of the design.
set_max_fanout 20 [current_design]
