# Heather-AQM

Heather-AQM is the DOCSIS low-latency downstream queue manager of a remote MAC-PHY node. It keeps a
low-latency and a classic descriptor queue for each of 256 service flows in SRAM, decides drop and
CE mark for every arrival with a coupled dual-queue AQM (PI controller, square law, coupled
low-latency ramp), and answers the channel schedulers' dequeue requests with one arrival and one
dequeue every two cycles. It is one flat block, `heather_aqm`, in sky130hd with eight SRAM macros,
for 79.36 MHz in the base revision and 81.92 MHz in stepping B.

![Placed layout of runs n4 and n6 (same placement): edge rows, QS0 and QS1 at the centre band's ends, keep-out at the north-east corner](runs/place.png)

The design is not signed off. The floorplan has two edge rows with their write ports in outer
channels, and QS0 and QS1 at the two ends of the centre band between them (doc/plan.rst), in a core
of 2200 x 1688 um derived at 44% from the area placed at RTL freeze (commit d75ac34). The route
leaves its violations where a strip between a QS macro and an edge row opens into the centre
block, at QS0's north-east corner and QS1's south-west corner: the cells that want the strip's
pins crowd the square diagonal to the corner, and blocking that square, the mouths or the
parameter registers' neighbourhood moved the cells next to the blocked area without thinning them
(review items BE-1 and RR-4, runs/fold_and_corners.rst). The slow additions that synthesis had
chained through majority and or4 cells now have parallel-prefix carries, each unit has its own
copy of the slot phase, and the flow rebuilds the buffer chains that synthesis left on high-fanout
nets as balanced trees after placement (review items RR-2, RR-3 and RR-6).

After the clock tree the flow now touches up the tree on the placement's parasitics (delay cells
on the clock gates of early port registers, buffers near slow leaves' sinks, later clocks at SRAM
ports whose inputs miss setup), moves the port buffers to their pins, repairs slew with a 20%
margin, and repairs setup with the scan controls held at their functional value and hold with them
free (commit 52664dd, runs/pre_route_fixes.rst). The same touch-up after detailed routing, the
closure ECO stage, stays off by default: its runs `n5` to `n5c` on `n4`'s route made hold, setup
or slew worse (runs/closure_eco.rst).

Routed and sign-off figures come from run `n6`: commit 52664dd, built by `make flow-grt` and `make
flow-route` (the route at its pinned 14 threads) in a build folder that held run `n4`'s synthesis,
floorplan and placement (same inputs, so those stages were kept), then `make signoff
SIGNOFF_ARGS=--record`, which ran the floorplan check, the scan-shift and reset simulations, their
bad-input cases, `signoff run signoff/heather_aqm.toml --record`, the stepping-B round, its
sign-off (also with `--record`; both renewed runs/signoff.csv) and the views. The base's sign-off ended in SIGNOFF OPEN: 22
classes passed (equivalence, RTL, gate-level simulation, crossings, grid, IR drop, power, goals and
others), and every class that failed (routing, antennas, DRC, LVS, electrical, setup slack and
clocks) is listed in signoff/pending. Against run `n4` (commit 44adfa9, the reference before it)
`n6` has far fewer slew pins, less negative setup slack and a smaller port skew, but more
clock-pin slew, router and DRC violations and antenna nets; both columns are in the table.

![Routed layout of run n6](runs/routed.png)

| Target | Specification | Run `n6` (commit 52664dd) | Run `n4` (commit 44adfa9) |
| --- | --- | --- | --- |
| Throughput | 2.0 cycles per enqueue and per dequeue | 2.0 and 2.0 (8,000 cycles, 4,000 each; `test=workload`) | same |
| Dequeue latency | at most 7 cycles | 6 (`test=workload`) | 6 |
| Outline | die at most 3,795,000 um2, 1.25:1 to 1.35:1 | 2220 x 1708 um, 3,791,760 um2, 1.30:1 (floorplan check, goal) | same |
| Utilization | 44% | 41.8% placed (641,730 um2; same placement); 49.73% on the final database; outline derived at 44% from 678,316 um2 | 41.8% placed |
| Setup, 12.2 ns, ss, after repair at global route (flow estimate) | no violation (stepping B) | -0.252 ns over 24 endpoints, scan controls held | -0.375 ns over 31 |
| Port-register skew, core_clk, ss | 0.5 ns (0.6 ns hclk) | 0.588 ns, 10 of 687 over (worst late, DESC0LO's read capture); met at tt and ff | 0.698 ns, 261 over (early enqueue ring) |
| Global-route overflow | none | 2,176 after the tree (first route) | 1,574 |
| Detailed route | no violation | 2,752 router violations after eleven iterations (bounded), 2,637 by the sign-off router check | 2,103 and 2,040 |
| Setup, 12.6 ns, ss, routed and extracted | no violation | -0.167 ns (35 endpoints, 1.7 ns in all); met at tt (+2.38 ns) and ff (+3.46 ns) | -0.311 ns (46) |
| Hold, routed | no violation | met at every corner in both modes (worst +0.076 ns at ff) | +0.087 ns |
| Slew and capacitance | 0.75 ns; the pins' limits | 288 slew pins at ss (2 at tt, 0 at ff), no port; 6 capacitance pins (SRAM read data) | 2,571 slew pins (133 ports, worst 3.26 ns), 14 capacitance |
| Routing, DRC, LVS, antennas | clean | 2,637 router-check violations, 422 DRC, 30 shorts and 415 wires at the macros' inner met1, 863 antenna nets | 2,040, 264, 42 and 427, 805 |
| Clock-pin slew | 150 ps at tt | 200.5 ps on 323 of 10,968 pins (on the touch-up's own leaf buffers) | 155.4 ps on 74 |
| Static IR drop | 3% per rail | 0.471% (8.5 mV) at 155.1 mW (estimate, typical-only SRAM power) | 0.47% at 154.3 mW |
| SRAM pin drivers within 10 um | every address and mask pin | 7.1 um at the farthest (floorplan check) | same |
| Keep-out, pin sides, macro rows, layers | as the plan | pass on the final database (floorplan check) | pass |
| Scan | eight chains | 8 chains, 10,968 flip-flops shift (`make scan-sim` on the routed netlist) | same |
| Reset | no unknown control output | 6 of 6 known (`make xsim` on the routed netlist) | same |
| Logic | equal to RTL and synthesis | equiv, rtl, gatesim, structure, crossings pass | pass |
| Coverage | 90% lines and branches | 99.6% and 99.5% | same |
| Mutants | 85% and 70% | 29 of 30 and 17 of 20 (two others proved equivalent) | same |
| Hand-off views | GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, both revisions | both built for `n6` and its stepping-B round by `make signoff` (`make views`), each corner in its own session | both built (`make views`) |
| Stepping B, 12.207 ns | SIGNOFF PASS by timing ECO | round 1 on `n6`: SIGNOFF FAIL, setup -0.744 ns over 115 endpoints, its route not converged (16,072 by the router, 2,653 by the sign-off router check); three rounds missed, best -0.460 ns (`n4`) | round 1: SIGNOFF FAIL, setup -0.460 ns over 137 endpoints; with the scan controls held: -0.566 ns over 134 |

SRAM-based figures rest on the macros' typical-only Liberty and are estimates.

## Tools

The project needs the `signoff` command installed on the machine: it is the project's sign-off, and
only SIGNOFF PASS is signed off. It also needs OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator and
the sky130A PDK with its SRAM macros, and rumur (Debian) for `make model`.

## Commands

| Command | What it does |
| --- | --- |
| `make test` | `signoff run signoff/heather_aqm.toml --only lock,design,bench,coverage,mutants`, the test command that CI runs |
| `bash .ci/run` | CI: the test command, the flow through placement, the floorplan check, the bad-input cases of the floorplan check, the routing budget and the closure rounds' supply check, and `signoff --early` |
| `make flow-place` | synthesis, floorplan and placement under build/flow |
| `make route-budget` | the routing budget of every gap, side channel, strip, outer channel and the centre block on the placed database |
| `make model` | the Murphi models (outside CI) |
| `make flow-final` | the flow through clock trees, routing and GDS (`CLOSURE_ROUNDS=1` adds the closure ECO round after routing) |
| `make scan-sim`, `make xsim`, `make checks-test` | the scan shift and four-state reset simulations, and their bad-input cases |
| `make finish-round-test` | the closure rounds' supply check (eco/finish_round.tcl) on its bad input, a database with a cell whose supply pins cannot be connected |
| `make eco-b` | the stepping-B timing ECO on the routed base database, into flow variant b |
| `make views` | the hand-off views of both revisions under build/views |
| `make signoff` | the flow to GDS, the floorplan check, both simulations, the whole sign-off, the stepping-B ECO and its sign-off, and the views |

## Open

Listed in `signoff/pending` with run `n6`'s figures: routing (2,637 violations by the sign-off
router check, at QS0's north-east corner and QS1's south-west corner; the best was `n4`'s 2,040;
review items BE-1, RR-1, RR-4 and RR-6), DRC, LVS and antennas, which follow from it; electrical
(288 pins over the slew limit at ss, 6 capacitance pins); setup slack (-0.167 ns at ss, 12.6 ns);
clocks (clock-pin slew 200.5 ps at tt, port-register skew 0.588 ns at ss); utilization (41.8%
placed against 44%); and stepping B (runs/stepping_b.rst). Antenna repair after the route is off
while the route is bounded, and slew is not repaired after detailed routing: the closure rounds
that repaired slew or put antenna diodes on the routed nets left the router at five times `n4`'s
violations (runs/closure_eco.rst). Known weaknesses of `n6`, found by reading its sign-off: the
touch-up's second pass buffered the leaves that its first pass had made, and those clkbuf_8 cells
set the clock-pin slew; the slew margin put more buffers at QS1's south-west corner and the route
ended with more violations than `n4`'s. The clock tree is built of clkbuf_16 for nearly every
buffer. The stepping-B rounds resize, swap pins and clone, without buffering: on the final
databases setup repair with buffering stops with RSZ-0074.

Four mutants of the sign-off draw survive the bench: the reset synchronizer's first stage stuck at
1 (it shortens the release by one cycle, and the interface gives no exact count from release to
the first ready), and three changes that no port can observe (QS port-1 reads whose data is
discarded, the CSR write settle count one cycle shorter, which the AHB crossing hides, and the
dequeue c1 clock gate held open). The documents are in doc/ (plan.rst, interface.rst,
integration.rst, design_review.rst, model_checking.rst).
