# Heather-AQM

Heather-AQM is the DOCSIS low-latency downstream queue manager of a remote MAC-PHY node. It keeps a
low-latency and a classic descriptor queue for each of 256 service flows in SRAM, decides drop and
CE mark for every arrival with a coupled dual-queue AQM (PI controller, square law, coupled
low-latency ramp), and answers the channel schedulers' dequeue requests with one arrival and one
dequeue every two cycles. It is one flat block, `heather_aqm`, in sky130hd with eight SRAM macros,
for 79.36 MHz in the base revision and 81.92 MHz in stepping B.

![First placement](runs/place.png)

The design is not signed off. RTL freeze is declared at commit d75ac34: later RTL changes need a
reason from a report, a review or a failing test. The outline derived at 44% (2200 x 1700 um)
stands at freeze. The designed floorplan does not route cleanly: the SRAMs block met1 to met4, and
every global route of it (three attempts at 44%, one at 33%) left overflow where the wires between
the macro rows cross (runs/outline_44.rst). The routed database is taken from run ``c0`` with that
overflow, however dirty, and the sign-off run on it lists what fails in `signoff/pending`.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Throughput | 2.0 cycles per enqueue and per dequeue | 2.0 and 2.0 (8,000 cycles, 4,000 each) | `test=workload`, d75ac34 |
| Dequeue latency | at most 7 cycles | 6 | `test=workload`, d75ac34 |
| Setup at 12.2 ns, ss, placed | no violation (stepping B) | WNS -0.21 ns, TNS -8.9 ns (ideal clocks) | `c0`, d75ac34 |
| Setup at 12.2 ns, ss, after the clock tree | no violation | WNS -1.07 ns (clock skew 2.36 ns late) | `c0`, d75ac34 |
| Hold after the clock tree | no violation | +0.075 ns | `c0`, d75ac34 |
| Global-route overflow | none | 89,562 tracks after ten iterations | `c0`, d75ac34 |
| Utilization | 44% at RTL freeze | 43.4% (678,316 um2, core 2200 x 1700 um) | `c0`, d75ac34 |
| Outline | about 1.3:1 | 1.29:1 | floorplan check |
| Keep-out, pin sides, macro orientation, layers, chains | as the plan | pass | floorplan check, `c0` |
| SRAM pin drivers within 10 um | as the plan | 10.1 um at one pin (open) | floorplan check, `c0` |
| Scan | eight chains | 8 chains, 10,889 flip-flops shift | `make scan-sim`, `c0` placed |
| Reset | no unknown control output | 6 of 6 known | `make xsim`, `c0` placed |
| Logic checks on the netlist after the tree | pass | size, structure, crossings, equiv, rtl, gatesim pass | signoff, `c0` |
| Coverage | 90% lines and branches | 99.6% and 99.3% | signoff coverage, d75ac34 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | signoff mutants, d75ac34 |
| Routing, IR drop, power, DRC, LVS, timing with parasitics | clean, 3% per rail | not yet measured | |

SRAM-based figures rest on the macros' typical-only Liberty and are estimates.

## Tools

The project needs the `signoff` command installed on the machine: it is the project's sign-off, and
only SIGNOFF PASS is signed off. It also needs OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator and
the sky130A PDK with its SRAM macros, and rumur (Debian) for `make model`.

## Commands

| Command | What it does |
| --- | --- |
| `make test` | `signoff run signoff/heather_aqm.toml --only lock,design,bench,coverage,mutants`, the test command that CI runs |
| `bash .ci/run` | CI: the test command, the flow through placement, the floorplan check, its bad-input cases, and `signoff --early` |
| `make flow-place` | synthesis, floorplan and placement under build/flow |
| `make model` | the Murphi models (outside CI) |
| `make flow-final` | the flow through clock trees, routing and GDS |
| `make scan-sim`, `make xsim`, `make checks-test` | the scan shift and four-state reset simulations, and their bad-input cases |
| `make signoff` | the flow to GDS, the floorplan check, both simulations and the whole sign-off run |

## Open

Listed in `signoff/pending`. The floorplan's global-route overflow is the main open item: the
three macro rows leave about 354 um of gaps in each row for the wires between channels. Clock
skew after the tree is 2.36 ns (late) across the gated and free branches, which costs setup. The
routed database came from an exploratory run at 7 threads, while the committed flow pins 8, so a
rebuild can differ in detail. The stepping-B ECO is not started. The design is one flat level, so
no hierarchy is timed flat. The documents are in doc/ (plan.rst, interface.rst, design_review.rst,
model_checking.rst).
