# Heather-AQM

Heather-AQM is the DOCSIS low-latency downstream queue manager of a remote MAC-PHY node. It keeps a
low-latency and a classic descriptor queue for each of 256 service flows in SRAM, decides drop and
CE mark for every arrival with a coupled dual-queue AQM (PI controller, square law, coupled
low-latency ramp), and answers the channel schedulers' dequeue requests with one arrival and one
dequeue every two cycles. It is one flat block, `heather_aqm`, in sky130hd with eight SRAM macros,
for 79.36 MHz in the base revision and 81.92 MHz in stepping B.

![Placed layout of runs n4, n6, n7b and n10 (same placement): edge rows, QS0 and QS1 at the centre band's ends, keep-out at the north-east corner](runs/place.png)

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

After the clock tree the flow sizes each buffer below a clock gate to its loads (the tree builder
had put clkbuf_16 everywhere, 8% of the cell area; review item RR-13, runs/clock_branches.rst),
takes delay out above the free registers' tree, which the sizing had left 0.33 ns after the gated
registers (review item RR-14, runs/clock_heads.rst), touches up the tree on the placement's parasitics (delay cells on the clock gates of early port
registers; the clock pins of late ones' gates moved up the tree; slow leaves split in two by a copy of their buffer; later clocks at SRAM ports whose
inputs miss setup), moves the port buffers to their pins, repairs slew with a 20% margin, and
repairs setup with the scan controls held at their functional value and hold with them free
(runs/pre_route_fixes.rst). The closure ECO stage after detailed routing stays off by default:
its runs `n5` to `n5c` on `n4`'s route made hold, setup or slew worse (runs/closure_eco.rst), and
its runs `n8c` and `n9c` on `n7b`'s route routed but made setup worse, their new nets going round
the macro rows or, with unlimited capacity, over the SRAMs (runs/eco_route.rst).

Routed and sign-off figures of the base come from run `n10`: commit ae1548e, built by `make
flow-grt` and `make flow-final` (the route at its pinned 14 threads) in a copy of run `n7b`'s build
folder (synthesis, floorplan and placement have the same inputs as in `n4`, `n6` and `n7b`, so
those stages were kept), then `make signoff SIGNOFF_ARGS=--record`, which ran the floorplan check,
the scan-shift and reset simulations, their bad-input cases and `signoff run
signoff/heather_aqm.toml --record` (which renewed the base's rows of runs/signoff.csv), and then
the stepping-B round and the views. Of the commits after ae1548e, db20050 adds the two clock-tree
steps of review item RR-14 to the flow, and the others change records and documents only. Run
`n13` builds db20050 on the same placement (rebuilt from an empty build folder on a new machine,
whose global route matched `n10`'s): on the placement's estimate its port registers lie within
-0.253 to +0.260 ns of the mean (`n10`: -0.273 to +0.440 ns), and at global route it reads
setup -0.224 ns over 25 endpoints, hold +0.028 ns and 2,114 tracks of overflow. Its detailed
route had not ended when this was written, so the routed and sign-off figures below are still
`n10`'s, from the flow before those steps (runs/clock_heads.rst).
The base's sign-off ended in SIGNOFF OPEN: 22 classes passed (equivalence, RTL, gate-level
simulation, crossings, grid, IR drop, power, goals and others), and every class that failed
(routing, antennas, DRC, LVS, electrical, setup slack and clocks) is listed in signoff/pending.
Against run `n7b` (commit 0aceba6, the reference before it, same placement) `n10` has 9% fewer
router-check violations, 32% fewer DRC violations and a third of the wires on the macros' inner
met1, but 0.11 ns less setup slack and 0.11 ns more port-register skew at ss; both columns are in
the table. The stepping-B figures come from run `n10b`: the committed round (8 threads) on `n10`'s
route at commit ae1548e in the same build folder, whose database and views were built by the `make
views` step of that `make signoff` (its `make eco-b` step had been stopped during the round, and the
stepping-B sign-off after it had failed on the missing database), its design.json by `make eco-b`,
and its sign-off by `signoff run signoff/heather_aqm_b.toml --record` (which renewed the
stepping-B rows of runs/signoff.csv; runs/stepping_b.rst).

Release 1.0 is the commit tagged `v1.0` (2ee4b4f). Its base figures are run `n7b`'s (the table's
right-hand column); its stepping-B figure was round 1 on `n4`'s -0.460 ns, which runs `n9b` and `n10b` have since bettered. It is
released with its misses listed, not signed off: the base reads SIGNOFF OPEN and stepping B SIGNOFF FAIL, and every class
or target that is missed stands in signoff/pending with its best figure, its cause and the runs
or rounds that attempted it. Signed off are only the classes that
sign-off passes (22 for the base, listed above). CI (`bash .ci/run`) passed on that commit.

![Routed layout of run n10](runs/routed.png)

| Target | Specification | Run `n10` (commit ae1548e) | Run `n7b` (commit 0aceba6) |
| --- | --- | --- | --- |
| Throughput | 2.0 cycles per enqueue and per dequeue | 2.0 and 2.0 (8,000 cycles, 4,000 each; `test=workload`) | same |
| Dequeue latency | at most 7 cycles | 6 (`test=workload`) | 6 |
| Outline | die at most 3,795,000 um2, 1.25:1 to 1.35:1 | 2220 x 1708 um, 3,791,760 um2, 1.30:1 (floorplan check, goal) | same |
| Utilization | 44% | 41.8% placed (641,730 um2; same placement as `n4`, `n6` and `n7b`); 48.26% on the final database (741,867 um2); outline derived at 44% from 678,316 um2 | 41.8% placed; 49.59% final |
| Setup, 12.2 ns, ss, after repair at global route (flow estimate) | no violation (stepping B) | -0.223 ns over 25 endpoints, scan controls held | -0.264 ns over 43 |
| Port-register skew, core_clk, ss | 0.5 ns (0.6 ns hclk) | 0.694 ns, 13 of 687 over (late: DESC0LO's read capture, on a leaf of an upper tree net that runs round QS0; runs/clock_branches.rst); met at tt (0.407) and ff (0.262); hclk 0.364 | 0.585 ns, 3 over |
| Global-route overflow | none | 2,128 after the tree (first route) | 2,114 |
| Detailed route | no violation | 2,581 router violations after eleven iterations (bounded), 2,477 by the sign-off router check | 2,817 and 2,715 |
| Setup, 12.6 ns, ss, routed and extracted | no violation | -0.326 ns (58 endpoints, 7.0 ns in all; worst `deq_req_channel[1]` to `u_dequeue_front.candidate_group_c1[23]`); met at tt (+2.38 ns) and ff (+3.48 ns) | -0.213 ns (60) |
| Hold, routed | no violation | met at every corner in both modes (worst +0.063 ns at ff) | +0.076 ns |
| Slew and capacitance | 0.75 ns; the pins' limits | 191 slew pins at ss (7 at tt, 4 at ff), worst 3.12 ns, no port; 5 capacitance pins at ss (SRAM read data) | 191 (5, 2), worst 2.39 ns; 8 |
| Routing, DRC, LVS, antennas | clean | 2,477 router-check violations, 297 DRC, 40 shorts and 162 wires at the macros' inner met1, 878 antenna nets | 2,715, 435, 35 and 457, 839 |
| Clock-pin slew | 150 ps at tt | 126.9 ps, no pin over (met) | 125.8 ps |
| Static IR drop | 3% per rail | 0.469% (8.4 mV) at 153.7 mW (estimate, typical-only SRAM power) | 0.471% at 155.1 mW |
| SRAM pin drivers within 10 um | every address and mask pin | 7.1 um at the farthest (floorplan check) | same |
| Keep-out, pin sides, macro rows, layers | as the plan | pass on the final database (floorplan check) | pass |
| Scan | eight chains | 8 chains, 10,968 flip-flops shift (`make scan-sim` on the routed netlist) | same |
| Reset | no unknown control output | 6 of 6 known (`make xsim` on the routed netlist) | same |
| Logic | equal to RTL and synthesis | equiv, rtl, gatesim, structure, crossings pass | pass |
| Coverage | 90% lines and branches | 99.6% and 99.5% | same |
| Mutants | 85% and 70% | 29 of 30 and 17 of 20 (two others proved equivalent) | same |
| Hand-off views | GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, both revisions | both built for `n10` and `n10b` by `make signoff` (`make views`), each corner in its own session | base views for `n7b` by `make views-base`, stepping B's for `n9b` by `make views-b` |
| Stepping B, 12.207 ns | SIGNOFF PASS by timing ECO | round 1 on `n10` (run `n10b`, commit ae1548e, 208 instances touched, 0.42%): SIGNOFF FAIL, setup -0.239 ns over 119 endpoints (worst `u_csr.select_group[12]` to a CSR counter), hold +0.096 ns, router check 2,572, DRC 449, LVS 39 shorts and 458 macro-edge wires, port skew 0.695 ns; frozen, equiv and IR pass; seven rounds missed, this the best | round 1 on `n7b` (run `n9b`): SIGNOFF FAIL, setup -0.333 ns over 106 endpoints |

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

Listed in `signoff/pending` with run `n10`'s figures: routing (2,477 violations by the sign-off
router check, at QS0's north-east corner and QS1's south-west corner, where each strip between a
QS macro and an edge row opens into the centre block; half of the global route's 2,128 tracks of
overflow lie in boxes of no capacity, 468 over the SRAMs, most on nets between QS1's south edge or
the strip under it and the centre block west of QS1 (runs/clock_branches.rst); the best was `n4`'s
2,040; review items BE-1, RR-1, RR-4, RR-6 and RR-13), DRC, LVS and antennas, which follow from it;
electrical (191 pins over the slew limit at ss, 5 capacitance pins); setup slack (-0.326 ns at ss,
12.6 ns; the best was `n6`'s -0.167 ns); clocks (port-register skew 0.694 ns at ss, on late
read-capture flip-flops of DESC0LO whose leaf hangs on an upper tree net that runs round QS0; the
clock-pin slew is met); utilization (41.8% placed against 44%); and stepping B
(runs/stepping_b.rst, runs/eco_route.rst). Antenna repair after the route is off while the route
is bounded, and slew is not repaired after detailed routing: the closure rounds that repaired slew
or put antenna diodes on the routed nets left the router at five times `n4`'s violations
(runs/closure_eco.rst), and the closure round on `n7b`'s route, whose route converged, routed its
new nets round the macro rows or over the SRAMs (runs/eco_route.rst). The clock touch-up delays
early port registers and, since commit db20050, brings late ones forward before routing, which no
routed sign-off has read yet (run `n13`); 14 upper clock nets (0.43 to 0.69 ns at
ss on the placement's estimate) are not split: the tree builder's `-distance_between_buffers 300`
left them as they were and added a level (a tree stage in a scratch build), and splitting them by a
copy of their driver without balancing the tree again moved most register clock pins and broke
hold on the estimate (a scratch session; runs/clock_branches.rst).
The worst setup paths start at ports and cross the die through wire repeaters (runs/pre_route_fixes.rst).
The stepping-B rounds resize, swap pins and clone, without buffering: on the final databases setup
repair with buffering stops with RSZ-0074. Their incremental global routes take unlimited
capacity, so a changed net may be routed over an SRAM (run `n10b`: 458 wires on the macros' inner
met1 against its base's 162).

Four mutants of the sign-off draw survive the bench: the reset synchronizer's first stage stuck at
1 (it shortens the release by one cycle, and the interface gives no exact count from release to
the first ready), and three changes that no port can observe (QS port-1 reads whose data is
discarded, the CSR write settle count one cycle shorter, which the AHB crossing hides, and the
dequeue c1 clock gate held open). The documents are in doc/ (plan.rst, interface.rst,
integration.rst, design_review.rst, model_checking.rst).
