# Pins follow the data flow: the MAC stream enters on the west, write requests
# and completions leave on the east, descriptors and the register port sit on
# the north, and the test port on the south. Each group is spread evenly over
# the middle of its edge, alternating between two layers, with its clock and
# reset at the centre of the list.

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

proc bus {name high low} {
  set bits {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Places the pins in order from one end of the span to the other.
proc spread_pins {pins edge layers from to} {
  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]
  set count [llength $pins]
  set step [expr {($to - $from) / max($count - 1, 1)}]
  set index 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [expr {$from + $index * $step}]
    switch $edge {
      west  { set location [list 0 $along]; set size {0.2 0.032} }
      east  { set location [list $width $along]; set size {0.2 0.032} }
      north { set location [list $along $height]; set size {0.032 0.2} }
      south { set location [list $along 0]; set size {0.032 0.2} }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

# WEST: MAC STREAM
# Bytes run from 63 at the top to 0 at the bottom, each with its tkeep bit,
# so that they line up with the FIFO slices. Control, clock and reset sit in
# the middle.
set west {}
for {set byte 63} {$byte >= 0} {incr byte -1} {
  lappend west "s_axis_tkeep\[$byte\]" {*}[bus s_axis_tdata [expr {8 * $byte + 7}] [expr {8 * $byte}]]
  if {$byte == 32} {
    lappend west s_axis_tlast s_axis_tvalid {*}[bus s_axis_tuser 22 12] rx_clk rx_rst_n \
      {*}[bus s_axis_tuser 11 0] s_axis_tready
  }
}
spread_pins $west west {M4 M6} [expr {0.9 * $height}] [expr {0.1 * $height}]

# EAST: WRITE REQUESTS AND COMPLETIONS
set east [list cpl_valid cpl_ready {*}[bus cpl_data 127 0]]
for {set byte 63} {$byte >= 0} {incr byte -1} {
  lappend east "wr_req_be\[$byte\]" {*}[bus wr_req_data [expr {8 * $byte + 7}] [expr {8 * $byte}]]
  if {$byte == 32} {
    lappend east wr_req_valid wr_req_ready wr_req_tph {*}[bus wr_req_st 7 0] {*}[bus wr_req_addr 63 6]
  }
}
spread_pins $east east {M4 M6} [expr {0.94 * $height}] [expr {0.06 * $height}]

# NORTH: DESCRIPTORS, CORE CLOCKS, REGISTER PORT
set descriptors [list desc_req_valid desc_req_ready {*}[bus desc_req_queue 8 0] \
  desc_rsp_valid desc_rsp_ready {*}[bus desc_rsp_addr 63 0] {*}[bus desc_rsp_tag 15 0] desc_rsp_drop \
  desc_hdr_req_valid desc_hdr_req_ready {*}[bus desc_hdr_req_queue 8 0] {*}[bus desc_hdr_req_len 13 0] \
  desc_hdr_rsp_valid desc_hdr_rsp_ready {*}[bus desc_hdr_rsp_addr 63 0] desc_hdr_rsp_drop]
spread_pins $descriptors north {M5 M7} [expr {0.22 * $width}] [expr {0.48 * $width}]

spread_pins {core_rst_n core_clk cfg_clk cfg_rst_n} north {M5 M7} [expr {0.49 * $width}] [expr {0.51 * $width}]

set register_port [list s_axil_awvalid s_axil_awready {*}[bus s_axil_awaddr 11 0] \
  s_axil_wvalid s_axil_wready {*}[bus s_axil_wdata 31 0] {*}[bus s_axil_wstrb 3 0] \
  s_axil_bvalid s_axil_bready {*}[bus s_axil_bresp 1 0] \
  s_axil_arvalid s_axil_arready {*}[bus s_axil_araddr 11 0] \
  s_axil_rvalid s_axil_rready {*}[bus s_axil_rdata 31 0] {*}[bus s_axil_rresp 1 0]]
spread_pins $register_port north {M5 M7} [expr {0.52 * $width}] [expr {0.70 * $width}]

# SOUTH: TEST PORT
set south [list {*}[bus scan_in 15 0] scan_clk scan_en scan_mode {*}[bus scan_out 15 0]]
spread_pins $south south {M5 M7} [expr {0.42 * $width}] [expr {0.58 * $width}]

# Every port must have a place by now.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    utl::error FLW 902 "pin [$bterm getName] has no place"
  }
}
