# Heather-AQM clock tree and routing settings

# Clock tree
# Root buffers at the clock pins and one clock gate per group of registers
# within 300 um: the gates sat up to 1.7 mm from their registers, and the
# part of a gated branch below its gate took 1.0 to 4.6 ns, which the tree
# builder then padded into a 2.9 ns spread.
export PRE_CTS_TCL = $(HEATHER_ROOT)/flow/pre_cts_clock.tcl

# Build the trees without non-default rules, and cluster the gates and
# SRAM pins of the macro tree by 8 within 150 um
# Global routing dropped the double-spacing rule from 821 clock nets in
# rounds to reduce overflow, so the router gets that capacity at once. The
# default clustering took groups of 4 up to 1,366 um across, so leaf nets
# of the macro tree crossed the die.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
                  -macro_clustering_size 8 -macro_clustering_max_diameter 150
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HEATHER_ROOT)/flow/post_cts.tcl

# Hold margin after the tree
# The fast corner reads the SRAMs' typical view, so hold into and out of the
# macros gets more margin than the 50 ps uncertainty alone.
export HOLD_SLACK_MARGIN = 0.1

# Global routing
# Antennas are not repaired while the floorplan overflows: the repair's
# incremental routes after its 3,283 diodes had not ended after 30 minutes.
# The sign-off antenna check counts what is left.
export PRE_GLOBAL_ROUTE_TCL = $(HEATHER_ROOT)/flow/pre_global_route.tcl
export SKIP_ANTENNA_REPAIR = 1

# Go on to detailed routing when overflow is left
# The routed database is then judged by sign-off's routing check, which
# counts what detailed routing could not resolve. On this floorplan 30
# congestion iterations left more overflow than ten (106,342 against
# 89,562 tracks), and repair on the overflowed routes took most of the
# stage, so the stage stops at ten and timing is repaired after the tree
# only, with sign-off judging it on extracted parasitics.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 10 -verbose -allow_congestion
export SKIP_INCREMENTAL_REPAIR = 1

# Detailed routing
# The router stops after two iterations to bound its run time, and
# antennas are not repaired after it either, since each repair routes the
# whole block again. On the overflowed floorplan the violations grew from
# the first iteration to the second (to 389,811 halfway), so more
# iterations would not have cleaned it. What is left is counted by the
# sign-off routing and antenna checks.
export DETAILED_ROUTE_END_ITERATION = 2
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
