# Heather-AQM

Heather-AQM is the DOCSIS low-latency downstream queue manager of a remote MAC-PHY node. It keeps a
low-latency and a classic descriptor queue for each of 256 service flows in SRAM, decides drop and
CE mark for every arrival with a coupled dual-queue AQM (PI controller, square law, coupled
low-latency ramp), and answers the channel schedulers' dequeue requests with one arrival and one
dequeue every two cycles. It is one flat block, `heather_aqm`, in sky130hd with eight SRAM macros,
for 79.36 MHz in the base revision and 81.92 MHz in stepping B.

![Placed layout of run k1: edge rows, QS0 and QS1 at the centre band's ends, keep-out at the north-east corner](runs/place.png)

The design is not signed off. The floorplan has two edge rows with their write ports in outer
channels, and QS0 and QS1 at the two ends of the centre band between them (doc/plan.rst), in a core
of 2200 x 1688 um derived at 44% from the area placed at RTL freeze (commit d75ac34). With the met3
tracks moved onto the rails and half the met4 stripes (review item RR-1), the route of run `r3` left
2,507 violations by the sign-off router check, most of them beside QS0's north-east corner, where
`csr`'s parameter registers, their slew buffers and gated clocks fill 65% to 95% of the rows after
the tree (review item RR-4). The worst setup paths of `r3` came from one slot-phase register that
drove the whole die and from a hot-flow adder that synthesis had built as a ripple of majority
cells: each unit now has its own copy of the phase, and the adder has a parallel-prefix carry
network (review items RR-2 and RR-3, runs/phase_and_adder.rst).

Routed and sign-off figures come from run `k1`: the flow of commit dfbe212, built by `make
flow-grt` and `make flow-final` from an empty build folder (the stages up to global routing at 4
threads, the route at its pinned 14), then `make signoff SIGNOFF_ARGS=--record` at commit 6371eee,
whose flow inputs are the same files, so that make rebuilt nothing and went on to the checks. That
run renewed runs/signoff.csv; its one failure, the record class, asked only for the stale record
row in signoff/pending to go, which it now has. `signoff run` passed 22 classes (equivalence, RTL, gate-level simulation,
crossings, grid, IR drop, power, goals and others) and left routing, antennas, DRC, LVS,
electrical, setup slack and clocks open. Against `r3` (the same scripts with the earlier RTL),
setup improved slightly and the route got worse: the RTL changes moved the placement, and the
router's leftover violations now lie beside QS1's south-west corner as well as beside QS0's
north-east corner. The scan-shift and reset simulations passed on its netlist.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 2.0 cycles per enqueue and per dequeue | 2.0 and 2.0 (8,000 cycles, 4,000 each) | `test=workload`, sign-off `k1` |
| Dequeue latency | at most 7 cycles | 6 | `test=workload` |
| Outline | die at most 3,795,000 um2, 1.25:1 to 1.35:1 | 2220 x 1708 um, 3,791,760 um2, 1.30:1 | floorplan check, sign-off goal |
| Utilization | 44% | 42.3% placed (649,870 um2, `k1`); outline derived at 44% from 678,316 um2 | floorplan check, `k1` |
| Setup, 12.2 ns, ss, placed | no violation | -0.127 ns (482 endpoints) | `k1` |
| Setup, 12.2 ns, ss, after the clock tree | no violation (stepping B) | -0.657 ns; -0.806 ns over 219 endpoints after repair on global-route parasitics | `k1` |
| Clock spread, core_clk, ss | balanced gated and free branches | 1.26 ns over all registers after the tree (0.99 ns in `r3`, 2.90 ns with the stock tree in `d1`) | clock report, `k1` |
| Port-register skew | 0.5 ns core_clk, 0.6 ns hclk | 0.618 ns (17 of 687 registers over) and 0.083 ns at ss; met at tt and ff | sign-off, `k1` |
| Global-route overflow | none | 3,017 after the tree (`k1`); 2,810 in `r3`; 42,238 with the island (`d6`) | `k1` |
| Detailed route | no violation | 4,048 router violations after eleven iterations (bounded), 3,946 by the sign-off router check (2,507 on `r3`) | `k1` |
| Setup, 12.6 ns, ss, routed and extracted | no violation | -1.117 ns (233 endpoints; -1.181 ns on `r3`); met at tt (+1.96 ns) and ff (+3.11 ns) | sign-off, `k1` |
| Hold, routed | no violation | met at every corner in both modes (worst +0.062 ns at ff) | sign-off, `k1` |
| Routing, DRC, LVS, antennas | clean | 3,946 router-check violations, 1,408 DRC, 59 shorts and 3,132 wires at the macros' inner met1, 880 antenna nets | sign-off, `k1` |
| Clock-pin slew | 150 ps at tt | 239 ps on 183 of 10,968 pins (158.94 ps on 84 in `r3`) | sign-off, `k1` |
| Static IR drop | 3% per rail | 0.47% (8.5 mV) at 156.5 mW (estimate, typical-only SRAM power) | sign-off, `k1` |
| SRAM pin drivers within 10 um | every address and mask pin | 7.1 um at the farthest | floorplan check, `k1` |
| Keep-out, pin sides, macro rows, layers | as the plan | pass on the final database | floorplan check, `k1` |
| Scan | eight chains | 8 chains, 10,968 flip-flops shift | `make scan-sim`, `k1` routed |
| Reset | no unknown control output | 6 of 6 known | `make xsim`, `k1` routed |
| Logic | equal to RTL and synthesis | equiv, rtl, gatesim, structure, crossings pass | sign-off, `k1` |
| Coverage | 90% lines and branches | 99.6% and 99.5% | sign-off, `k1` |
| Mutants | 85% and 70% | 29 of 30 and 17 of 20 (one equivalent and one set aside in the first draw) | sign-off, `k1` |
| Hand-off views | GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, both revisions | base built (`make views-base`, 3 min); stepping B not built | `k1` |
| Stepping B, 12.207 ns | SIGNOFF PASS by timing ECO | open: round 1 on `k1` repaired the estimate from -1.510 to -1.066 ns (1.18% of instances); its route had not ended, no sign-off | runs/stepping_b.rst |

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

Listed in `signoff/pending` with run `k1`'s figures: routing (3,946 violations by the sign-off
router check, beside QS0's north-east corner and QS1's south-west corner; review items BE-1, RR-1
and RR-4), DRC, LVS and antennas, which follow from it; electrical (2,308 pins over the slew limit
at ss); setup slack (-1.117 ns at ss, 12.6 ns); clocks (clock-pin slew 239 ps at tt, port-register
skew 0.618 ns at ss); placed utilization (42.3% against 44%); and stepping B, whose first round on
`k1` repaired setup but had not finished routing when this was written (runs/stepping_b.rst).
Antenna repair after the route is off while the route is bounded. The clock tree is built of
clkbuf_16 only. The base revision's hand-off views (GDS, LEF abstract, netlist, Liberty and SPEF
at ss, tt and ff, each corner in its own session, and the SDC of each mode) were built for `k1` by
`make views-base`; stepping B has none, since no round has finished.

Four mutants of the sign-off draw survive the bench: the reset synchronizer's first stage stuck at
1 (it shortens the release by one cycle, and the interface gives no exact count from release to
the first ready), and three changes that no port can observe (QS port-1 reads whose data is
discarded, the CSR write settle count one cycle shorter, which the AHB crossing hides, and the
dequeue c1 clock gate held open). Run `k3` showed that ABC's delay-first mapper clears the fold
and counter paths but adds 15,000 cells and overflows global routing (18,309 tracks), so the
remaining slow additions are to be given parallel-prefix carries in the RTL, as the hot-flow adder
was (runs/phase_and_adder.rst). The documents are in doc/ (plan.rst, interface.rst,
integration.rst, design_review.rst, model_checking.rst).
