# Heather-AQM

Heather-AQM is the DOCSIS low-latency downstream queue manager of a remote MAC-PHY node. It keeps a
low-latency and a classic descriptor queue for each of 256 service flows in SRAM, decides drop and
CE mark for every arrival with a coupled dual-queue AQM (PI controller, square law, coupled
low-latency ramp), and answers the channel schedulers' dequeue requests with one arrival and one
dequeue every two cycles. It is one flat block, `heather_aqm`, in sky130hd with eight SRAM macros,
for 79.36 MHz in the base revision and 81.92 MHz in stepping B.

![Placed layout of run n4: edge rows, QS0 and QS1 at the centre band's ends, keep-out at the north-east corner](runs/place.png)

The design is not signed off. The floorplan has two edge rows with their write ports in outer
channels, and QS0 and QS1 at the two ends of the centre band between them (doc/plan.rst), in a core
of 2200 x 1688 um derived at 44% from the area placed at RTL freeze (commit d75ac34). The route
leaves its violations where a strip between a QS macro and an edge row opens into the centre
block, at QS0's north-east corner and QS1's south-west corner: the cells that want the strip's
pins crowd the square diagonal to the corner, and blocking that square, the mouths or the
parameter registers' neighbourhood moved the cells next to the blocked area without thinning them
(review items BE-1 and RR-4, runs/fold_and_corners.rst). The slow additions that synthesis had
chained through majority and or4 cells (the hot-flow byte count, the fold into FS0 and the CSR
counters) now have parallel-prefix carries, each unit has its own copy of the slot phase, and the
flow rebuilds the buffer chains that synthesis left on high-fanout nets as balanced trees after
placement (review items RR-2, RR-3 and RR-6).

Routed and sign-off figures come from run `n4`: commit 44adfa9, built by `make flow-grt` (7 threads)
and `make flow-final` (the route at its pinned 14) in a build folder that held run `n1`'s synthesis
and floorplan (same inputs, so those stages were kept; global placement came out the same as
`n1`'s), then the steps of `make signoff` one by one on the same files: the floorplan check, `make
scan-sim xsim checks-test`, `signoff run signoff/heather_aqm.toml --record`, `make eco-b`, `signoff
run signoff/heather_aqm_b.toml --record` and `make views`. The base's sign-off renewed
runs/signoff.csv and ended in SIGNOFF OPEN: `signoff run` passed 22 classes (equivalence, RTL,
gate-level simulation, crossings, grid, IR drop, power, goals and others), and every class that
failed (routing, antennas, DRC, LVS, electrical, setup slack and clocks) is listed in
signoff/pending. The scan-shift and reset simulations passed on its netlist. Run `n1` (commit
858a37f) is the run before it, built from an empty build folder.

Since then the flow has a closure ECO stage after detailed routing (commits 8f48293 to 1cc6e13,
runs/closure_eco.rst): one scripted round on the routed database that delays the clock branches
of early port registers, buffers slow clock leaves, clocks an SRAM port whose inputs miss setup
later, and repairs setup and hold at the sign-off period. None of its runs is signed off: with
slew repair or antenna diodes in the round the router stopped converging (runs `n5`, `n5a`), and
without them (`n5b`, 1,862 router violations) a delay cell drove a long clock net and hold missed
by 0.86 ns at ss. Run `n5c`, with that cell moved to its loads, brought port-register skew to
0.526 ns, but setup (-2.965 ns), slew and clock-pin slew (282 ps) came out worse than `n4`'s, and
the round had left its kept clock cells without supply connections (now mended by
eco/finish_round.tcl). The stage is therefore off by default (`CLOSURE_ROUNDS=1` turns it on),
`make` rebuilds `n4`, and the figures below are `n4`'s.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 2.0 cycles per enqueue and per dequeue | 2.0 and 2.0 (8,000 cycles, 4,000 each) | `test=workload`, sign-off `n4` |
| Dequeue latency | at most 7 cycles | 6 | `test=workload` |
| Outline | die at most 3,795,000 um2, 1.25:1 to 1.35:1 | 2220 x 1708 um, 3,791,760 um2, 1.30:1 | floorplan check, sign-off goal |
| Utilization | 44% | 41.8% placed (641,730 um2, `n4`; 42.3% in `n1`); outline derived at 44% from 678,316 um2 | floorplan check, `n4` |
| Setup, 12.2 ns, ss, placed | no violation | -0.343 ns (95 endpoints; -0.345 ns over 126 in `n1`) | `n4` |
| Setup, 12.2 ns, ss, after the clock tree | no violation (stepping B) | -0.193 ns (147); -0.375 ns over 31 endpoints after repair on global-route parasitics (`n1`: -0.269 and -0.295 ns) | `n4` |
| Clock spread, core_clk, ss | balanced gated and free branches | 1.15 ns over all registers after the tree (1.18 ns in `n1`, 2.90 ns with the stock tree in `d1`) | clock report, `n4` |
| Port-register skew | 0.5 ns core_clk, 0.6 ns hclk | 0.698 ns on core_clk at ss (0.718 ns in `n1`), worst an early enqueue ring register; met at tt and ff; hclk 0.341 ns | sign-off, `n4` |
| Global-route overflow | none | 1,574 after the tree (`n4`); 2,422 in `n1`; 42,238 with the island (`d6`) | `n4` |
| Detailed route | no violation | 2,103 router violations after eleven iterations (bounded), 2,040 by the sign-off router check (3,637 on `n1`) | `n4` |
| Setup, 12.6 ns, ss, routed and extracted | no violation | -0.311 ns (46 endpoints; -0.431 ns on `n1`); met at tt (+2.48 ns) and ff (+3.53 ns) | sign-off, `n4` |
| Hold, routed | no violation | met at every corner in both modes (worst +0.087 ns at ff) | sign-off, `n4` |
| Routing, DRC, LVS, antennas | clean | 2,040 router-check violations, 264 DRC, 42 shorts and 427 wires at the macros' inner met1, 805 antenna nets (`n1`: 3,637, 780, 87 and 3,147, 884) | sign-off, `n4` |
| Clock-pin slew | 150 ps at tt | 155.4 ps on 74 of 10,968 pins (158.2 ps on 81 in `n1`) | sign-off, `n4` |
| Static IR drop | 3% per rail | 0.47% (8.5 mV) at 154.3 mW (estimate, typical-only SRAM power) | sign-off, `n4` |
| SRAM pin drivers within 10 um | every address and mask pin | 7.1 um at the farthest | floorplan check, `n4` |
| Keep-out, pin sides, macro rows, layers | as the plan | pass on the final database | floorplan check, `n4` |
| Scan | eight chains | 8 chains, 10,968 flip-flops shift | `make scan-sim`, `n4` routed |
| Reset | no unknown control output | 6 of 6 known | `make xsim`, `n4` routed |
| Logic | equal to RTL and synthesis | equiv, rtl, gatesim, structure, crossings pass | sign-off, `n4` |
| Coverage | 90% lines and branches | 99.6% and 99.5% | sign-off, `n4` |
| Mutants | 85% and 70% | 29 of 30 and 17 of 20 (two others proved equivalent) | sign-off, `n4` |
| Hand-off views | GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, both revisions | both built for `n4` and its stepping-B round (`make views-base`, `make views`), each corner in its own session | `n4` |
| Stepping B, 12.207 ns | SIGNOFF PASS by timing ECO | open: round 1 on `n4` (0.70% of instances) signed off as FAIL: setup -0.460 ns at ss over 137 endpoints (-1.054 ns on `n1`'s round), router check 1,992, DRC 292; frozen, equiv and IR pass | runs/stepping_b.rst, `n4` |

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
| `make flow-final` | the flow through clock trees, routing, the closure ECO round and GDS |
| `make scan-sim`, `make xsim`, `make checks-test` | the scan shift and four-state reset simulations, and their bad-input cases |
| `make eco-b` | the stepping-B timing ECO on the routed base database, into flow variant b |
| `make views` | the hand-off views of both revisions under build/views |
| `make signoff` | the flow to GDS, the floorplan check, both simulations, the whole sign-off, the stepping-B ECO and its sign-off, and the views |

## Open

Listed in `signoff/pending` with run `n4`'s figures: routing (2,040 violations by the sign-off
router check, at QS0's north-east corner and QS1's south-west corner; review items BE-1, RR-1, RR-4
and RR-6), DRC, LVS and antennas, which follow from it; electrical (2,571 pins over the slew limit
at ss); setup slack (-0.311 ns at ss, 12.6 ns); clocks (clock-pin slew 155.4 ps at tt,
port-register skew 0.698 ns at ss); placed utilization (41.8% against 44%); and stepping B
(runs/stepping_b.rst). Antenna repair after the route is off while the route is bounded, and slew
is not repaired after detailed routing: the closure rounds that repaired slew or put antenna
diodes on the routed nets left the router at five times `n4`'s violations (runs/closure_eco.rst).
The closure round's clock touch-up is not signed off (run `n5c` was worse than `n4` as a whole). The clock tree is built of
clkbuf_16 for nearly every buffer. The stepping-B rounds now buffer in setup repair; the recorded
round on `n4` did not, and no round has been run on a database with the closure round.

Four mutants of the sign-off draw survive the bench: the reset synchronizer's first stage stuck at
1 (it shortens the release by one cycle, and the interface gives no exact count from release to
the first ready), and three changes that no port can observe (QS port-1 reads whose data is
discarded, the CSR write settle count one cycle shorter, which the AHB crossing hides, and the
dequeue c1 clock gate held open). The documents are in doc/ (plan.rst, interface.rst,
integration.rst, design_review.rst, model_checking.rst).
