include = ["signoff/tws.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

# A flat block of about 72,000 cells at synthesis and 14 macros (run r4)
patience = 4

[files]
synth = "build/flow/results/asap7/tws/base/1_2_yosys.v"
odb = "build/flow/results/asap7/tws/base/6_final.odb"
gds = "build/flow/results/asap7/tws/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "heapoff"
sdc = ["flow/constraints/heapoff.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# Resets. In shift the scan flops take only their chains, so crossings searches no path there and the
# scan_mode reset bypass needs no entry.
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "heapoff"]
reason = "board resets that may be asserted at any time, each released through its own two-flop synchronizer"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc/request_level"]
reason = "the four-phase request level enters the core through u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc/ack_level"]
reason = "the four-phase acknowledge level returns to reg_clk through u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cdc/we_held", "u_cdc/addr_held", "u_cdc/wdata_held"]
gated_by = ["u_cdc/request_level"]
reason = "held still from before the request level rises until the acknowledge falls, and read by the core only on the access strobe that the synchronized request makes"

[[crossing]]
scheme = "qualified"
from = ["u_cdc/rdata_held"]
gated_by = ["u_cdc/ack_level"]
reason = "written by the core on the access strobe before its acknowledge rises, and captured in reg_clk only once the synchronized acknowledge is seen"

# Register port bits that no register takes
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]",
         "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]",
         "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]",
         "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]",
         "reg_wdata[30]", "reg_wdata[31]"]
reason = "the address is a byte address whose bits [1:0] are ignored, and the widest writable register is STATUS with bits [6:0], so the write data above bit 6 reaches no register (doc/interface.rst, Registers)"

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches eight chains after synthesis, while the RTL ties scan_out low and reads no scan_in"

[power]
workload = "test=workload"
from_ns = "burst_start_ns"
to_ns = "burst_end_ns"
# Bump feed points of each rail come from signoff/power_sources.toml
