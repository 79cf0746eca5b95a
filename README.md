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

Routed and sign-off figures of the base come from run `n13`: commit db20050, built on a new
machine from an empty build folder (synthesis, floorplan and placement by `make flow-grt` at
commit 811e03c, whose inputs db20050 leaves unchanged, so those stages were kept; that build's
global route matched run `n10`'s), then `make flow-grt` and `make flow-final` (the route at its
pinned 14 threads), then `signoff run signoff/heather_aqm.toml --record`, which renewed the base's
rows of runs/signoff.csv (runs/clock_heads.rst). The floorplan check, the scan-shift and reset
simulations, the stepping-B round and the views were not run on `n13`: their rows in the table
are `n10`'s (commit ae1548e, the flow before db20050's two clock-tree steps). The commits after
db20050 change records and documents only. The base's sign-off ended in SIGNOFF FAIL with 22
classes passed (equivalence, RTL, gate-level simulation, crossings, grid, IR drop, power, goals and
others): the clocks class met its port-register skew (0.373 ns against 0.5 ns; `n10` 0.694 ns) and
failed only because signoff/pending still held its row, which is removed since; every class that
failed otherwise (routing, antennas, DRC, LVS, electrical and setup slack) is listed in
signoff/pending. Against `n10` (same placement), `n13` meets the port skew and has 22 LVS shorts
against 40, but its setup at ss fell from -0.326 to -0.968 ns (26 endpoints against 58; the worst
path is the free list's search, through one net of 201 fF), and the router check and DRC read
2,584 and 362 against 2,477 and 297; both columns are in the table. The stepping-B figures come
from run `n10b`, the committed round (8 threads) on `n10`'s route at commit ae1548e, whose
database and views were built by the `make views` step of that run's `make signoff` (its `make
eco-b` step had been stopped during the round, and the stepping-B sign-off after it had failed on
the missing database), its design.json by `make eco-b`, and its sign-off by `signoff run
signoff/heather_aqm_b.toml --record` (which renewed the stepping-B rows of runs/signoff.csv;
runs/stepping_b.rst). No stepping-B round has been run on `n13`.

Release 1.0 is the commit tagged `v1.0` (2ee4b4f). Its base figures are run `n7b`'s (the table's
right-hand column); its stepping-B figure was round 1 on `n4`'s -0.460 ns, which runs `n9b` and `n10b` have since bettered. It is
released with its misses listed, not signed off: the base reads SIGNOFF OPEN and stepping B SIGNOFF FAIL, and every class
or target that is missed stands in signoff/pending with its best figure, its cause and the runs
or rounds that attempted it. Signed off are only the classes that
sign-off passes (22 for the base, listed above). CI (`bash .ci/run`) passed on that commit.

![Routed layout of run n13](runs/routed.png)

| Target | Specification | Run `n13` (commit db20050) | Run `n10` (commit ae1548e) |
| --- | --- | --- | --- |
| Throughput | 2.0 cycles per enqueue and per dequeue | 2.0 and 2.0 (8,000 cycles, 4,000 each; `test=workload`) | same |
| Dequeue latency | at most 7 cycles | 6 (`test=workload`) | 6 |
| Outline | die at most 3,795,000 um2, 1.25:1 to 1.35:1 | 2220 x 1708 um, 3,791,760 um2, 1.30:1 (goal) | same (floorplan check, goal) |
| Utilization | 44% | 41.8% placed (641,730 um2; same placement as `n4` to `n10`); 740,181 um2 of cells on the final database (sign-off's cell area); floorplan check not run | 41.8% placed; 48.26% on the final database (741,867 um2; floorplan check) |
| Setup, 12.2 ns, ss, after repair at global route (flow estimate) | no violation (stepping B) | -0.224 ns over 25 endpoints, scan controls held | -0.223 ns over 25 |
| Port-register skew, core_clk, ss | 0.5 ns (0.6 ns hclk) | 0.373 ns, none over (met; the clocks class failed only on its stale pending row, since removed) | 0.694 ns, 13 of 687 over (late: DESC0LO's read capture) |
| Global-route overflow | none | 2,114 after the tree (the router's overflow table; 2,157 in the same table for `n10`'s flow rebuilt) | 2,128 (final congestion report) |
| Detailed route | no violation | 2,665 router violations after eleven iterations (bounded), 2,584 by the sign-off router check | 2,581 and 2,477 |
| Setup, 12.6 ns, ss, routed and extracted | no violation | -0.968 ns (26 endpoints, 4.1 ns in all; worst `u_descriptor_store.g_free[29].bits_q[10]` to `u_descriptor_store.find_bits[6]`, through one mux2i_4 driving 201 fF) | -0.326 ns (58 endpoints, 7.0 ns in all) |
| Hold, routed | no violation | met (worst +0.071 ns) | +0.063 ns at ff |
| Slew and capacitance | 0.75 ns; the pins' limits | 198 slew pins at ss (7 at tt, 4 at ff), worst 2.34 ns, no port; 7 capacitance pins at ss | 191 (7, 4), worst 3.12 ns; 5 |
| Routing, DRC, LVS, antennas | clean | 2,584 router-check violations, 362 DRC, 22 shorts and 141 wires at the macros' inner met1, 841 antenna nets | 2,477, 297, 40 and 162, 878 |
| Clock-pin slew | 150 ps at tt | 130.1 ps, no pin over (met) | 126.9 ps |
| Static IR drop | 3% per rail | 0.469% (8.4 mV) at 153.6 mW (estimate, typical-only SRAM power) | 0.469% at 153.7 mW |
| SRAM pin drivers within 10 um | every address and mask pin | floorplan check not run on `n13` | 7.1 um at the farthest (floorplan check) |
| Keep-out, pin sides, macro rows, layers | as the plan | macros and placement classes pass; floorplan check not run on `n13` | pass on the final database (floorplan check) |
| Scan | eight chains | not run on `n13` | 8 chains, 10,968 flip-flops shift (`make scan-sim` on the routed netlist) |
| Reset | no unknown control output | not run on `n13` | 6 of 6 known (`make xsim` on the routed netlist) |
| Logic | equal to RTL and synthesis | equiv, rtl, gatesim, structure, crossings pass | pass |
| Coverage | 90% lines and branches | coverage passes | 99.6% and 99.5% |
| Mutants | 85% and 70% | mutants pass | 29 of 30 and 17 of 20 (two others proved equivalent) |
| Hand-off views | GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, both revisions | not built for `n13` | both built for `n10` and `n10b` by `make signoff` (`make views`), each corner in its own session |
| Stepping B, 12.207 ns | SIGNOFF PASS by timing ECO | no round run on `n13` | round 1 on `n10` (run `n10b`, commit ae1548e, 208 instances touched, 0.42%): SIGNOFF FAIL, setup -0.239 ns over 119 endpoints, hold +0.096 ns, router check 2,572, DRC 449, LVS 39 shorts and 458 macro-edge wires, port skew 0.695 ns; frozen, equiv and IR pass; seven rounds missed, this the best |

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

Listed in `signoff/pending` with run `n13`'s figures: routing (2,584 violations by the sign-off
router check; on `n10` 2,477, at QS0's north-east corner and QS1's south-west corner, where each
strip between a QS macro and an edge row opens into the centre block; half of `n10`'s global
route's 2,128 tracks of overflow lie in boxes of no capacity, 468 over the SRAMs, most on nets
between QS1's south edge or the strip under it and the centre block west of QS1
(runs/clock_branches.rst); the best was `n4`'s 2,040; review items BE-1, RR-1, RR-4, RR-6 and
RR-13), DRC, LVS and antennas, which follow from it; electrical (198 pins over the slew limit at
ss, 7 capacitance pins); setup slack (-0.968 ns at ss, 12.6 ns, on the free list's search through
one net of 201 fF; the best was `n6`'s -0.167 ns); utilization (41.8% placed against 44%); and
stepping B (runs/stepping_b.rst, runs/eco_route.rst). The clocks class is met since `n13`
(port-register skew 0.373 ns; review item RR-14, runs/clock_heads.rst). Antenna repair after the
route is off while the route is bounded, and slew is not repaired after detailed routing: the
closure rounds that repaired slew or put antenna diodes on the routed nets left the router at five
times `n4`'s violations (runs/closure_eco.rst), and the closure round on `n7b`'s route, whose
route converged, routed its new nets round the macro rows or over the SRAMs (runs/eco_route.rst).
14 upper clock nets (0.43 to 0.69 ns at ss on `n10`'s placement estimate) are not split: the tree
builder's `-distance_between_buffers 300` left them as they were and added a level (a tree stage in
a scratch build), and splitting them by a copy of their driver without balancing the tree again
moved most register clock pins and broke hold on the estimate (a scratch session;
runs/clock_branches.rst). On `n10` the worst setup paths started at ports and crossed the die
through wire repeaters (runs/pre_route_fixes.rst); on `n13` the worst is internal, and the routed
201 fF net on it was not traced. No floorplan check, scan or reset simulation, stepping-B round or
view has been run on `n13`.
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
