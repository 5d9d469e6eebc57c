source constraints/lookup.sdc
source constraints/clocks.sdc

# TEST CONTROLS
# Functional mode: scan_mode low selects the functional clock in every
# controller and keeps each reset behind its synchronizer.
set_case_analysis 0 [matching get_ports scan_mode]
# Scan enables of the scan flops and clock gates are off.
set_case_analysis 0 [matching get_ports scan_en]
# The tester clock is held low outside shift.
set_case_analysis 0 [matching get_ports scan_clk]
# Scan inputs are tied low outside test.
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
# The pulse gates of the clock controllers open only in capture, since
# their enable needs scan_mode.
set_case_analysis 0 [matching get_pins {u_occ_core.u_clock_out/C u_occ_rx.u_clock_out/C}]

source constraints/boundary.sdc
source constraints/interfaces.sdc

# RESETS
# Each reset port feeds only the first stage of its domain's synchronizer.
# The input delay gives it an arrival, and a maximum delay of one period of
# that domain then takes the place of the clocked check.
set_input_delay 0 -clock rx_clk [matching get_ports rx_rst_n]
set_input_delay 0 -clock core_clk [matching get_ports core_rst_n]
set_input_delay 0 -clock cfg_clk [matching get_ports cfg_rst_n]
# Asynchronous, resynchronized in the rx domain.
set_max_delay -ignore_clock_latency 1280 -from [get_ports rx_rst_n]
# Asynchronous, resynchronized in the core domain.
set_max_delay -ignore_clock_latency 941 -from [get_ports core_rst_n]
# Asynchronous, resynchronized in the cfg domain.
set_max_delay -ignore_clock_latency 1882 -from [get_ports cfg_rst_n]
# Asynchronous inputs, so no hold check.
set_false_path -hold -from [get_ports {rx_rst_n core_rst_n cfg_rst_n}]

source constraints/crossings.sdc
source constraints/derates.sdc
