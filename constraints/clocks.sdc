# FUNCTIONAL CLOCKS
# All three are created in every mode, because the clock controllers' own
# flops run on them in shift and capture as well. cfg_clk is set to exactly
# twice the core period so that the timer finds the shared edge every second
# core cycle (1882.352 ps, within the 1882.353 ps of the 531.25 MHz clock).
create_clock -name core_clk -period 941.176 [matching get_ports core_clk]
create_clock -name cfg_clk -period 1882.352 [matching get_ports cfg_clk]
create_clock -name rx_clk -period 1280 [matching get_ports rx_clk]

# UNCERTAINTY
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 50 [get_clocks cfg_clk]
set_clock_uncertainty -setup 35 [get_clocks rx_clk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk cfg_clk rx_clk}]
