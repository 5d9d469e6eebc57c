# CLOCK TREE
# The domain trees are built by the post hook (flow/cts_post.tcl). TritonCTS
# is given only the nets of the controllers' own registers, which the pre
# hook puts behind a buffer on each clock port. Its clock net repair is left
# off, because it also buffered the unbuilt domain nets (run 20). Timing
# repair waits until the SDC has been read again with the tree built, since
# the port budgets follow its latency.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export CTS_ARGS = -sink_clustering_enable -no_insertion_delay -dont_use_dummy_load \
	-buf_list {$(CTS_BUF_LIST)} \
	-clk_nets {clock_port_rx_clk_net clock_port_core_clk_net clock_port_cfg_clk_net}
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(PROJECT_DIR)/constraints/func.sdc
# Hold repair reaches every scan input as well, since the scan flops' hold
# checks on SI hold whatever scan_en is. On run 15's tree 7,432 of 47,568
# scan inputs and 2,215 data inputs missed hold with no margin, 14,675 and
# 2,765 with 5 ps, and 40,887 and 8,337 with 20 ps.
export HOLD_SLACK_MARGIN = 5
export TNS_END_PERCENT = 10
