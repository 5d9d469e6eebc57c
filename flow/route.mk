# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export SKIP_REPORT_METRICS = 1

# REPAIR AFTER GLOBAL ROUTE
# Left out while the placed core paths miss by hundreds of picoseconds: the
# misses need RTL changes, and setup repair on 135,000 cells with global-route
# parasitics runs for hours without closing them (run 9 record).
export SKIP_INCREMENTAL_REPAIR = 1

# DETAILED ROUTE
# Iteration 0 of the router takes most of two hours at this size, iteration 1
# about as long, later ones minutes. The first full pass stops after five
# iterations, and what is left shows in the DRC count of its record.
export DETAILED_ROUTE_END_ITERATION = 5
# ASAP7 has no antenna diode cell, so repair after detailed route would only
# route again; the antenna rule is judged at sign-off instead.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# FINISHING
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl
