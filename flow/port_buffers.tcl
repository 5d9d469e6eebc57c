# SCAN PORT BUFFERS
# buffer_ports passes over the inputs that case analysis holds, so the scan
# data and mode inputs would meet logic with no buffer between (run 28: 18
# such ports, and most of its 190 slew misses behind scan_mode). Each such
# input gets a buffer at its pin here, and its case analysis is lifted for
# this step's repair, which passes over nets held constant. The next step
# reads the constraints again with the ports held.
set block [ord::get_db_block]
set clock_ports {core_clk rx_clk cfg_clk scan_clk}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports } {
    continue
  }
  set buffered 1
  foreach iterm [$net getITerms] {
    if { ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] } {
      set buffered 0
    }
  }
  if { $buffered } {
    continue
  }
  set box [$bterm getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -location $location \
    -buffer_name scan_port_buffer -net_name scan_port_net
  incr port_buffers
}
puts "port buffers: $port_buffers inputs buffered"
unset_case_analysis [get_ports {scan_mode scan_in*}]
