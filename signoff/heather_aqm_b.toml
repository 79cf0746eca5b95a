include = "signoff/heather_aqm.limits.toml"

# design.json with core_clk at 12.207 ns (make eco-b)
design = "build/flow/results/sky130hd/heather_aqm/$variant/design.json"

# SRAM models and the run-time LEF with input antenna areas (make flow-views)
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/macros/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/macros/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# Modes: scan controls held by case analysis in func, shifting in shift
[[mode]]
name = "func"
sdc = ["constraints/heather_aqm_b_func.sdc", "constraints/heather_aqm_crossings.sdc"]
vars = { SCAN_CASE = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/heather_aqm_shift.sdc"]

# hresetn is an AHB-side input, released synchronously to hclk
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_pct = [0, 40]

# ECO results
# The ECO writes flow variant b from the routed base database. Pick
# another base with -D base=NAME.
[vars]
variant = "b"
layout = "6_final"
base = "base"

[files]
synth = "build/flow/results/sky130hd/heather_aqm/$variant/1_2_yosys.v"
odb = "build/flow/results/sky130hd/heather_aqm/$variant/$layout.odb"
gds = "build/flow/results/sky130hd/heather_aqm/$variant/$layout.gds"

# Stepping B
# core_clk at 81.92 MHz
[[goal]]
figure = "period_ns"
max = 12.207

# Instances that the ECO added, removed or resized, as a share of the
# placed cells, at most 3% over all rounds against the base
# A moved cell is left out here, because cells_moved counts the resized
# cells that legalization moved a second time, and the ECO locks every
# other cell. Each round's own list (round_N/changes.txt) counts every
# instance once, moved ones too, and stops the round above 3%.
[[goal]]
figure = "eco_touched_pct"
value = "100 * (cells_added + cells_removed + cells_resized) / placed_cells"
max = 3.0

# Function, macros, pins, power grid and clock tree of the base
# met5 and via4 carry only the power grid. Its met1 rails and met4 straps
# share their layers with signal wires, so they are left to the grid check.
[frozen]
start = "build/flow/results/sky130hd/heather_aqm/$base/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "outline"]
layers = ["met5", "via4"]

# Crossings from hclk to core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.xfer_req", "u_ahb_slave.xfer_noop"]
reason = "Request and no-op levels of the four-phase handshake, held until their acknowledge returns. u_csr.u_request_sync and u_csr.u_noop_sync have no reset, so a request held across a core reset is never taken as new."

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.xfer_addr", "u_ahb_slave.xfer_write", "u_ahb_slave.xfer_wdata"]
reason = "Held command, loaded at the hclk edge that raises xfer_req and kept until the acknowledge returns. u_csr.u_command_gate opens only after the request has passed u_csr.u_request_sync."

# Crossings from core_clk to hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.xfer_ack", "u_csr.xfer_noop_ack"]
reason = "Acknowledge levels, held until the request or the no-op request falls, into u_ahb_slave.u_ack_sync and u_ahb_slave.u_noop_ack_sync."

[[crossing]]
scheme = "qualified"
from = ["u_csr.xfer_rdata"]
reason = "Read data, loaded at the core_clk edge that raises xfer_ack and kept until the next command. u_ahb_slave.u_rdata_gate opens only on complete, which follows u_ahb_slave.u_ack_sync."

[[crossing]]
scheme = "qualified"
from = ["u_csr.xfer_error"]
reason = "Error flag, set at the core_clk edge that raises xfer_ack and kept until the next command. ahb_readyout and ahb_resp take it only on complete, which follows u_ahb_slave.u_ack_sync."

# Core reset
# Both entries are for func alone, because scan_mode takes the reset
# straight from its port and the shift SDC times it as an input.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.reset_stage1_q", "u_core_reset.reset_stage2_q"]
modes = ["func"]
reason = "Asserted asynchronously and released to the core by u_core_reset two core_clk edges later."

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_ahb_slave.u_core_reset_sync.sync_stage1_q"]
modes = ["func"]
reason = "The AHB side samples the core reset as a level in u_ahb_slave.u_core_reset_sync and refuses transfers while the core is in reset."

# Netlist structure
[[allow]]
what = "unread_input"
names = ["ahb_trans[0]"]
reason = "NONSEQ and SEQ transfers are served alike, and IDLE and BUSY both get a zero-wait OKAY, so only ahb_trans[1] is decoded."

[[allow]]
what = "constant_output"
names = ["deq_rsp_desc[9]", "deq_rsp_desc[10]", "deq_rsp_desc[11]", "deq_rsp_desc[12]",
         "deq_rsp_desc[13]", "deq_rsp_desc[14]", "deq_rsp_desc[15]"]
reason = "Reserved descriptor bits, which the interface specifies as zero at dequeue."

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "The RTL declares the scan ports with scan_out tied low. The flow swaps in scan flip-flops after the floorplan and stitches the chains after global placement. Function is compared with scan_en and scan_mode low."

# SRAM address and mask pins
[[timing.macro_pin]]
name = ["*.u_macro/addr0", "*.u_macro/addr1", "*.u_macro/wmask0"]
reason = "The macros' Liberty limits these pins to a 0.04 ns transition, which no kit buffer meets at the slow corner. The flow repairs them against 75 ps in its run-time Liberty copy, and the SDC can hold them only to its design-wide 0.75 ns."

# Power and IR drop
# The workload's measured window gives the activity. The grid is fed at the
# met5 straps' ends on the block edge. The points below are written by
# scripts/flow_power_sources.tcl from the floorplan database.
[power]
workload = "test=workload"
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"
sources.VDD = [
  ["met5", 0.80, 38.08], ["met5", 0.80, 65.28], ["met5", 0.80, 92.48], ["met5", 0.80, 119.68],
  ["met5", 0.80, 146.88], ["met5", 0.80, 174.08], ["met5", 0.80, 201.28], ["met5", 0.80, 228.48],
  ["met5", 0.80, 255.68], ["met5", 0.80, 282.88], ["met5", 0.80, 310.08], ["met5", 0.80, 337.28],
  ["met5", 0.80, 364.48], ["met5", 0.80, 391.68], ["met5", 0.80, 418.88], ["met5", 0.80, 446.08],
  ["met5", 0.80, 473.28], ["met5", 0.80, 500.48], ["met5", 0.80, 527.68], ["met5", 0.80, 554.88],
  ["met5", 0.80, 582.08], ["met5", 0.80, 609.28], ["met5", 0.80, 636.48], ["met5", 0.80, 663.68],
  ["met5", 0.80, 690.88], ["met5", 0.80, 718.08], ["met5", 0.80, 745.28], ["met5", 0.80, 772.48],
  ["met5", 0.80, 799.68], ["met5", 0.80, 826.88], ["met5", 0.80, 854.08], ["met5", 0.80, 881.28],
  ["met5", 0.80, 908.48], ["met5", 0.80, 935.68], ["met5", 0.80, 962.88], ["met5", 0.80, 990.08],
  ["met5", 0.80, 1017.28], ["met5", 0.80, 1044.48], ["met5", 0.80, 1071.68], ["met5", 0.80, 1098.88],
  ["met5", 0.80, 1126.08], ["met5", 0.80, 1153.28], ["met5", 0.80, 1180.48], ["met5", 0.80, 1207.68],
  ["met5", 0.80, 1234.88], ["met5", 0.80, 1262.08], ["met5", 0.80, 1289.28], ["met5", 0.80, 1316.48],
  ["met5", 0.80, 1343.68], ["met5", 0.80, 1370.88], ["met5", 0.80, 1398.08], ["met5", 0.80, 1425.28],
  ["met5", 0.80, 1452.48], ["met5", 0.80, 1479.68], ["met5", 0.80, 1506.88], ["met5", 0.80, 1534.08],
  ["met5", 0.80, 1561.28], ["met5", 0.80, 1588.48], ["met5", 0.80, 1615.68], ["met5", 0.80, 1642.88],
  ["met5", 0.80, 1670.08], ["met5", 0.80, 1697.28], ["met5", 2219.20, 38.08], ["met5", 2219.20, 65.28],
  ["met5", 2219.20, 92.48], ["met5", 2219.20, 119.68], ["met5", 2219.20, 146.88], ["met5", 2219.20, 174.08],
  ["met5", 2219.20, 201.28], ["met5", 2219.20, 228.48], ["met5", 2219.20, 255.68], ["met5", 2219.20, 282.88],
  ["met5", 2219.20, 310.08], ["met5", 2219.20, 337.28], ["met5", 2219.20, 364.48], ["met5", 2219.20, 391.68],
  ["met5", 2219.20, 418.88], ["met5", 2219.20, 446.08], ["met5", 2219.20, 473.28], ["met5", 2219.20, 500.48],
  ["met5", 2219.20, 527.68], ["met5", 2219.20, 554.88], ["met5", 2219.20, 582.08], ["met5", 2219.20, 609.28],
  ["met5", 2219.20, 636.48], ["met5", 2219.20, 663.68], ["met5", 2219.20, 690.88], ["met5", 2219.20, 718.08],
  ["met5", 2219.20, 745.28], ["met5", 2219.20, 772.48], ["met5", 2219.20, 799.68], ["met5", 2219.20, 826.88],
  ["met5", 2219.20, 854.08], ["met5", 2219.20, 881.28], ["met5", 2219.20, 908.48], ["met5", 2219.20, 935.68],
  ["met5", 2219.20, 962.88], ["met5", 2219.20, 990.08], ["met5", 2219.20, 1017.28], ["met5", 2219.20, 1044.48],
  ["met5", 2219.20, 1071.68], ["met5", 2219.20, 1098.88], ["met5", 2219.20, 1126.08], ["met5", 2219.20, 1153.28],
  ["met5", 2219.20, 1180.48], ["met5", 2219.20, 1207.68], ["met5", 2219.20, 1234.88], ["met5", 2219.20, 1262.08],
  ["met5", 2219.20, 1289.28], ["met5", 2219.20, 1316.48], ["met5", 2219.20, 1343.68], ["met5", 2219.20, 1370.88],
  ["met5", 2219.20, 1398.08],
]
sources.VSS = [
  ["met5", 0.80, 24.48], ["met5", 0.80, 51.68], ["met5", 0.80, 78.88], ["met5", 0.80, 106.08],
  ["met5", 0.80, 133.28], ["met5", 0.80, 160.48], ["met5", 0.80, 187.68], ["met5", 0.80, 214.88],
  ["met5", 0.80, 242.08], ["met5", 0.80, 269.28], ["met5", 0.80, 296.48], ["met5", 0.80, 323.68],
  ["met5", 0.80, 350.88], ["met5", 0.80, 378.08], ["met5", 0.80, 405.28], ["met5", 0.80, 432.48],
  ["met5", 0.80, 459.68], ["met5", 0.80, 486.88], ["met5", 0.80, 514.08], ["met5", 0.80, 541.28],
  ["met5", 0.80, 568.48], ["met5", 0.80, 595.68], ["met5", 0.80, 622.88], ["met5", 0.80, 650.08],
  ["met5", 0.80, 677.28], ["met5", 0.80, 704.48], ["met5", 0.80, 731.68], ["met5", 0.80, 758.88],
  ["met5", 0.80, 786.08], ["met5", 0.80, 813.28], ["met5", 0.80, 840.48], ["met5", 0.80, 867.68],
  ["met5", 0.80, 894.88], ["met5", 0.80, 922.08], ["met5", 0.80, 949.28], ["met5", 0.80, 976.48],
  ["met5", 0.80, 1003.68], ["met5", 0.80, 1030.88], ["met5", 0.80, 1058.08], ["met5", 0.80, 1085.28],
  ["met5", 0.80, 1112.48], ["met5", 0.80, 1139.68], ["met5", 0.80, 1166.88], ["met5", 0.80, 1194.08],
  ["met5", 0.80, 1221.28], ["met5", 0.80, 1248.48], ["met5", 0.80, 1275.68], ["met5", 0.80, 1302.88],
  ["met5", 0.80, 1330.08], ["met5", 0.80, 1357.28], ["met5", 0.80, 1384.48], ["met5", 0.80, 1411.68],
  ["met5", 0.80, 1438.88], ["met5", 0.80, 1466.08], ["met5", 0.80, 1493.28], ["met5", 0.80, 1520.48],
  ["met5", 0.80, 1547.68], ["met5", 0.80, 1574.88], ["met5", 0.80, 1602.08], ["met5", 0.80, 1629.28],
  ["met5", 0.80, 1656.48], ["met5", 0.80, 1683.68], ["met5", 2219.20, 24.48], ["met5", 2219.20, 51.68],
  ["met5", 2219.20, 78.88], ["met5", 2219.20, 106.08], ["met5", 2219.20, 133.28], ["met5", 2219.20, 160.48],
  ["met5", 2219.20, 187.68], ["met5", 2219.20, 214.88], ["met5", 2219.20, 242.08], ["met5", 2219.20, 269.28],
  ["met5", 2219.20, 296.48], ["met5", 2219.20, 323.68], ["met5", 2219.20, 350.88], ["met5", 2219.20, 378.08],
  ["met5", 2219.20, 405.28], ["met5", 2219.20, 432.48], ["met5", 2219.20, 459.68], ["met5", 2219.20, 486.88],
  ["met5", 2219.20, 514.08], ["met5", 2219.20, 541.28], ["met5", 2219.20, 568.48], ["met5", 2219.20, 595.68],
  ["met5", 2219.20, 622.88], ["met5", 2219.20, 650.08], ["met5", 2219.20, 677.28], ["met5", 2219.20, 704.48],
  ["met5", 2219.20, 731.68], ["met5", 2219.20, 758.88], ["met5", 2219.20, 786.08], ["met5", 2219.20, 813.28],
  ["met5", 2219.20, 840.48], ["met5", 2219.20, 867.68], ["met5", 2219.20, 894.88], ["met5", 2219.20, 922.08],
  ["met5", 2219.20, 949.28], ["met5", 2219.20, 976.48], ["met5", 2219.20, 1003.68], ["met5", 2219.20, 1030.88],
  ["met5", 2219.20, 1058.08], ["met5", 2219.20, 1085.28], ["met5", 2219.20, 1112.48], ["met5", 2219.20, 1139.68],
  ["met5", 2219.20, 1166.88], ["met5", 2219.20, 1194.08], ["met5", 2219.20, 1221.28], ["met5", 2219.20, 1248.48],
  ["met5", 2219.20, 1275.68], ["met5", 2219.20, 1302.88], ["met5", 2219.20, 1330.08], ["met5", 2219.20, 1357.28],
  ["met5", 2219.20, 1384.48],
]
