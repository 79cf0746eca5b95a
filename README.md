# Heather-AQM

Heather-AQM is the DOCSIS low-latency downstream queue manager of a remote MAC-PHY node. It keeps a
low-latency and a classic descriptor queue for each of 256 service flows in SRAM, decides drop and
CE mark for every arrival with a coupled dual-queue AQM (PI controller, square law, coupled
low-latency ramp), and answers the channel schedulers' dequeue requests with one arrival and one
dequeue every two cycles. It is one flat block, `heather_aqm`, in sky130hd with eight SRAM macros,
for 79.36 MHz in the base revision and 81.92 MHz in stepping B.

![Placed layout of run x1: edge rows, QS0 and QS1 at the centre band's ends, keep-out at the north-east corner](runs/place.png)

The design is not signed off. The floorplan has two edge rows with their write ports in outer
channels, and QS0 and QS1 at the two ends of the centre band between them (doc/plan.rst), in a core
of 2200 x 1688 um derived at 44% from the area placed at RTL freeze (commit d75ac34). With QS0 and
QS1 as an island in the middle of the band (runs `d1` to `d6`), global routing overflowed by about
40,000 tracks beside it (review item L-3 in doc/design_review.rst). At the band's ends, with the
mouths of the strips kept free of logic, the global route after the clock trees overflowed by 4,882
tracks (run `x1`), and the bounded route of run `r2` left 8,277 violations. The grid's via stacks
had blocked half of the met3 tracks where global routing saw them free (review item RR-1): with the
met3 tracks moved onto the rails and half the met4 stripes, the overflow is 2,810 tracks and the
route of run `r3` ends with 2,507 violations by the sign-off router check, most of them beside
QS0's north-east corner (runs/grid_tracks.rst). `signoff run` on `r3` passed 22 classes
(equivalence, gate-level simulation, crossings, grid, IR drop, power, goals and others) and left
routing, antennas, DRC, LVS, electrical, setup slack, clock-pin slew and the record open.

Routed and sign-off figures come from run `r3`: the committed flow at commit 68e8c19, variant `r3`,
stages to global routing at 8 threads and the route stage at 14, signed off with `signoff run
signoff/heather_aqm.toml -D variant=r3`. It was built stage by stage (synthesis taken from run `r2`),
not by `make signoff` from a clean checkout. Its placement and clock trees equal those of `x1`
(instance by instance), whose placed and tree figures are given; the flow at commit e424668,
rebuilt as `base`, placed as `x1` did and passed `signoff run --early`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 2.0 cycles per enqueue and per dequeue | 2.0 and 2.0 (8,000 cycles, 4,000 each) | `test=workload`, sign-off `r3` |
| Dequeue latency | at most 7 cycles | 6 | `test=workload` |
| Outline | die at most 3,795,000 um2, 1.25:1 to 1.35:1 | 2220 x 1708 um, 3,791,760 um2, 1.30:1 | floorplan check, sign-off goal |
| Utilization | 44% | 42.3% placed (649,608 um2, `x1`); outline derived at 44% from 678,316 um2 | floorplan check, `x1` |
| Setup, 12.2 ns, ss, placed | no violation | -0.182 ns (2 endpoints) | `x1` |
| Setup, 12.2 ns, ss, after the clock tree | no violation (stepping B) | -0.212 ns; -0.222 ns after repair on global-route parasitics | `x1` |
| Clock spread, core_clk, ss | balanced gated and free branches | 0.99 ns (2.90 ns with the stock tree, `d1`) | clock report, `x1` |
| Port-register skew | 0.5 ns core_clk, 0.6 ns hclk | 0.476 ns and 0.122 ns routed; 0.39 ns and 0.11 ns from the mean before routing (clock report) | sign-off `r3`, `x1` |
| Global-route overflow | none | 2,810 after the tree (`r3`); 4,882 before the grid and track change (`x1`, `r2`); 42,238 with the island (`d6`) | `r3` |
| Detailed route | no violation | 2,634 router violations after eleven iterations (bounded), 2,507 by the sign-off router check (8,277 on `r2`) | `r3` |
| Setup, 12.6 ns, ss, routed and extracted | no violation | -1.181 ns (263 endpoints); met at tt (+2.01 ns) and ff (+3.20 ns) | sign-off, `r3` |
| Hold, routed | no violation | met at every corner in both modes (worst +0.057 ns at ff) | sign-off, `r3` |
| Routing, DRC, LVS, antennas | clean | 2,507 router-check violations, 668 DRC, 104 shorts and 1,357 wires at the macros' inner met1, 859 antenna nets | sign-off, `r3` |
| Clock-pin slew | 150 ps at tt | 158.94 ps on 84 of 10,962 pins | sign-off, `r3` |
| Static IR drop | 3% per rail | 0.48% (8.6 mV) at 157.1 mW (estimate, typical-only SRAM power) | sign-off, `r3` |
| SRAM pin drivers within 10 um | every address and mask pin | 7.1 um at the farthest | floorplan check, `x1` |
| Keep-out, pin sides, macro rows, layers | as the plan | pass on the placed database | floorplan check, `x1` |
| Scan | eight chains | 8 chains, 10,962 flip-flops shift | `make scan-sim`, `r3` routed |
| Reset | no unknown control output | 6 of 6 known | `make xsim`, `r3` routed |
| Logic | equal to RTL and synthesis | equiv, rtl, gatesim, structure, crossings pass | sign-off, `r3` |
| Coverage | 90% lines and branches | 99.6% and 99.3% | sign-off |
| Mutants | 85% and 70% | 28 of 30 and 17 of 20 | sign-off |
| Stepping B, 12.207 ns | SIGNOFF PASS by timing ECO | open: round 1 on `r3` repaired setup from -1.574 to -1.218 ns (estimate, 0.77% of instances); its route did not end within the session, no sign-off | runs/stepping_b.rst |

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

Listed in `signoff/pending`: routing, DRC, LVS, antennas, electrical, setup slack and clock-pin
slew, measured on run `r3`, whose bounded route ends with 2,507 violations, most beside QS0's
north-east corner (review items BE-1 and RR-1); placed utilization (42.3% against 44%); the sign-off
record, still that of run `c0`, since no clean `make signoff` has run; and stepping B, whose first round on `r3` did not finish
(runs/stepping_b.rst). Antenna repair
after the route is off while the route is bounded. The clock tree is built of clkbuf_16 only, with
4.0 to 5.0 ns of insertion delay at ss (doc/design_review.rst). The hand-off views were built for
`c0` at the slow corner only. The documents are in doc/ (plan.rst, interface.rst, integration.rst,
design_review.rst, model_checking.rst).
