# Heather-AQM scan shift mode

set shift_period 40.0

# core_clk
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# hclk
create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Scan controls
# Hold scan_mode high: clock gates open, resets from their ports, SRAMs deselected
set_case_analysis 1 [get_ports scan_mode]
# Hold scan_en high: every scan flip-flop shifts
set_case_analysis 1 [get_ports scan_en]

# Resets
# Hold core_rst_n high: the tester keeps it released for the whole shift,
# because with scan_mode high it clears every core flip-flop straight from
# the port, chains included
set_case_analysis 1 [get_ports core_rst_n]
# Hold hresetn high: it clears the hclk chain directly, so the tester keeps it released too
set_case_analysis 1 [get_ports hresetn]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {core_clk hclk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM derate
# The macros have a typical view only, which every corner reads, so their
# delays carry twice the cell derate.
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Transition limit
set_max_transition 0.75 [current_design]

# Port budgets, 40% in and out on every port
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set hclk_edge [at_mean_arrival hclk]
set budget [expr {0.40 * $shift_period}]

# Ports of the core_clk domain, with chains 0 to 6
set core_inputs [get_ports {enq_valid enq_desc[*] drop_ready deq_req_valid deq_req_channel[*]
  deq_req_flow[*] ts_count[*] core_rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {enq_ready drop_valid drop_handle[*] deq_req_ready deq_rsp_valid deq_rsp_tag[*]
  deq_rsp_empty deq_rsp_desc[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max $budget $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max $budget $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# Ports of the hclk domain, with chain 7
set ahb_inputs [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready
  hresetn scan_in[7]}]
set ahb_outputs [get_ports {ahb_readyout ahb_resp ahb_rdata[*] scan_out[7]}]
set_input_delay {*}$hclk_edge -max $budget $ahb_inputs
set_input_delay {*}$hclk_edge -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_edge -max $budget $ahb_outputs
set_output_delay {*}$hclk_edge -min 0.0 $ahb_outputs

# Ports that reach both domains
set shared_inputs [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_edge -max $budget $shared_inputs
set_input_delay {*}$core_edge -min 0.0 $shared_inputs
set_input_delay {*}$hclk_edge -max $budget -add_delay $shared_inputs
set_input_delay {*}$hclk_edge -min 0.0 -add_delay $shared_inputs

# Crossings
# Keep the functional crossing bounds in shift. No chain runs between hclk
# and core_clk, and with scan_en high every crossing's capturing flip-flop
# loads its chain input instead, so the crossings carry no shift data.
source [file join [file dirname [info script]] heather_aqm_crossings.sdc]
