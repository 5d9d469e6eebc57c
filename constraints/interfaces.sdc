# Port budgets of the functional and capture modes, each counted from the
# mean arrival of its clock at the registers. Every minimum is 0 ps.
source /opt/signoff/sdc.tcl

# MAC STREAM (rx_clk, west)
set rx_outside [at_mean_arrival rx_clk]
set mac_inputs [matching get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set mac_outputs [matching get_ports s_axis_tready]
set_input_delay {*}$rx_outside -max 510 $mac_inputs
set_input_delay {*}$rx_outside -min 0 $mac_inputs
set_output_delay {*}$rx_outside -max 510 $mac_outputs
set_output_delay {*}$rx_outside -min 0 $mac_outputs

# WRITE REQUESTS (core_clk, east)
set core_outside [at_mean_arrival core_clk]
set write_inputs [matching get_ports wr_req_ready]
set write_outputs [matching {get_ports -filter "direction == output"} wr_req_*]
# The specification budgets only the outputs of this port. The 420 ps on
# wr_req_ready is the project's own figure, taken over from the outputs.
set_input_delay {*}$core_outside -max 420 $write_inputs
set_input_delay {*}$core_outside -min 0 $write_inputs
set_output_delay {*}$core_outside -max 420 $write_outputs
set_output_delay {*}$core_outside -min 0 $write_outputs

# COMPLETIONS (core_clk, east) AND DESCRIPTORS (core_clk, north)
set host_inputs [matching {get_ports -filter "direction == input"} {cpl_* desc_*}]
set host_outputs [matching {get_ports -filter "direction == output"} {cpl_* desc_*}]
# The 380 ps on these inputs is likewise the project's own figure, taken
# over from the outputs, which are the only ones the specification budgets.
set_input_delay {*}$core_outside -max 380 $host_inputs
set_input_delay {*}$core_outside -min 0 $host_inputs
set_output_delay {*}$core_outside -max 380 $host_outputs
set_output_delay {*}$core_outside -min 0 $host_outputs

# AXI4-LITE (cfg_clk, north)
set cfg_outside [at_mean_arrival cfg_clk]
set register_inputs [matching {get_ports -filter "direction == input"} s_axil_*]
set register_outputs [matching {get_ports -filter "direction == output"} s_axil_*]
set_input_delay {*}$cfg_outside -max 940 $register_inputs
set_input_delay {*}$cfg_outside -min 0 $register_inputs
set_output_delay {*}$cfg_outside -max 940 $register_outputs
set_output_delay {*}$cfg_outside -min 0 $register_outputs
