# Heather-AQM clock tree and routing settings

# Clock tree
# Repair waits for POST_CTS_TCL, which reads the constraints again with the
# tree built, so that port budgets count from the mean clock arrival.
export PRE_CTS_TCL = $(HEATHER_ROOT)/flow/tie_padding.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HEATHER_ROOT)/flow/post_cts.tcl

# Hold margin after the tree
# The fast corner reads the SRAMs' typical view, so hold into and out of the
# macros gets more margin than the 50 ps uncertainty alone.
export HOLD_SLACK_MARGIN = 0.1

# Global routing
# The flow's antenna repair runs without margin, so the hook's own repair
# replaces it.
export PRE_GLOBAL_ROUTE_TCL = $(HEATHER_ROOT)/flow/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(HEATHER_ROOT)/flow/post_global_route.tcl
export SKIP_ANTENNA_REPAIR = 1

# Detailed routing
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
