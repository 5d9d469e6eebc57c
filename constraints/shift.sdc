source constraints/lookup.sdc
source constraints/clocks.sdc

# TEST CLOCK
create_clock -name scan_clk -period 10000 [matching get_ports scan_clk]
set_clock_uncertainty -setup 50 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# TEST CONTROLS
# Scan shift: every controller passes scan_clk to its domain, and the
# functional clocks reach only the controllers' own flops.
set_case_analysis 1 [matching get_ports scan_mode]
# Scan enable high: every scan flop takes its scan input.
set_case_analysis 1 [matching get_ports scan_en]
# scan_mode has been high for longer than the select synchronizer of each
# controller takes, so every functional select has fallen.
set_case_analysis 0 [matching get_pins {u_occ_core.u_clock_out/A2 u_occ_rx.u_clock_out/A2 u_cfg_clock_ctrl.u_clock_out/A2}]
# The pulse gates stay closed while scan_en is high.
set_case_analysis 0 [matching get_pins {u_occ_core.u_clock_out/C u_occ_rx.u_clock_out/C}]

source constraints/boundary.sdc

# PORTS
# The tester drives and samples every port on scan_clk, 4 ns each way.
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]
set tester_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {scan_en scan_mode}} {
    lappend tester_inputs $port
  }
}
set_input_delay {*}$scan_outside 4000 $tester_inputs
set_output_delay {*}$scan_outside 4000 [all_outputs]

# CLOCK SWITCHES
# The scan gate of each controller opens only once its pulse gate has
# closed, a level from the functional domain that the gate's own latch
# samples on scan_clk. It is bounded to one functional period.
set core_switch [matching get_pins u_occ_core.u_scan_gate/ENA]
set rx_switch [matching get_pins u_occ_rx.u_scan_gate/ENA]
# core_clk to scan_clk, asynchronous, at the core scan gate.
set_max_delay -ignore_clock_latency 941 -from [get_clocks core_clk] -to $core_switch
# rx_clk to scan_clk, asynchronous, at the rx scan gate.
set_max_delay -ignore_clock_latency 1280 -from [get_clocks rx_clk] -to $rx_switch
# Asynchronous, so no hold check.
set_false_path -hold -from [get_clocks {core_clk rx_clk}] -to [concat $core_switch $rx_switch]

source constraints/crossings.sdc
source constraints/derates.sdc
