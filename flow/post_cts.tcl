# After the clock tree

# Read the constraints again with the tree built
# The port budgets count from the mean clock arrival at the registers, which
# exists only now, and ORFS has no SDC_FILE at this stage.
set ::clock_tree_built 1
source [file join $::env(HEATHER_ROOT) flow heather_aqm_flow.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Size the buffers below the clock gates to their loads
source [file join $::env(HEATHER_ROOT) flow clock_resize.tcl]

# Take delay out above the free registers' tree where it comes late
source [file join $::env(HEATHER_ROOT) flow clock_heads.tcl]

# Balance the SRAM read clocks and buffer far clock pins
source [file join $::env(HEATHER_ROOT) flow post_cts_clock.tcl]

# Touch up the tree on the placement's parasitics
# The same script serves the closure round on a routed database, where its
# changes broke the route (runs/closure_eco.rst); here the repairs and the
# router still follow. Run n4's routed tree left the enqueue ring's port
# registers 0.46 to 0.71 ns before the mean at ss (port skew 0.698 ns
# against 0.5), and 74 clock pins over 150 ps at tt, the CSR counters'
# leaves. Its slew limit here is 0.17 ns at ss on the placement's estimate.
# 150 ps at tt reads about 0.245 ns at ss on the routed tree (155 ps and
# 0.253 ns on n4), and the routed slews of n4's clkbuf_16 leaves were 1.05
# to 1.37 times their estimate after the tree: 0.245 / 1.37 gives 0.179 ns.
# Run n7 split at 0.13 ns, from a ratio of 1.9 read off n6's slow leaves;
# but those leaves' buffers had been put in by the touch-up's last pass and
# never timed again. They took over whole leaves that the pass had read at
# 0.21 to 0.30 ns (n6's log), and routed to 0.9 to 1.3 times that (at tt,
# scaled by n4's 1.63 to ss). The 312 splits at 0.13 ns added 244 tracks of
# overflow at the first global route.
set ::env(ECO_PORT_SKEW_NS) 0.5
set ::env(ECO_CLOCK_SLEW_NS) 0.17
set ::env(ECO_PORT_PATTERNS) {enq_* drop_* deq_* ts_count*}
set ::cb_after_insert {estimate_parasitics -placement}
set ::cb_no_keep 1
set ::cb_move_late 1
set block [ord::get_db_block]
set kept_before {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    dict set kept_before net:[$net getName] 1
  }
}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    dict set kept_before inst:[$inst getName] 1
  }
}
source [file join $::env(HEATHER_ROOT) eco clock_balance.tcl]
# Nothing new is kept (::cb_no_keep); this checks it, and the nets that the
# SRAM drivers' step keeps stay kept
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && ![dict exists $kept_before inst:[$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] && ![dict exists $kept_before net:[$net getName]]} {
    $net setDoNotTouch 0
  }
}
unset ::cb_after_insert ::cb_no_keep ::cb_move_late

# Raise the branch buffers that the touch-up's split copies overload
set ::cr_shrink 0
source [file join $::env(HEATHER_ROOT) flow clock_resize.tcl]
unset ::cr_shrink

# The touch-up moves the mean arrival that the port budgets count from
source [file join $::env(HEATHER_ROOT) flow heather_aqm_flow.sdc]
set_propagated_clock [all_clocks]

# Port buffers to their pins, and slew repair on the long nets behind them
source [file join $::env(HEATHER_ROOT) flow port_buffers.tcl]
estimate_parasitics -placement
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 10
source [file join $::env(HEATHER_ROOT) flow dont_use.tcl]
repair_design_helper

# Report the tree before repair
source [file join $::env(HEATHER_ROOT) scripts clock_report.tcl]

# Repair setup with the scan controls held, then hold with them free
# Sign-off's functional mode holds scan_en and scan_mode at 0, and its shift
# mode runs both clocks at 40 ns. Left free in setup repair at the flow
# period, they gave the flow's worst paths (scan_mode into the dequeue
# stage's clock gate, scan_en into the scan flip-flops), which sign-off
# never times at that period. Hold is repaired with them free, so that the
# shift paths keep their hold repair.
source [file join $::env(HEATHER_ROOT) flow repair_modes.tcl]
heather_repair_timing

# Legalize the repair buffers
source [file join $::env(HEATHER_ROOT) flow tie_padding.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
