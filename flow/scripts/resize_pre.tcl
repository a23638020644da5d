# Before the placed repair of slew and load

source $::env(TWS_ROOT)/flow/scripts/cells_before.tcl

# Without a fanout limit the repair drives the big nets (scan_en to every flop, the resets, the
# heap's position decode) through chains of slew buffers, about 40 ps a stage over 20 stages.
# A limit makes it build fanout trees instead. It holds for this step only and is not a
# constraint of the design.
set_max_fanout 20 [current_design]

# The repair takes the smallest buffer that meets the slew limit, and a BUFx2 or BUFx3 with 20
# loads costs 120 to 170 ps a level. Barred for this step, the fanout trees start at BUFx4f.
set_dont_use {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_*}
