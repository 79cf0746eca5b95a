# After the clock tree

# Read the constraints again with the tree built
# The port budgets count from the mean clock arrival at the registers, which
# exists only now, and ORFS has no SDC_FILE at this stage.
set ::clock_tree_built 1
source [file join $::env(HEATHER_ROOT) flow heather_aqm_flow.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance the SRAM read clocks and buffer far clock pins
source [file join $::env(HEATHER_ROOT) flow post_cts_clock.tcl]

# Report the tree before repair
source [file join $::env(HEATHER_ROOT) scripts clock_report.tcl]

# Repair setup and hold at both corners
source [file join $::env(HEATHER_ROOT) flow dont_use.tcl]
repair_timing_helper

# Legalize the repair buffers
source [file join $::env(HEATHER_ROOT) flow tie_padding.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
