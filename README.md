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
mouths of the strips kept free of logic, the global route after the clock trees overflows by 4,882
tracks (run `x1`), and its detailed route had 8,626 violations after eleven iterations and did not
end within the session, so no routed database of this floorplan exists (runs/routed.rst). The
clock nets take about 3,600 of those 4,882 tracks, nearly all in the branches below the clock
gates, whose registers are spread over the strips beside QS0 and QS1 (runs/floorplan_ends.rst).

Figures for the committed floorplan come from run `x1` (the flow of commit eeff8a0, variant `x1`,
6 threads to global route, detailed route under the route stage of commit 94ef78d at 14 threads),
the rebuilt `base` and `r1` runs (commit 16e119f and 62aed1c, 8 threads) and the placed runs `e1`
to `e13` (runs/floorplan_ends.rst). The flow at commit e424668, rebuilt as `base`, placed as `x1`
did and passed `signoff run --early`. The routed and sign-off figures are still those of run `d6`
(island floorplan, settings of commit c86a25d), placed at 7 threads and detail-routed at 14; its
sign-off rows are from `signoff run -D variant=d6` on its unfinished route.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 2.0 cycles per enqueue and per dequeue | 2.0 and 2.0 (8,000 cycles, 4,000 each) | `test=workload`, sign-off `d6` |
| Dequeue latency | at most 7 cycles | 6 | `test=workload` |
| Outline | die at most 3,795,000 um2, 1.25:1 to 1.35:1 | 2220 x 1708 um, 3,791,760 um2, 1.30:1 | floorplan check, sign-off goal |
| Utilization | 44% | 42.3% placed (649,608 um2, `x1`); outline derived at 44% from 678,316 um2 | floorplan check, `x1` |
| Setup, 12.2 ns, ss, placed | no violation | -0.182 ns (2 endpoints) | `x1` |
| Setup, 12.2 ns, ss, after the clock tree | no violation (stepping B) | -0.212 ns; -0.222 ns after repair on global-route parasitics | `x1` |
| Clock spread, core_clk, ss | balanced gated and free branches | 0.99 ns (2.90 ns with the stock tree, `d1`) | clock report, `x1` |
| Port-register skew | 0.5 ns core_clk, 0.6 ns hclk | 0.39 ns and 0.11 ns from the mean before routing | clock report, `x1` |
| Global-route overflow | none | 4,882 after the tree (`x1`; 5,598 in `r1`); 42,238 with the island (`d6`) | `x1`, `r1`, `d6` |
| Detailed route | no violation | 8,626 router violations after eleven iterations, not ended | `x1` |
| Setup, 12.6 ns, ss, routed and extracted | no violation | -8.40 ns on detoured nets (+0.07 ns at tt), island floorplan | sign-off, `d6` |
| Hold, routed | no violation | -0.94 ns at ss, -0.40 ns at ff, both modes, island floorplan | sign-off, `d6` |
| Routing, DRC, LVS, antennas | clean | 34,756 router-check violations, 43,676 DRC, 1,267 shorts, 874 antenna nets, island floorplan | sign-off, `d6` |
| Clock-pin slew | 150 ps at tt | 160 ps on 112 pins, island floorplan | sign-off, `d6` |
| Static IR drop | 3% per rail | 0.46% (8.4 mV) at 163.2 mW (estimate, typical-only SRAM power) | sign-off `--only ir,power`, `d6` |
| SRAM pin drivers within 10 um | every address and mask pin | 7.1 um at the farthest | floorplan check, `x1` |
| Keep-out, pin sides, macro rows, layers | as the plan | pass on the placed database | floorplan check, `x1` |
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
on the unfinished route of the island floorplan (`d6`), since no database of the band-end
floorplan has been detail-routed to the end; placed utilization (42.3% against 44%); the sign-off
record, still that of run `c0`; and stepping B, whose ECO stage and sign-off configuration have
run only on a copy of the overflowed run `c0`. The global route of the band-end floorplan still
overflows after the clock trees (4,882 tracks in `x1`), in QS1's south strip and beside QS0's
north-east corner (review item BE-1), and its detailed route did not converge within a session.
The clock tree is built of clkbuf_16 only, with 4.0 to 5.0 ns of insertion delay at ss and 1,338
clock pins over 150 ps at ss (doc/design_review.rst). The hand-off views were built for `c0` at
the slow corner only. The documents are in doc/ (plan.rst, interface.rst, integration.rst,
design_review.rst, model_checking.rst).
