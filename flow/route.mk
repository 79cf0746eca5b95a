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
# Antennas are repaired after detailed routing only. Repaired after global
# routing (5 iterations, 30% margin), 2,265 diodes went in for 992 nets and
# the incremental global route that followed had not ended after 30 minutes
# on the congested mouths of run f2.
export PRE_GLOBAL_ROUTE_TCL = $(HEATHER_ROOT)/flow/pre_global_route.tcl
export SKIP_ANTENNA_REPAIR = 1

# Stop congestion iterations at ten, and go on with what is left
# On the first floorplans 30 and 50 iterations left more overflow than ten
# (106,342 against 89,562 tracks, and 11,938 against 4,709 on the first
# placement with QS0 and QS1 at the band's ends). Detailed routing then
# resolves or reports what is left, and sign-off's routing check judges it.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 10 -verbose -allow_congestion

# Detailed routing
# Before it, the met3 tracks move onto the rails' rows (the hook says why).
export PRE_DETAIL_ROUTE_TCL = $(HEATHER_ROOT)/flow/pre_detail_route.tcl

# The router stops after its iteration 10, the eleventh counting the first.
# On the band-end floorplan its violations fall slowly: in runs x1 and r2
# (14 threads) they went from 101,841 after the first iteration to 11,497
# after the tenth in about 90 minutes, and to 8,626 after the eleventh,
# which took 51 minutes on two to three of the 14 threads, since its work
# lies in the few boxes east of QS0's north-east corner. The stock 64
# iterations, and the 30 tried before, do not end within a working session.
# A route that converges stops before the bound. What the router leaves is
# reported by sign-off's routing and DRC checks, and signoff/pending lists it.
export DETAILED_ROUTE_END_ITERATION = 10

# No antenna repair after the bounded route
# Each repair reruns the detailed route with the same bound (up to five
# times by default), which a route that ends with violations cannot afford.
# Sign-off's antenna check reports what is left.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
