# Heather-AQM

Heather-AQM is the DOCSIS low-latency downstream queue manager of a remote MAC-PHY node. It keeps a
low-latency and a classic descriptor queue for each of 256 service flows in SRAM, decides drop and
CE mark for every arrival with a coupled dual-queue AQM (PI controller, square law, coupled
low-latency ramp), and answers the channel schedulers' dequeue requests with one arrival and one
dequeue every two cycles. It is one flat block, `heather_aqm`, in sky130hd with eight SRAM macros,
for 79.36 MHz in the base revision and 81.92 MHz in stepping B.

![Routed layout of run c0](runs/routed.png)

The design is not signed off: `signoff run` on the routed database gives SIGNOFF FAIL, and every
failure stands in `signoff/pending`. RTL freeze is declared at commit d75ac34: later RTL changes
need a reason from a report, a review or a failing test. The outline derived at 44%
(2200 x 1700 um) stands at freeze. The designed floorplan does not route: the SRAMs block met1 to
met4, and every global route of it (three attempts at 44%, one at 33%) left overflow where the
wires between the macro rows cross (runs/outline_44.rst, review item L-1 in
doc/design_review.rst). The routed database and GDS of run `c0` carry that overflow, and the
sign-off run on them (runs/routed.rst) measures it. Figures below are from run `c0` at commit
d75ac34 with the settings of commit 93d4de6 and later, unless a row says otherwise.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 2.0 cycles per enqueue and per dequeue | 2.0 and 2.0 (8,000 cycles, 4,000 each) | `test=workload` |
| Dequeue latency | at most 7 cycles | 6 | `test=workload` |
| Setup, 12.6 ns, ss, routed and extracted | no violation | -14.57 ns (detoured AHB net; 1,956 endpoints) | sign-off, `c0` |
| Setup, 12.2 ns, ss, after the clock tree | no violation (stepping B) | -1.07 ns | `c0` |
| Setup, 12.2 ns, ss, placed | no violation | -0.21 ns (ideal clocks) | `c0` |
| Hold, routed | no violation | -0.26 ns func, -2.21 ns shift | sign-off, `c0` |
| Port-register skew | 0.5 ns core_clk, 0.6 ns hclk | 1.18 ns and 0.77 ns | sign-off, `c0` |
| Global-route overflow | none | 89,447 tracks | `c0` |
| Routing, DRC, LVS, antennas | clean | 36,639 router-check violations, 73,974 DRC, 1,041 shorts, 1,016 antenna nets | sign-off, `c0` |
| Static IR drop | 3% per rail | 0.43% (7.7 mV), at 161.8 mW (estimate, typical-only SRAM power) | sign-off, `c0` |
| Utilization | 44% at RTL freeze | 43.4% placed (678,316 um2) | `c0` |
| Outline | about 1.3:1 | 1.29:1 (2200 x 1700 um core) | floorplan check |
| Keep-out, pin sides, macro orientation, layers | as the plan | pass on the routed database | floorplan check, `c0` |
| SRAM pin drivers within 10 um | as the plan | 10.1 um at one pin (open) | floorplan check, `c0` |
| Scan | eight chains | 8 chains, 10,962 flip-flops shift | `make scan-sim`, `c0` routed |
| Reset | no unknown control output | 6 of 6 known | `make xsim`, `c0` routed |
| Logic | equal to RTL and synthesis | equiv, rtl, gatesim, structure, crossings pass | sign-off, `c0` |
| Coverage | 90% lines and branches | 99.6% and 99.3% | sign-off |
| Mutants | 85% and 70% | 28 of 30 and 17 of 20 | sign-off |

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

Listed in `signoff/pending`: routing, DRC, LVS, antennas, electrical, slack and clocks, all
following from the floorplan's global-route overflow (L-1), and one SRAM pin driver at 10.1 um.
The candidate fix, edge rows with their write ports outward and the QS pair as an island in the
centre band, needs review before it is built. Clock spread after the tree is 2.36 ns (late) across
the 391 clock gates' branches. The routed database came from exploratory runs at 7 threads
(placement) and 14 threads (detailed routing), while the committed flow pins 8, so a rebuild can
differ in detail. The stepping-B ECO and the hand-off views (LEF, Liberty) are not started. The
design is one flat level, so no hierarchy is timed flat. The documents are in doc/ (plan.rst,
interface.rst, design_review.rst, model_checking.rst).
