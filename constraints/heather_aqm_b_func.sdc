# Heather-AQM functional mode, stepping B

# core_clk period
# Stepping B runs core_clk at 81.92 MHz. The functional mode reads its
# period from CORE_CLK_PERIOD, so it is set here before that file is read.
set ::env(CORE_CLK_PERIOD) 12.207
source [file join [file dirname [file normalize [info script]]] heather_aqm_func.sdc]

# Setup uncertainty
# 3% of 12.207 ns is 0.366 ns, below the specification's least setup
# uncertainty of 0.378 ns, so core_clk takes whichever is larger.
set_clock_uncertainty -setup [expr {max(0.378, 0.03 * $core_clk_period)}] [get_clocks core_clk]
