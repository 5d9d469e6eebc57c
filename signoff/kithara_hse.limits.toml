kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 cells after scan

[limits]
ir_drop_pct = 3.0              # static drop per rail

[routing]
top_layer = "M7"               # signal layers M1 to M7

[power.macro_mw]               # macro power for IR analysis
fakeregfile_64x64 = 1.5
fakeram7_64x256 = 3.0
fakeram_256x64 = 2.0

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func", "shift", "capture"]
period_ns = 0.941176           # 1.0625 GHz
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "rx_clk"
modes = ["func", "shift", "capture"]
period_ns = 1.28               # 781.25 MHz
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "cfg_clk"
modes = ["func", "shift", "capture"]
period_ns = 1.882353           # 531.25 MHz
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0               # 100 MHz
uncertainty_ns = [0.010, 0.050]

# PORT BUDGETS
[[timing.port]]
name = ["s_axis_*"]            # MAC port, west
modes = ["func", "capture"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]

[[timing.port]]
name = ["wr_req_*"]            # write requests, east
modes = ["func", "capture"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["cpl_*", "desc_*"]     # completions east, descriptors north
modes = ["func", "capture"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["s_axil_*"]            # AXI4-Lite, north
modes = ["func", "capture"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

# THROUGHPUT
[[goal]]
figure = "bench_beats_per_cycle"
min = 0.995

[[goal]]
figure = "bench_packets_per_cycle"
min = 0.995

[[goal]]
figure = "bench_lines_per_cycle"
min = 0.995

# OUTLINE AT RTL FREEZE
# 56% utilization of a 1.6:1 core holding the frozen design's 38,127 um2 of
# cells, taps and macros (final layout of run 12) and 3% more cell area for
# tree and hold cells, inside a 2.16 um margin
[[goal]]
figure = "die_area_um2"
max = 72000
