# Heather-AQM

Heather-AQM is the DOCSIS low-latency downstream queue manager of a remote MAC-PHY node. It keeps a
low-latency and a classic descriptor queue for each of 256 service flows in SRAM, decides drop and
CE mark for every arrival with a coupled dual-queue AQM (PI controller, square law, coupled
low-latency ramp), and answers the channel schedulers' dequeue requests with one arrival and one
dequeue every two cycles. It is one flat block, `heather_aqm`, in sky130hd with eight SRAM macros,
for 79.36 MHz in the base revision and 81.92 MHz in stepping B.

![Placed layout of run d6: edge rows, QS island (since moved to the band's ends), keep-out at the north-east corner](runs/place.png)

The design is not signed off. The floorplan has two edge rows with their write ports in outer
channels, and QS0 and QS1 at the two ends of the centre band between them (doc/plan.rst), in a core
of 2200 x 1688 um derived at 44% from the area placed at RTL freeze (commit d75ac34). With QS0 and
QS1 as an island in the middle of the band (runs `d1` to `d6`), global routing overflowed by about
40,000 tracks beside it (review item L-3 in doc/design_review.rst). At the band's ends the first
global route of the placed database overflows by 3,947 tracks, at the mouths of the north strips
beside QS0 and QS1 (run `e4`, runs/floorplan_ends.rst).

The routed and sign-off figures below are still those of run `d6` (island floorplan, settings of
commit c86a25d, RTL d75ac34), placed at 7 threads and detail-routed at 14 while the committed flow
pins 8; the sign-off rows are from `signoff run -D variant=d6` on its unfinished route
(runs/routed.rst). The placed figures of the committed floorplan come from run `e4`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 2.0 cycles per enqueue and per dequeue | 2.0 and 2.0 (8,000 cycles, 4,000 each) | `test=workload`, sign-off `d6` |
| Dequeue latency | at most 7 cycles | 6 | `test=workload` |
| Outline | die at most 3,795,000 um2, 1.25:1 to 1.35:1 | 2220 x 1708 um, 3,791,760 um2, 1.30:1 | floorplan check, sign-off goal |
| Utilization | 44% | 42.3% placed (649,544 um2); outline derived at 44% from 678,316 um2 | floorplan check, `e4` |
| Setup, 12.2 ns, ss, placed | no violation | +0.001 ns | `d6` |
| Setup, 12.2 ns, ss, after the clock tree | no violation (stepping B) | -0.12 ns (placement parasitics) | `d6` |
| Clock spread, core_clk, ss | balanced gated and free branches | 0.93 ns (2.90 ns with the stock tree, `d1`) | clock report, `d6` |
| Port-register skew | 0.5 ns core_clk, 0.6 ns hclk | 0.37 ns and 0.20 ns from the mean before routing; 1.76 ns at one register after the unfinished route | clock report and sign-off, `d6` |
| Global-route overflow | none | 3,947 tracks on the placed database (`e4`); 42,238 after the tree with the island (`d6`) | `e4`, `d6` |
| Setup, 12.6 ns, ss, routed and extracted | no violation | -8.40 ns on detoured nets (+0.07 ns at tt) | sign-off, `d6` |
| Hold, routed | no violation | -0.94 ns at ss, -0.40 ns at ff, both modes; no shift removal check | sign-off, `d6` |
| Routing, DRC, LVS, antennas | clean | 34,756 router-check violations, 43,676 DRC, 1,267 shorts, 874 antenna nets | sign-off, `d6` |
| Clock-pin slew | 150 ps at tt | 160 ps on 112 pins (144 ps with the new tree on `d1`, placed) | sign-off, `d6` |
| Static IR drop | 3% per rail | 0.46% (8.4 mV) at 163.2 mW (estimate, typical-only SRAM power) | sign-off `--only ir,power`, `d6` |
| SRAM pin drivers within 10 um | every address and mask pin | 7.1 um at the farthest with the 2 um macro halo (10.0 um in `d6`) | floorplan check, `e4` |
| Keep-out, pin sides, macro rows, layers | as the plan | pass on the routed database | floorplan check, `d6` |
| Scan | eight chains | 8 chains, 10,962 flip-flops shift | `make scan-sim`, `d6` routed |
| Reset | no unknown control output | 6 of 6 known | `make xsim`, `d6` routed |
| Logic | equal to RTL and synthesis | equiv, rtl, gatesim, structure, crossings pass | sign-off, `d6` |
| Coverage | 90% lines and branches | 99.6% and 99.3% | sign-off |
| Mutants | 85% and 70% | 28 of 30 and 17 of 20 | sign-off |
| Stepping B, 12.207 ns | SIGNOFF PASS by timing ECO | not run: no clean base | |

SRAM-based figures rest on the macros' typical-only Liberty and are estimates.

## Tools

The project needs the `signoff` command installed on the machine: it is the project's sign-off, and
only SIGNOFF PASS is signed off. It also needs OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator and
the sky130A PDK with its SRAM macros, and rumur (Debian) for `make model`.

## Commands

| Command | What it does |
| --- | --- |
| `make test` | `signoff run signoff/heather_aqm.toml --only lock,design,bench,coverage,mutants`, the test command that CI runs |
| `bash .ci/run` | CI: the test command, the flow through placement, the floorplan check, the bad-input cases of the floorplan check and the routing budget, and `signoff --early` |
| `make flow-place` | synthesis, floorplan and placement under build/flow |
| `make route-budget` | the routing budget of every gap, side channel, strip, outer channel and the centre block on the placed database |
| `make model` | the Murphi models (outside CI) |
| `make flow-final` | the flow through clock trees, routing and GDS |
| `make scan-sim`, `make xsim`, `make checks-test` | the scan shift and four-state reset simulations, and their bad-input cases |
| `make eco-b` | the stepping-B timing ECO on the routed base database, into flow variant b |
| `make views` | the hand-off views of both revisions under build/views |
| `make signoff` | the flow to GDS, the floorplan check, both simulations, the whole sign-off, the stepping-B ECO and its sign-off, and the views |

## Open

Listed in `signoff/pending`: routing, DRC, LVS, antennas, electrical, slack and clocks, measured
on the unfinished route of the island floorplan (`d6`); placed utilization (42.3% against 44%); the
sign-off record, still that of run `c0`; and stepping B, whose ECO stage and sign-off
configuration have run only on a copy of the overflowed run `c0`. The floorplan with QS0 and QS1
at the band's ends has been placed and globally routed (`e1` to `e5`), not yet detail-routed or
signed off, and its global route still overflows at the north strips' mouths. The hand-off views
were built for `c0` at the slow corner only. The documents are in doc/ (plan.rst, interface.rst,
integration.rst, design_review.rst, model_checking.rst).
