# CLOCK TREE
# SLVT buffers for the tree. Timing repair waits until the SDC has been read
# again with the tree built, since the port budgets follow its latency.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
# One tree per controller output, with clock gates and registers as sinks of
# the same tree and no tree below any gate (the gates are split to small
# groups in the pre hook). The builder's own delay chains between a gate tree
# and a register tree cost 170 to 300 ps and are left out, and the post hook
# balances the branches instead.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
	-buf_list {$(CTS_BUF_LIST)} -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
	-clk_nets {rx_tree_clk core_tree_clk cfg_tree_clk}
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(PROJECT_DIR)/constraints/func.sdc
# The fakeram inputs need about 50 ps of hold at every corner.
export HOLD_SLACK_MARGIN = 20
export TNS_END_PERCENT = 10
export CTS_SETUP_REPAIR ?= 1
export CTS_HOLD_REPAIR ?= 1
