# Paths between rx_clk and core_clk exist only at the FIFO, through two-flop
# synchronizers and the sideband flops. Each is bounded to one core period,
# the shorter of the two, so that no two bits of a Gray pointer arrive a
# core cycle apart, and its hold check is dropped because the clocks have no
# phase relation. cfg_clk and core_clk are timed as synchronous and carry no
# exception.

# RX TO CORE
# Gray write pointer, and the rx side of the reset handshake.
set core_first_stages [matching get_cells {
  u_rx_fifo.g_ptr_sync*.u_sync_wr.stage1*
  u_rx_fifo.u_sync_rx_request.stage1*
  u_rx_fifo.u_sync_rx_answer.stage1*
}]
# Asynchronous, into the first stage of a core synchronizer.
set_max_delay -ignore_clock_latency 941 -from [get_clocks rx_clk] -to $core_first_stages
# Asynchronous, so no hold check.
set_false_path -hold -from [get_clocks rx_clk] -to $core_first_stages

# The core side reads a sideband entry only after the write pointer that
# covers it has crossed, at least three core cycles after the write.
set sideband [matching get_cells u_rx_fifo.side_*]
# Written on rx_clk, read on core_clk once the pointer has crossed.
set_max_delay -ignore_clock_latency 941 -from $sideband -to [get_clocks core_clk]
# Asynchronous, so no hold check.
set_false_path -hold -from $sideband -to [get_clocks core_clk]

# CORE TO RX
# Gray read pointer, and the core side of the reset handshake.
set rx_first_stages [matching get_cells {
  u_rx_fifo.g_ptr_sync*.u_sync_rd.stage1*
  u_rx_fifo.u_sync_core_request.stage1*
  u_rx_fifo.u_sync_core_answer.stage1*
}]
# Asynchronous, into the first stage of an rx synchronizer.
set_max_delay -ignore_clock_latency 941 -from [get_clocks core_clk] -to $rx_first_stages
# Asynchronous, so no hold check.
set_false_path -hold -from [get_clocks core_clk] -to $rx_first_stages
