source constraints/lookup.sdc
source constraints/clocks.sdc

# TEST CONTROLS
# At-speed capture: scan_mode stays high, and each clock controller lets
# exactly two functional pulses through its pulse gate after scan_en falls.
# scan_en is left free, because its fall is timed below.
set_case_analysis 1 [matching get_ports scan_mode]
# The tester clock is held low through the capture pulses.
set_case_analysis 0 [matching get_ports scan_clk]
# Scan inputs are not read while scan_en is low, and the tester holds them.
set_case_analysis 0 [matching get_ports scan_in*]
# The chain ends are sampled by the tester in shift only, where the shift
# constraints time them. Outside shift each end is timed on the clock of the
# last register of its chain: the chains follow the domains in the order rx,
# core, cfg, so chain 0 holds rx_clk registers only, and the placement stage
# stops if its last register is of another domain or another chain's last
# register is of rx_clk.
set chain_ends_core {}
for {set chain 1} {$chain < 16} {incr chain} {
  lappend chain_ends_core "scan_out\[$chain\]"
}
set chain_ends_core [matching get_ports $chain_ends_core]
source /opt/signoff/sdc.tcl
set_output_delay {*}[at_mean_arrival rx_clk] -max 200 [matching get_ports {scan_out[0]}]
set_output_delay {*}[at_mean_arrival rx_clk] -min 0 [matching get_ports {scan_out[0]}]
set_output_delay {*}[at_mean_arrival core_clk] -max 200 $chain_ends_core
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $chain_ends_core
# The tester reads the chain ends in shift only, so outside shift they keep
# the budgets above but no path to them is timed.
set_false_path -to [matching get_ports scan_out*]
# The lockup latch where a chain passes from rx_clk to core_clk reaches only
# the scan input of the next register, which scan_en low deselects outside
# shift. The latches are added in placement, so these apply from then on.
# A latch where a chain passes from core_clk to cfg_clk is matched too,
# but it has no path into core_clk and keeps its ordinary timing.
set scan_lockups [get_cells -quiet scan_lockup_*]
if {[llength $scan_lockups]} {
  # Bounded to one core period like the other rx_clk to core_clk paths in
  # place of a false path, because every path between unrelated clocks
  # must keep a bound.
  set_max_delay -ignore_clock_latency 941 -from $scan_lockups -to [get_clocks core_clk]
  # The two clocks have no phase relation, so no hold check.
  set_false_path -hold -from $scan_lockups -to [get_clocks core_clk]
}
# scan_mode has been high for longer than the select synchronizer of each
# controller takes, so every functional select has fallen. The cfg switch
# then passes neither clock, since scan_clk is held low, and the register
# file holds its shifted state.
set_case_analysis 0 [matching get_pins {u_occ_core.u_clock_out/A2 u_occ_rx.u_clock_out/A2 u_cfg_clock_ctrl.u_clock_out/A2}]

source constraints/boundary.sdc
source constraints/interfaces.sdc

# RESETS
# In test mode each reset port drives its domain directly, past the
# synchronizer. The tester holds the resets steady from the last shift
# cycle to the end of the capture pulses, so each is bounded by the 4 ns
# that shift gives every port, after an input delay of 200 ps that gives it
# an arrival.
set_input_delay {*}[at_mean_arrival rx_clk] -max 200 [matching get_ports rx_rst_n]
set_input_delay {*}[at_mean_arrival rx_clk] -min 0 [matching get_ports rx_rst_n]
set_input_delay {*}[at_mean_arrival core_clk] -max 200 [matching get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [matching get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival cfg_clk] -max 200 [matching get_ports cfg_rst_n]
set_input_delay {*}[at_mean_arrival cfg_clk] -min 0 [matching get_ports cfg_rst_n]
# Held by the tester through capture.
set_max_delay -ignore_clock_latency 4000 -from [get_ports {rx_rst_n core_rst_n cfg_rst_n}]
# Held by the tester through capture, so no hold check.
set_false_path -hold -from [get_ports {rx_rst_n core_rst_n cfg_rst_n}]

# SCAN ENABLE
# The fall of scan_en must reach every scan flop's SE pin and every clock
# gate's test enable before the launch pulse. Each controller passes that
# pulse three periods of its own clock after the edge at which its
# synchronizer first samples the fall, so at least three periods after the
# fall reaches the controller. The input delay gives the port an arrival.
set_input_delay 0 -clock core_clk [matching get_ports scan_en]
# Asynchronous to both domains, and taken through a synchronizer in each
# controller. Two core periods leave the third as margin, and more on
# rx_clk, whose period is longer.
set_max_delay -ignore_clock_latency 1882 -from [get_ports scan_en]
# The tester holds scan_en low for 20 ns after the fall, past the capture
# pulse of both domains, so no hold check.
set_false_path -hold -from [get_ports scan_en]

source constraints/crossings.sdc
source constraints/derates.sdc
