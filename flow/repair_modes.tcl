# Timing repair by mode
#
# Setup is repaired with scan_en and scan_mode held at 0, as sign-off's
# functional mode holds them, and hold with them free, so that the shift
# paths keep their hold repair (sign-off's shift mode times them at 40 ns,
# where their setup has room). Left free in setup repair at the flow period,
# the scan controls gave the flow's worst paths, which sign-off never times
# at that period: scan_mode into the dequeue stage's clock gate, and scan_en
# into the scan flip-flops (review item RR-9).
#
# heather_repair_timing runs both; post_cts.tcl calls it, and the global
# route stage reaches it through repair_timing_helper (pre_global_route.tcl).

proc heather_repair_timing {} {
  set controls [get_ports -quiet {scan_en scan_mode}]
  if {[llength $controls] != 2} {
    error "repair_modes: scan_en and scan_mode not found"
  }
  set_case_analysis 0 $controls
  ::heather_orfs_repair_timing_helper -setup
  unset_case_analysis $controls
  ::heather_orfs_repair_timing_helper -hold
}

# Route ORFS's helper through the split (the ECO round, which sources the
# global route hook too, has no helper)
if {[info commands ::repair_timing_helper] ne "" && [info commands ::heather_orfs_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::heather_orfs_repair_timing_helper
  proc ::repair_timing_helper {args} {
    if {[llength $args] == 0} {
      heather_repair_timing
    } else {
      ::heather_orfs_repair_timing_helper {*}$args
    }
  }
}
