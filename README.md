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
(runs/pre_route_fixes.rst). After detailed routing, a closure round on the extracted
parasitics puts a buffer beside the driver of each net over a slew or capacitance limit whose
driver has under 0.5 ns of setup slack (nets with an SRAM pin are listed instead), delays the
clock pins of registers within 0.25 ns of a setup miss on its estimate where the paths out of
them, their input hold, the port window and the clock pins' slew allow, and repairs setup by
sizing and then hold; only its changed nets and their neighbours are routed again, and none over
an SRAM (review item RR-15, runs/closure_mends.rst). Closure rounds that repaired slew on every
net or buffered for setup broke the route or the timing (runs/closure_eco.rst, runs/eco_route.rst).

Routed and sign-off figures of the base come from run `n16`: the committed flow at commit 109aff8
on run `n13`'s route (commit db20050; 109aff8 leaves the inputs of every stage up to the route
unchanged, so `make flow-final` kept them and ran the closure round, its route at the flow's 8
threads, and the final reports and GDS), then `signoff run signoff/heather_aqm.toml --record`,
which renewed the base's rows of runs/signoff.csv (runs/closure_mends.rst). `make flow-check`,
`make scan-sim xsim` and `make checks-test` ran on `n16`'s final database. The base's sign-off
ended in SIGNOFF FAIL with 22 classes passed (equivalence, RTL, gate-level simulation, crossings,
grid, IR drop, power, goals and others); clocks failed only on its pending row, which this commit
removes, since the clock-pin slew (130.1 ps at tt) and the port-register skew (0.375 ns) are met;
the classes left open (routing, antennas, DRC, LVS, electrical and setup slack) are listed in
signoff/pending. Against `n14` (the base listed before, same route) `n16` has setup -0.018 ns at ss
over 2 endpoints against -0.105 ns over 11, DRC 277 against 1,495, no wire on FS0's inner met1
against 856, and 2,359 violations by the sign-off router check against 2,556; it is worse in LVS
shorts (31 against `n14`'s 30 and `n13`'s 22) and in slew pins at ss (168 against 160), since the
closure round now leaves FS0's seven write-data nets unbuffered. The table gives `n16` and `n10`.
Run `n17` is the same flow rebuilt from a clean checkout on this machine, with the same route and
closure round; `signoff run signoff/heather_aqm.toml` on it at commit 00cff34, whose base stages
have the inputs of commit 109aff8, read SIGNOFF OPEN (24 classes passed, every failing item listed
in signoff/pending, the record check passed against `n16`'s rows), and `make views-base` built
its hand-off views.
The stepping-B figures come from run `n17b`: `make eco-b` at commit 7591944 (8 threads) on `n17`'s
final database, with the parasitics of `signoff run signoff/heather_aqm.toml --only parasitics`
on it, then `signoff run signoff/heather_aqm_b.toml --record`, which renewed the stepping-B rows of
runs/signoff.csv (runs/stepping_b.rst). The round repairs setup to a 0.3 ns margin, with the
changed nets' wire capacitance at ss scaled by 1.07 so that its estimates agree with the base's
extraction, keeps its changed nets' global routes to the grid's capacities, and keeps the cells
of nets that already cross an SRAM (eco/eco.mk, eco/stepping_b_round.tcl). Its sign-off reads
SIGNOFF FAIL with 24 classes passed: setup -0.145 ns over 37 endpoints, and the base's open
layout classes; with the record row removed from signoff/pending (this commit) every failing
item is listed there. CI (`HOME= bash .ci/run` in a fresh clone) passed on commit 7591944 (ci: 9 passed, 0 failed),
whose base stages have the inputs of commit 109aff8.

Release 1.0 is the commit tagged `v1.0` (2ee4b4f). Its base figures are run `n7b`'s (runs/runs.rst); its stepping-B figure was round 1 on `n4`'s -0.460 ns, which runs `n9b` and `n10b` have since bettered. It is
released with its misses listed, not signed off: the base reads SIGNOFF OPEN and stepping B SIGNOFF FAIL, and every class
or target that is missed stands in signoff/pending with its best figure, its cause and the runs
or rounds that attempted it. Signed off are only the classes that
sign-off passes (22 for the base, listed above). CI (`bash .ci/run`) passed on that commit.

![Routed layout of run n16](runs/routed.png)

| Target | Specification | Run `n16` (commit 109aff8) | Run `n10` (commit ae1548e) |
| --- | --- | --- | --- |
| Throughput | 2.0 cycles per enqueue and per dequeue | 2.0 and 2.0 (8,000 cycles, 4,000 each; `test=workload`) | same |
| Dequeue latency | at most 7 cycles | 6 (`test=workload`) | 6 |
| Outline | die at most 3,795,000 um2, 1.25:1 to 1.35:1 | 2220 x 1708 um, 3,791,760 um2, 1.30:1 (goal) | same (floorplan check, goal) |
| Utilization | 44% | 41.8% placed (641,730 um2; same placement as `n4` to `n10`); 48.21% on the final database (741,107 um2; floorplan check) | 41.8% placed; 48.26% on the final database (741,867 um2; floorplan check) |
| Setup, 12.2 ns, ss, after repair at global route (flow estimate) | no violation (stepping B) | -0.224 ns over 25 endpoints, scan controls held (`n13`'s global route) | -0.223 ns over 25 |
| Port-register skew, core_clk, ss | 0.5 ns (0.6 ns hclk) | 0.375 ns, none over (met) | 0.694 ns, 13 of 687 over (late: DESC0LO's read capture) |
| Global-route overflow | none | 2,114 after the tree (`n13`'s global route; the router's overflow table; 2,157 in the same table for `n10`'s flow rebuilt) | 2,128 (final congestion report) |
| Detailed route | no violation | `n13`'s route with the closure round's: 2,433 router violations after eleven iterations (bounded), 2,359 by the sign-off router check | 2,581 and 2,477 |
| Setup, 12.6 ns, ss, routed and extracted | no violation | -0.018 ns (2 endpoints, 0.034 ns in all; `deq_req_valid` to the enable of `u_dequeue_front.u_c1_gate`); no `find_bits` register misses | -0.326 ns (58 endpoints, 7.0 ns in all) |
| Hold, routed | no violation | met (worst +0.089 ns at ff) | +0.063 ns at ff |
| Slew and capacitance | 0.75 ns; the pins' limits | 168 slew pins at ss (7 at tt, 2 at ff), worst 2.335 ns, no port, FS0's write data among them (`n14`: 160); 6 capacitance pins at ss, all SRAM read-data pins | 191 (7, 4), worst 3.12 ns; 5 |
| Routing, DRC, LVS, antennas | clean | 2,359 router-check violations, 277 DRC, 31 shorts and 140 wires at the macros' inner met1, none on FS0 (`n13`: 362, 22 and 141; `n14`: 1,495, 30 and 989), 842 antenna nets | 2,477, 297, 40 and 162, 878 |
| Clock-pin slew | 150 ps at tt | 130.1 ps, none over (met) | 126.9 ps |
| Static IR drop | 3% per rail | 0.469% at 153.7 mW (estimate, typical-only SRAM power) | 0.469% at 153.7 mW |
| SRAM pin drivers within 10 um | every address and mask pin | 7.1 um at the farthest (floorplan check) | 7.1 um at the farthest (floorplan check) |
| Keep-out, pin sides, macro rows, layers | as the plan | pass on the final database (floorplan check) | pass on the final database (floorplan check) |
| Scan | eight chains | 8 chains, 10,968 flip-flops shift (`make scan-sim` on the routed netlist) | 8 chains, 10,968 flip-flops shift (`make scan-sim` on the routed netlist) |
| Reset | no unknown control output | 6 of 6 known (`make xsim` on the routed netlist) | 6 of 6 known (`make xsim` on the routed netlist) |
| Logic | equal to RTL and synthesis | equiv, rtl, gatesim, structure, crossings pass | pass |
| Coverage | 90% lines and branches | coverage passes | 99.6% and 99.5% |
| Mutants | 85% and 70% | mutants pass | 29 of 30 and 17 of 20 (two others proved equivalent) |
| Hand-off views | GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, both revisions | the base's built on `n17` (`make views-base`) | both built for `n10` and `n10b` by `make signoff` (`make views`), each corner in its own session |
| Stepping B, 12.207 ns | SIGNOFF PASS by timing ECO | run `n17b` (commit 7591944, 346 instances touched, 0.69%): SIGNOFF FAIL, setup -0.145 ns over 37 endpoints, hold +0.098 ns, router check 2,466, DRC 324, LVS 41 shorts and 149 macro-edge wires, 842 antenna nets, 231 slew pins at ss, port skew 0.376 ns; frozen, equiv and IR pass; make macro-drc: 121 markers | round 1 on `n10` (run `n10b`, commit ae1548e, 0.42%): SIGNOFF FAIL, setup -0.239 ns over 119 endpoints |

SRAM-based figures rest on the macros' typical-only Liberty and are estimates.

## Tools

The project needs the `signoff` command installed on the machine: it is the project's sign-off, and
only SIGNOFF PASS is signed off. It also needs OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator and
the sky130A PDK with its SRAM macros, and rumur (Debian) for `make model`.

## Commands

| Command | What it does |
| --- | --- |
| `make test` | `signoff run signoff/heather_aqm.toml --only lock,design,bench,coverage,mutants`, the test command that CI runs |
| `bash .ci/run` | CI: the test command, the flow through placement, the floorplan check, the bad-input cases of the floorplan check, the routing budget, the closure rounds' supply check, the ECO rounds' check of routes over the SRAMs and the SRAM areas' DRC, and `signoff --early` |
| `make flow-place` | synthesis, floorplan and placement under build/flow |
| `make route-budget` | the routing budget of every gap, side channel, strip, outer channel and the centre block on the placed database |
| `make model` | the Murphi models (outside CI) |
| `make flow-final` | the flow through clock trees, routing, the closure round and GDS (`CLOSURE_ROUNDS=` leaves the closure round out) |
| `make scan-sim`, `make xsim`, `make checks-test` | the scan shift and four-state reset simulations, and their bad-input cases |
| `make finish-round-test` | the closure rounds' supply check (eco/finish_round.tcl) on its bad input, a database with a cell whose supply pins cannot be connected |
| `make macro-crossing-test` | the ECO rounds' check of routes over the SRAMs (eco/macro_crossing.tcl) on a built block with one net across the macro, one on its pin and one in its edge row |
| `make macro-drc` | the kit's DRC deck (sky130A_mr.drc) on each SRAM's area of a GDS (`MACRO_DRC_GDS`, default the base's 6_final.gds), cut out flat with the macro's own shapes, pin and fill shapes counted as metal (scripts/macro_drc.py); it stands in where signoff's drc takes the SRAMs as black boxes |
| `make macro-drc-test` | that check on the kit's 32x256 SRAM alone (must pass), with a via3 too near one of its own and with a met3 pin shape too near its ring (each must fail with its rule) |
| `make eco-b` | the stepping-B timing ECO on the routed base database, into flow variant b |
| `make views` | the hand-off views of both revisions under build/views |
| `make signoff` | the flow to GDS, the floorplan check, both simulations, the whole sign-off, `make macro-drc`, the stepping-B ECO, its sign-off and `make macro-drc` on its GDS, and the views |

## Open

Listed in `signoff/pending` with run `n16`'s figures: routing (2,359 violations by the sign-off
router check; on `n10` 2,477, at QS0's north-east corner and QS1's south-west corner, where each
strip between a QS macro and an edge row opens into the centre block; half of `n10`'s global
route's 2,128 tracks of overflow lie in boxes of no capacity, 468 over the SRAMs, most on nets
between QS1's south edge or the strip under it and the centre block west of QS1
(runs/clock_branches.rst); the best was `n4`'s 2,040; review items BE-1, RR-1, RR-4, RR-6 and
RR-13), DRC (277), LVS (31 shorts, past `n13`'s 22 and `n14`'s 30; 140 wires on the 512x32
macros' inner met1, none on FS0) and antennas (842), which follow from it; electrical (168 pins
over the slew limit at ss, past `n14`'s 160, since the closure round leaves FS0's seven
write-data nets unbuffered rather than route a buffer's net over the macro, and a buffer on the
pins' own side was not tried; 6 capacitance pins, all SRAM read-data pins); setup slack
(-0.018 ns at ss, 12.6 ns, over 2 endpoints, the input `deq_req_valid` into the enable of the
dequeue stage's clock gate; the best before was `n14`'s -0.105 ns); utilization (41.8% placed
against 44%); and stepping B (run `n17b`: setup -0.145 ns at ss over 37 endpoints, and the base's
open layout classes; runs/stepping_b.rst).

The DRC of the SRAMs' areas is open with a `tool:` row (`macro_drc` in signoff/pending): signoff's
drc takes the kit's SRAMs as black boxes, so a via of the layout too near a macro's own via is not
in its report. The kit's deck on the cut-out area found a via.2 fault inside QS1, 102 um north of its
south edge, where its LEF obstructs met1 and met2, and a via3.2 fault at QS1's south-west ring corner
in the base GDS of a clean build of commit febc2a6 on another machine. `make macro-drc` stands in for
sign-off there; `make signoff` runs it on both GDS files. On the route of run `n17` (the committed
flow rebuilt from a clean checkout; its route equals `n13`'s, before the closure round) it finds 161
markers, 143 at QS1, among them the via3.2 fault, which is the via of a net whose met4 wire the
route left on QS1's vccd1 ring; 85 lie over 2 um inside a macro, where the route's leftover wires
run through the obstructions (runs/macro_drc.rst). On `n17`'s closure-round database, from which
the flow makes 6_final (router 2,433, as `n16`), it finds 99 markers with both faults; the via.2
fault is the via of QS1's write-data net `net1391`, whose wire runs 64 to 102 um inside QS1, and
`make macro-drc` on `n17`'s 6_final.gds lists the same 99. The faults are not mended; on `n17b`'s GDS the check lists 121 markers with both faults. Antenna repair after the
route is off while the route is bounded: the closure rounds that put antenna diodes or repaired
slew on every routed net left the router at five times `n4`'s violations (runs/closure_eco.rst).
14 upper clock nets (0.43 to 0.69 ns at ss on `n10`'s placement estimate) are not split: the tree
builder's `-distance_between_buffers 300` left them as they were and added a level (a tree stage
in a scratch build), and splitting them by a copy of their driver without balancing the tree
again moved most register clock pins and broke hold on the estimate (a scratch session;
runs/clock_branches.rst). The closure round's estimate read setup about 0.2 ns better than
sign-off on the same paths on `n14`; the causes were not separated, and the round keeps a 0.25 ns
margin for it in its capture step (runs/closure_mends.rst).
The stepping-B rounds resize, swap pins and clone, without buffering: on the final databases setup
repair with buffering stops with RSZ-0074. Their incremental global routes take unlimited
capacity, with none over the SRAMs since commit 109aff8 (run `n10b`, before it: 458 wires on the
macros' inner met1 against its base's 162).
The incremental global router does not route again a net whose wires were taken off without a
change to its pins, so a neighbour's net whose old guides cross a macro keeps its wires in the
rounds (six nets on `n16`).

Four mutants of the sign-off draw survive the bench: the reset synchronizer's first stage stuck at
1 (it shortens the release by one cycle, and the interface gives no exact count from release to
the first ready), and three changes that no port can observe (QS port-1 reads whose data is
discarded, the CSR write settle count one cycle shorter, which the AHB crossing hides, and the
dequeue c1 clock gate held open). The documents are in doc/ (plan.rst, interface.rst,
integration.rst, design_review.rst, model_checking.rst).
