include = "signoff/kithara_hse.limits.toml"
design = "design.json"
patience = 4

# cfg_clk comes from the same PLL as core_clk, and every cfg_clk edge meets
# a core_clk edge.
related_clocks = [["core_clk", "cfg_clk"]]

# The flow's results folder; -D results=... judges another build.
[vars]
results = "build/kithara_hse/results/asap7/kithara_hse/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# PORTS
# The specification leaves the inputs of the write-request, completion and
# descriptor ports open. They get the budget of their outputs.
[[timing.port]]
name = ["wr_req_ready"]
modes = ["func", "capture"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = ["cpl_*", "desc_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.380]

# In capture the tester holds the resets steady while the two pulses run,
# and the chain ends are read only in shift.
[[timing.port]]
name = ["rx_rst_n", "core_rst_n", "cfg_rst_n"]
modes = ["capture"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.2]

# In shift the tester drives and samples every port on scan_clk.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [4.0, 4.0]
output_ns = [4.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# HAND-OFF VIEWS
# The abstract and the timing model of each mode and corner are committed
# under views/ for chip integration, and must equal what make handoff writes
# from the final layout.
[[rebuilt]]
committed = "views/kithara_hse.lef"
built = "$results/../../../../handoff/kithara_hse.lef"

[[rebuilt]]
committed = "views/kithara_hse_*.lib"
built = "$results/../../../../handoff/kithara_hse_*.lib"

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.wr_gray*", "u_rx_fifo.rd_gray*", "u_rx_fifo.rd_ptr[6]"]
reason = "FIFO pointers in Gray code, one bit changing per write or read, each bit through a two-flop synchronizer; the read pointer's top Gray bit equals its binary top bit, and synthesis keeps one register for both"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.rx_request*", "u_rx_fifo.core_request*", "u_rx_fifo.u_sync_rx_request.q*", "u_rx_fifo.u_sync_core_request.q*"]
reason = "FIFO reset handshake: each side's request and the other side's answer are levels held until seen, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.side_*"]
reason = "FIFO sideband entries, read on the core side only after the write pointer that covers them has passed its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset port enters its own domain through a two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rx_rst_n", "core_rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the rx and core reset ports drive their domains past the synchronizer, and the tester holds them steady while the clocks run; the test constraints time cfg_rst_n as an input of cfg_clk, so it is no crossing there"

# TEST LOGIC
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after synthesis and the chains are stitched in placement; scan_mode low selects the functional clocks and resets"

# POWER GRID
# Bumps at a 40 um pitch for each rail, VDD at (19.2 + 40i, 20 + 40j) and
# VSS at (39.2 + 40i, 40 + 40j) um. Each 16 um pad feeds the three M9 straps
# of its rail beneath it, at their centre lines. flow/power_sources.py
# writes the two lists from the floorplan.
[power]
sources.VDD = [
  ["M9", 11.2, 20.0], ["M9", 19.2, 20.0], ["M9", 27.2, 20.0], ["M9", 11.2, 60.0],
  ["M9", 19.2, 60.0], ["M9", 27.2, 60.0], ["M9", 11.2, 100.0], ["M9", 19.2, 100.0],
  ["M9", 27.2, 100.0], ["M9", 11.2, 140.0], ["M9", 19.2, 140.0], ["M9", 27.2, 140.0],
  ["M9", 11.2, 180.0], ["M9", 19.2, 180.0], ["M9", 27.2, 180.0], ["M9", 51.2, 20.0],
  ["M9", 59.2, 20.0], ["M9", 67.2, 20.0], ["M9", 51.2, 60.0], ["M9", 59.2, 60.0],
  ["M9", 67.2, 60.0], ["M9", 51.2, 100.0], ["M9", 59.2, 100.0], ["M9", 67.2, 100.0],
  ["M9", 51.2, 140.0], ["M9", 59.2, 140.0], ["M9", 67.2, 140.0], ["M9", 51.2, 180.0],
  ["M9", 59.2, 180.0], ["M9", 67.2, 180.0], ["M9", 91.2, 20.0], ["M9", 99.2, 20.0],
  ["M9", 107.2, 20.0], ["M9", 91.2, 60.0], ["M9", 99.2, 60.0], ["M9", 107.2, 60.0],
  ["M9", 91.2, 100.0], ["M9", 99.2, 100.0], ["M9", 107.2, 100.0], ["M9", 91.2, 140.0],
  ["M9", 99.2, 140.0], ["M9", 107.2, 140.0], ["M9", 91.2, 180.0], ["M9", 99.2, 180.0],
  ["M9", 107.2, 180.0], ["M9", 131.2, 20.0], ["M9", 139.2, 20.0], ["M9", 147.2, 20.0],
  ["M9", 131.2, 60.0], ["M9", 139.2, 60.0], ["M9", 147.2, 60.0], ["M9", 131.2, 100.0],
  ["M9", 139.2, 100.0], ["M9", 147.2, 100.0], ["M9", 131.2, 140.0], ["M9", 139.2, 140.0],
  ["M9", 147.2, 140.0], ["M9", 131.2, 180.0], ["M9", 139.2, 180.0], ["M9", 147.2, 180.0],
  ["M9", 171.2, 20.0], ["M9", 179.2, 20.0], ["M9", 187.2, 20.0], ["M9", 171.2, 60.0],
  ["M9", 179.2, 60.0], ["M9", 187.2, 60.0], ["M9", 171.2, 100.0], ["M9", 179.2, 100.0],
  ["M9", 187.2, 100.0], ["M9", 171.2, 140.0], ["M9", 179.2, 140.0], ["M9", 187.2, 140.0],
  ["M9", 171.2, 180.0], ["M9", 179.2, 180.0], ["M9", 187.2, 180.0], ["M9", 211.2, 20.0],
  ["M9", 219.2, 20.0], ["M9", 227.2, 20.0], ["M9", 211.2, 60.0], ["M9", 219.2, 60.0],
  ["M9", 227.2, 60.0], ["M9", 211.2, 100.0], ["M9", 219.2, 100.0], ["M9", 227.2, 100.0],
  ["M9", 211.2, 140.0], ["M9", 219.2, 140.0], ["M9", 227.2, 140.0], ["M9", 211.2, 180.0],
  ["M9", 219.2, 180.0], ["M9", 227.2, 180.0], ["M9", 251.2, 20.0], ["M9", 259.2, 20.0],
  ["M9", 267.2, 20.0], ["M9", 251.2, 60.0], ["M9", 259.2, 60.0], ["M9", 267.2, 60.0],
  ["M9", 251.2, 100.0], ["M9", 259.2, 100.0], ["M9", 267.2, 100.0], ["M9", 251.2, 140.0],
  ["M9", 259.2, 140.0], ["M9", 267.2, 140.0], ["M9", 251.2, 180.0], ["M9", 259.2, 180.0],
  ["M9", 267.2, 180.0], ["M9", 291.2, 20.0], ["M9", 299.2, 20.0], ["M9", 307.2, 20.0],
  ["M9", 291.2, 60.0], ["M9", 299.2, 60.0], ["M9", 307.2, 60.0], ["M9", 291.2, 100.0],
  ["M9", 299.2, 100.0], ["M9", 307.2, 100.0], ["M9", 291.2, 140.0], ["M9", 299.2, 140.0],
  ["M9", 307.2, 140.0], ["M9", 291.2, 180.0], ["M9", 299.2, 180.0], ["M9", 307.2, 180.0],
]
sources.VSS = [
  ["M9", 31.2, 40.0], ["M9", 39.2, 40.0], ["M9", 47.2, 40.0], ["M9", 31.2, 80.0],
  ["M9", 39.2, 80.0], ["M9", 47.2, 80.0], ["M9", 31.2, 120.0], ["M9", 39.2, 120.0],
  ["M9", 47.2, 120.0], ["M9", 31.2, 160.0], ["M9", 39.2, 160.0], ["M9", 47.2, 160.0],
  ["M9", 31.2, 200.0], ["M9", 39.2, 200.0], ["M9", 47.2, 200.0], ["M9", 71.2, 40.0],
  ["M9", 79.2, 40.0], ["M9", 87.2, 40.0], ["M9", 71.2, 80.0], ["M9", 79.2, 80.0],
  ["M9", 87.2, 80.0], ["M9", 71.2, 120.0], ["M9", 79.2, 120.0], ["M9", 87.2, 120.0],
  ["M9", 71.2, 160.0], ["M9", 79.2, 160.0], ["M9", 87.2, 160.0], ["M9", 71.2, 200.0],
  ["M9", 79.2, 200.0], ["M9", 87.2, 200.0], ["M9", 111.2, 40.0], ["M9", 119.2, 40.0],
  ["M9", 127.2, 40.0], ["M9", 111.2, 80.0], ["M9", 119.2, 80.0], ["M9", 127.2, 80.0],
  ["M9", 111.2, 120.0], ["M9", 119.2, 120.0], ["M9", 127.2, 120.0], ["M9", 111.2, 160.0],
  ["M9", 119.2, 160.0], ["M9", 127.2, 160.0], ["M9", 111.2, 200.0], ["M9", 119.2, 200.0],
  ["M9", 127.2, 200.0], ["M9", 151.2, 40.0], ["M9", 159.2, 40.0], ["M9", 167.2, 40.0],
  ["M9", 151.2, 80.0], ["M9", 159.2, 80.0], ["M9", 167.2, 80.0], ["M9", 151.2, 120.0],
  ["M9", 159.2, 120.0], ["M9", 167.2, 120.0], ["M9", 151.2, 160.0], ["M9", 159.2, 160.0],
  ["M9", 167.2, 160.0], ["M9", 151.2, 200.0], ["M9", 159.2, 200.0], ["M9", 167.2, 200.0],
  ["M9", 191.2, 40.0], ["M9", 199.2, 40.0], ["M9", 207.2, 40.0], ["M9", 191.2, 80.0],
  ["M9", 199.2, 80.0], ["M9", 207.2, 80.0], ["M9", 191.2, 120.0], ["M9", 199.2, 120.0],
  ["M9", 207.2, 120.0], ["M9", 191.2, 160.0], ["M9", 199.2, 160.0], ["M9", 207.2, 160.0],
  ["M9", 191.2, 200.0], ["M9", 199.2, 200.0], ["M9", 207.2, 200.0], ["M9", 231.2, 40.0],
  ["M9", 239.2, 40.0], ["M9", 247.2, 40.0], ["M9", 231.2, 80.0], ["M9", 239.2, 80.0],
  ["M9", 247.2, 80.0], ["M9", 231.2, 120.0], ["M9", 239.2, 120.0], ["M9", 247.2, 120.0],
  ["M9", 231.2, 160.0], ["M9", 239.2, 160.0], ["M9", 247.2, 160.0], ["M9", 231.2, 200.0],
  ["M9", 239.2, 200.0], ["M9", 247.2, 200.0], ["M9", 271.2, 40.0], ["M9", 279.2, 40.0],
  ["M9", 287.2, 40.0], ["M9", 271.2, 80.0], ["M9", 279.2, 80.0], ["M9", 287.2, 80.0],
  ["M9", 271.2, 120.0], ["M9", 279.2, 120.0], ["M9", 287.2, 120.0], ["M9", 271.2, 160.0],
  ["M9", 279.2, 160.0], ["M9", 287.2, 160.0], ["M9", 271.2, 200.0], ["M9", 279.2, 200.0],
  ["M9", 287.2, 200.0], ["M9", 311.2, 40.0], ["M9", 319.2, 40.0], ["M9", 327.2, 40.0],
  ["M9", 311.2, 80.0], ["M9", 319.2, 80.0], ["M9", 327.2, 80.0], ["M9", 311.2, 120.0],
  ["M9", 319.2, 120.0], ["M9", 327.2, 120.0], ["M9", 311.2, 160.0], ["M9", 319.2, 160.0],
  ["M9", 327.2, 160.0], ["M9", 311.2, 200.0], ["M9", 319.2, 200.0], ["M9", 327.2, 200.0],
]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next, stitched in placement"

[[allow]]
what = "constant_output"
names = ["cpl_data[51]", "cpl_data[52]", "cpl_data[53]", "cpl_data[54]", "cpl_data[55]",
  "cpl_data[56]", "cpl_data[57]", "cpl_data[58]", "cpl_data[59]", "cpl_data[60]",
  "cpl_data[61]", "cpl_data[62]", "cpl_data[63]"]
reason = "completion bits 63:51 are reserved and always 0 (interface note, Completion)"

[[allow]]
what = "constant_output"
names = ["desc_hdr_req_len[8]", "desc_hdr_req_len[9]", "desc_hdr_req_len[10]",
  "desc_hdr_req_len[11]", "desc_hdr_req_len[12]", "desc_hdr_req_len[13]"]
reason = "a header part is at most HDR_WINDOW_BYTES (128) long, so the upper bits of the 14-bit length stay 0"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]", "s_axil_rresp[1]"]
reason = "writes answer OKAY or SLVERR and reads always OKAY, so these response bits stay 0"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are 32-bit words, so the byte address bits below bit 2 are not decoded"
