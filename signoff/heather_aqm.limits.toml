# Heather-AQM base revision: the specification's limits
kind = "block"
kit = "sky130hd"

# synthesized cell ceiling: twice the estimate of about 36,000 cells
# (size_ratio 1.0 below makes this figure the bar itself)
cells = 72000

# setup at the slow corner, hold at the slow and the fast one
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3
size_ratio = 1.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# macro power estimates for the IR-drop analysis
[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 10.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

# crossings between hclk and core_clk
[timing]
max_delay_ns = 12.0

# clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 12.6
uncertainty_ns = [0.05, 0.378]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# port budgets in func, as shares of the port's clock period
[[timing.port]]
name = ["enq_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["drop_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["deq_req_*"]
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = ["deq_rsp_*"]
modes = ["func"]
output_pct = [0, 50]

[[timing.port]]
name = ["ts_*"]
modes = ["func"]
input_pct = [0, 35]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 45]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# every port in shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# drivers and loads in every mode
[[timing.port]]
name = ["core_clk", "hclk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# throughput and latency from the testbench's sustained workload
[[goal]]
figure = "cycles_per_enqueue"
value = "bench_sustained_cycles / bench_sustained_enqueues"
max = 2.0

[[goal]]
figure = "cycles_per_dequeue"
value = "bench_sustained_cycles / bench_sustained_dequeues"
max = 2.0

[[goal]]
figure = "bench_dequeue_latency_cycles"
max = 7

# outline at 44% utilization of the 678,316 um2 placed at RTL freeze
# (for example a die of 2220 x 1708 um)
[[goal]]
figure = "die_area_um2"
max = 3795000
