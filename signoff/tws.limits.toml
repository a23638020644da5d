# Timing-wheel scheduler, one flat level: the specification's limits
kind = "block"
kit = "asap7"

# Planned size is about 48,000 cells; this is a ceiling at twice that,
# since synthesis settings alone move the count by half.
cells = 96000

[limits]
# 3% of each supply at 1.25 times the peak workload's power.
# Static drop is linear in current, so 3% / 1.25 = 2.4% at the workload's power.
ir_drop_pct = 2.4

[power]
# Each SRAM macro at full rate
macro_mw.fakeram_256x64 = 1.2
macro_mw.fakeregfile_64x64 = 1.2
macro_mw.fakeregfile_128x64 = 1.2

[routing]
# Signals on M1 to M7; M8 and M9 carry power only
top_layer = "M7"
top_supply_layer = "M9"

[timing]
# Crossings and asynchronous inputs arrive within one core period
max_delay_ns = 1.176

# Clocks: mode-specific entries, since the first match binds
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk"
modes = ["func", "heapoff"]
period_ns = 1.1765
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "heapoff"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Port budgets by interface, functional modes
[[timing.port]]
name = "ins_*"
modes = ["func", "heapoff"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "iss_*"
modes = ["func", "heapoff"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "tick_*"
modes = ["func", "heapoff"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

[[timing.port]]
name = "reg_*"
modes = ["func", "heapoff"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_*"
modes = ["func", "heapoff"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# Scan shift: every port against the 10 ns shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# Drivers and loads, every port in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput of the long-delay workload run
[[goal]]
figure = "bench_insert_rate_pct"
min = 99.0

[[goal]]
figure = "bench_issue_rate_pct"
min = 99.0

# Outline from RTL freeze: 17,079 um2 of cells, scan flops and macros at 52%
# needs 32,844 um2 of core; at 1.5:1 on the row and site grid, with its margin,
# the die is 225.288 x 151.2 um
[[goal]]
figure = "die_area_um2"
max = 34064.0
