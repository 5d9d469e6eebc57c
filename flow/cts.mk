# CLOCK TREE
# SLVT buffers for the tree. Timing repair waits until the SDC has been read
# again with the tree built, since the port budgets follow its latency.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(PROJECT_DIR)/constraints/func.sdc
# The fakeram inputs need about 50 ps of hold at every corner.
export HOLD_SLACK_MARGIN = 20
export TNS_END_PERCENT = 10
export CTS_SETUP_REPAIR ?= 1
export CTS_HOLD_REPAIR ?= 1
