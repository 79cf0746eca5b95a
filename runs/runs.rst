Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Std-cell area (um2)
   * - base, core 2050 x 1580 um, timing-driven placement, platform adder map
     - 3_place
     - -4.16 at 12.2
     - -3995
     - +0.39
     - not routed
     - not run
     - 650,718 (61.7%)
   * - lead, core 2150 x 1650 um, adders by ABC, placement not timing-driven
     - 3_place
     - -1.01 at 12.2, -0.63 at 12.6
     - -130 at 12.2, -32 at 12.6
     - +0.53
     - not routed
     - not run
     - 684,749 (50.2%)
   * - A, core 2200 x 1700 um (44%), RTL 8ebed14
     - global route, stopped in overflow
     - -0.81 at 12.2 placed; -1.93 at 12.6 after the tree
     - -37 at 12.2 placed; -60 at 12.6 after the tree
     - +0.085 after the tree
     - not converged after 183 iterations
     - not routed
     - 687,076 (44.0%)
   * - b1, gaps shared, soft blockages, layer shares 0.25 to 0.05, RTL 8ebed14
     - global route, ten iterations
     - -2.43 at 12.2 after the tree
     - -529 at 12.2
     - +0.100
     - 107,799
     - not routed
     - 694,210 (44.5%)
   * - b2, as b1 with core 2350 x 1800 um
     - global route, ten iterations
     - -1.42 at 12.2 placed
     - -117 at 12.2 placed
     - +0.136 placed
     - 56,224
     - not routed
     - 702,153 (34.2%)
   * - c, placement blockages over the gaps
     - detailed placement failed (DPL-0033)
     - 
     - 
     - 
     - 
     - 
     - 
   * - c0, b1 without soft blockages, trees without non-default rules, RTL d75ac34 (freeze)
     - global route, ten iterations; then the routed run
     - -0.21 at 12.2 placed; -1.07 at 12.2 after the tree
     - -8.9 placed; -72 after the tree
     - +0.075 after the tree
     - 89,562
     - see the routed row
     - 678,316 (43.4%)
   * - c0 routed (runs/routed.rst)
     - GDS and full sign-off (SIGNOFF FAIL)
     - -14.57 at 12.6, ss, extracted
     - -1,235 (1,956 endpoints)
     - -0.26 (func), -2.21 (shift)
     - 89,447
     - 73,974 (router check 36,639)
     - 770,044 with the tree and repair
   * - d1, revised floorplan as planned (edge rows, QS island), core 2200 x 1688 um
     - global route, ten iterations
     - -0.89 at 12.2 placed
     - -141 at 12.2 placed
     - -0.014 after the tree (2,964 hold buffers)
     - 114,100
     - not routed
     - 699,849 (45.5%)
   * - d3, soft blockages, 30 um outer channels, new clock tree
     - global route, ten iterations
     - -0.10 at 12.2 placed; -0.73 after the tree
     - -0.1 at 12.2 placed
     - +0.08 after the tree
     - 39,100
     - not routed
     - 670,644 (43.6%)
   * - d4, as d3 with QS0 and QS1 278 um apart
     - global route, ten iterations
     - -1.03 at 12.2 placed
     - -2,534 at 12.2 placed
     - +0.09 after the tree
     - 37,176
     - not routed
     - 666,383 (43.4%)
   * - d6, as d3 without routability inflation, fences over the narrow gaps (commit c86a25d)
     - GDS, three detailed-routing iterations in overflow
     - +0.001 at 12.2 placed; -0.12 after the tree; -8.40 at 12.6 routed
     - 0.0 at 12.2 placed
     - +0.10 after the tree; -0.94 routed
     - 42,238
     - 43,676 (router check 34,756)
     - 655,460 (42.6%)
   * - e1, QS0 and QS1 at the band's ends, strips of 183.8 um
     - 4_cts; global route
     - -0.341 at 12.2 placed; -0.50 after the tree
     - -1.4 at 12.2 placed
     - 4 endpoints left by hold repair at its 0.1 ns margin, worst 0.037 ns short
     - 4,709 placed; 10,449 after the tree
     - not routed
     - not measured
   * - e2, as e1 with strips of 142.4 (south) and 225.2 um (north)
     - 3_place; global route
     - -0.337 at 12.2 placed
     - -81.1 at 12.2 placed
     - not run
     - 6,196 placed
     - not routed
     - 651,116 (42.4%)
   * - e3, as e2 with the descriptor buses in the south strips
     - 3_place; global route
     - -0.061 at 12.2 placed
     - -7.4 at 12.2 placed
     - not run
     - 6,041 placed
     - not routed
     - not measured
   * - e4, as e1 with the descriptor buses in the south strips
     - 3_place; global route
     - -0.127 at 12.2 placed
     - -0.3 at 12.2 placed
     - not run
     - 3,947 placed
     - not routed
     - 649,544 (42.3%)
   * - e5, as e4 with the north row in the order DESC1HI, FS1, FS0
     - 3_place; global route
     - -0.079 at 12.2 placed
     - -0.1 at 12.2 placed
     - not run
     - 13,394 placed
     - not routed
     - not measured
   * - e6, as e4 with QS0 20.7 um lower and no logic in the pocket below the keep-out
     - 3_place; global route
     - -0.079 at 12.2 placed
     - -1.2 at 12.2 placed
     - not run
     - 7,259 placed
     - not routed
     - not measured
   * - e7, as e4 with the north strips' mouths (60 um) kept free of logic
     - 3_place; global route
     - -0.357 at 12.2 placed
     - -15.3 at 12.2 placed
     - not run
     - 2,060 placed
     - not routed
     - not measured
   * - e8, as e4 with partial blockages over the north strips
     - 3_5_place_dp failed
     - not reached
     - not reached
     - not run
     - not routed
     - not routed
     - not measured
   * - e9, as e7 with the south strips' mouths kept free as well
     - 3_place; global route
     - -0.258 at 12.2 placed
     - -47.1 at 12.2 placed
     - not run
     - 2,039 placed
     - not routed
     - not measured
   * - e10, as e7 with 100 um of the north strips and QS0's corner kept free (the committed floorplan)
     - 3_place; global route
     - -0.224 at 12.2 placed
     - -105.2 at 12.2 placed
     - not run
     - 1,208 placed
     - not routed
     - not measured
   * - e11, as e7 with QS0 in MX
     - 3_place; global route
     - -0.350 at 12.2 placed
     - -0.4 at 12.2 placed
     - not run
     - 2,312 placed
     - not routed
     - not measured
   * - e12, as e10 with QS1's south mouth and corner kept free
     - 3_place; global route
     - -0.124 at 12.2 placed
     - -1.2 at 12.2 placed
     - not run
     - 15,433 placed
     - not routed
     - not measured
   * - e13, as e10 with ``deq_rsp_`` in the north strip and ``deq_req_`` in the south strip
     - 4_cts; global route
     - -0.035 at 12.2 placed; -0.350 after the tree
     - -0.3 at 12.2 placed
     - 812 hold buffers
     - 1,222 placed; 5,376 after the tree
     - not routed
     - not measured
   * - r1, the committed flow at 62aed1c (floorplan of e10), 8 threads
     - detailed route, stopped by the end of the session
     - -0.224 at 12.2 placed; -0.269 after the tree; -0.444 after repair at global route
     - -105.2 at 12.2 placed
     - met at the 0.1 ns margin after repair at global route, 827 hold buffers
     - 1,208 placed (e10); 5,598 after the tree
     - router: 106,020 after the first iteration, 12,085 after the ninth
     - 649,933 (42.3%) placed
   * - base, the committed flow at 16e119f rebuilt (as r1), 8 threads
     - global route
     - -0.224 at 12.2 placed; -0.269 after the tree; -0.444 after repair at global route
     - -105.2 at 12.2 placed
     - met at the 0.1 ns margin, 827 hold buffers
     - 5,598 after the tree
     - not routed
     - as r1
   * - x1, south strips' mouths and two corners kept free (flow at eeff8a0), 6 threads to global route
     - detailed route, stopped after four iterations; then routed again under the bounded route stage
     - -0.182 at 12.2 placed; -0.212 after the tree; -0.222 after repair at global route
     - -0.3 at 12.2 placed
     - met at the 0.1 ns margin, 216 hold buffers
     - 4,882 after the tree
     - router: 101,841 after the first iteration, 30,096 after the fourth (10 threads)
     - 2,864,434 with the macros at global route (base 2,859,879)
   * - x3, base with one site of detailed-placement padding
     - detailed placement failed (DPL-0033)
     - not reached
     - not reached
     - not reached
     - not reached
     - not routed
     - not measured
   * - x4, x1 with one site of padding, fixed cells without
     - global route
     - -0.134 at 12.2 placed; -0.460 after the tree; -0.395 after repair at global route
     - -0.2 at 12.2 placed
     - met at the 0.1 ns margin, 229 hold buffers
     - 7,105 after the tree
     - not routed
     - not measured
   * - x5, x1 with a tree of clkbuf_4 and clkbuf_8
     - clock trees; stopped in global route
     - -0.453 after the tree before repair
     - not counted
     - not counted
     - not counted
     - not routed
     - not measured
   * - x6, x1 with clkbuf_8 sink buffers
     - global route; stopped in repair
     - not counted
     - not counted
     - not counted
     - 5,044 after the tree
     - not routed
     - not measured
   * - x7, x1 with sink clusters of 30 within 100 um
     - global route; stopped in repair
     - not counted
     - not counted
     - not counted
     - 4,987 after the tree
     - not routed
     - not measured
   * - x8, x1 with MIN_CLK_ROUTING_LAYER met1 (no effect: layers are set at the floorplan)
     - global route; stopped in repair
     - as x1
     - as x1
     - as x1
     - 4,882 after the tree
     - not routed
     - not measured
   * - x9, x1 with gate groups within 150 um
     - global route; stopped in repair
     - -0.968 after the tree
     - -64.0 after the tree
     - not counted
     - 8,456 after the tree
     - not routed
     - not measured
   * - x10, x1 with gate groups within 100 um
     - global route; stopped in repair
     - -0.885 after the tree
     - -54.0 after the tree
     - not counted
     - 22,529 after the tree
     - not routed
     - not measured
   * - r2, the committed flow at 8685459 (stages to global route as x1), route bounded at iteration 10, 14 threads
     - GDS and full sign-off (SIGNOFF OPEN)
     - -1.117 at 12.6, ss, extracted (255 endpoints); -1.02 at 12.2 in the flow's final report
     - -83.6 at 12.6 (sign-off)
     - +0.052 at ff, met in both modes
     - 4,882 after the tree
     - router 8,626; sign-off router check 8,277; deck 3,178
     - 750,785 with the tree and repair
   * - t1, r2's global route with the met3 tracks moved onto the rails before detailed routing, 14 threads
     - detailed route, eleven iterations (not filled or streamed)
     - not measured
     - not measured
     - as r2
     - 4,882 after the tree (as r2)
     - router 5,193 (r2 8,626)
     - as r2
   * - g4, r2's database after the tree with each supply's met4 stripes 54.28 um apart, standalone global route
     - global route, one thread
     - not measured
     - not measured
     - not measured
     - 2,894 (5,057 for the grid rebuilt as r2's, g6)
     - not routed
     - as r2
   * - r3, the committed flow at 68e8c19 (met3 tracks on the rails, met4 stripes 54.28 um a supply), stages to global route at 8 threads, route at 14
     - GDS and full sign-off (SIGNOFF OPEN)
     - -1.181 at 12.6, ss, extracted (263 endpoints); -0.584 at 12.2 after repair at global route; -1.02 at 12.2 in the flow's final report
     - -106.1 at 12.6 (sign-off)
     - +0.057 at ff, met in both modes
     - 2,810 after the tree
     - router 2,634; sign-off router check 2,507; deck 668
     - 751,844 with the tree and repair
   * - r3c, the flow of r3 (commit adc472c) rebuilt by make from an empty build folder on a new machine, 7 threads to global route
     - global route (stopped in repair after global routing)
     - -0.182 at 12.2 placed (2 endpoints); -0.212 after the tree
     - -0.3 at 12.2 placed
     - 216 hold buffers after the tree
     - 2,810 after the tree (as r3)
     - not routed
     - as r3
   * - p1, commit acee638: one slot-phase register per unit, 14 threads to global route
     - detailed route, stopped after iteration 5 for k1
     - -0.239 at 12.2 placed (891 endpoints); -0.772 after the tree; -0.969 after repair at global route (1,118 endpoints)
     - -46.8 at 12.2 placed; -410.0 after repair at global route
     - 848 hold buffers after the tree, 35 after global routing
     - 2,559 after the tree
     - router 81,520, 48,878, 47,138, 19,759, 11,935 and 8,988 after iterations 0 to 5 (r3 80,542 to 8,054)
     - not measured
   * - s1, p1 with two sites of padding each side of csr's cells in every legalization
     - global route (stopped in repair after global routing)
     - -0.279 at 12.2 placed (1,177 endpoints); -0.594 after the tree
     - -72.8 at 12.2 placed
     - 617 hold buffers after the tree
     - 2,896 after the tree
     - not routed
     - not measured
   * - k1, commit dfbe212: p1 with the hot-flow byte count added through a parallel-prefix carry network, 4 threads to global route, route at 14
     - GDS and full sign-off by make signoff (SIGNOFF FAIL on the stale record row only; open otherwise)
     - -0.127 at 12.2 placed (482 endpoints); -0.657 after the tree; -0.806 after repair at global route (219 endpoints)
     - -27.5 at 12.2 placed; -56.1 after repair at global route
     - 1,178 hold buffers after the tree, 16 after global routing
     - 3,017 after the tree
     - router 4,048; sign-off router check 3,946; deck 1,408; setup -1.117 at 12.6, ss, extracted (233 endpoints)
     - 754,243 with the tree and repair
   * - k3, commit 818e6cd: k1 synthesized with ABC_AREA 1 and SYNTH_ARGS -noabc (53,339 cells)
     - global route (stopped in repair after global routing)
     - -0.041 at 12.2 placed (1 endpoint); -0.097 after the tree
     - -8.1 at 12.2 placed
     - 982 hold buffers after the tree
     - 18,309 after the tree
     - not routed
     - not measured
   * - n1, commit 858a37f: k1 with the fold's and counters' carries from prefix networks, 7 threads to global route, route at 14
     - GDS and full sign-off by make signoff (SIGNOFF OPEN: every failure on the pending list)
     - -0.345 at 12.2 placed (126 endpoints); -0.269 after the tree; -0.295 after repair at global route (28 endpoints)
     - -5.2 at 12.2 placed; -2.8 after repair at global route
     - 967 hold buffers after the tree, 32 after global routing
     - 2,422 after the tree
     - router 3,804; sign-off router check 3,637; deck 780; setup -0.431 at 12.6, ss, extracted (44 endpoints)
     - 752,827 with the tree and repair
   * - n2, n1 with hard blockages over the three strip corners' diagonal squares (50 um)
     - global route (stopped in repair)
     - not read
     - not read
     - 668 hold buffers after the tree
     - 2,710 after the tree
     - not routed
     - not measured
   * - n3, commit ca2bd70: n1 with six copies of the group register behind their own clock gates
     - global route
     - -0.040 at 12.2 placed (1 endpoint); -0.201 after the tree; -0.491 after repair at global route (40)
     - -8.0 at 12.2 placed; -4.9 after repair at global route
     - 826 hold buffers after the tree
     - 5,819 after the tree
     - not routed
     - not measured
   * - n3b, n3 with clkbuf_4 and clkbuf_8 in the tree builder's list
     - global route (stopped in repair)
     - -0.032 after the tree (5 endpoints)
     - not read
     - 902 hold buffers after the tree
     - 5,536 after the tree
     - not routed
     - not measured
   * - n3c, n3 placed in the routability mode
     - global route (stopped in repair)
     - 0.000 at 12.2 placed; -0.623 after the tree (587 endpoints)
     - not read
     - 784 hold buffers after the tree
     - 9,007 after the tree
     - not routed
     - not measured
   * - n4, commit 44adfa9: n1's RTL with the deep buffer chains rebuilt as balanced trees after detailed placement
     - GDS and full sign-off (SIGNOFF OPEN: every failure on the pending list)
     - -0.343 at 12.2 placed (95 endpoints); -0.193 after the tree (147); -0.375 after repair at global route (31)
     - -4.3 at 12.2 placed; -4.7 after repair at global route
     - 974 hold buffers after the tree
     - 1,574 after the tree
     - router 2,103; sign-off router check 2,040; deck 264; setup -0.311 at 12.6, ss, extracted (46 endpoints)
     - 744,579 with the tree and repair
   * - n5, n4's route with closure rounds: 2,530 antenna diodes, slew repair at 20%, setup at 12.2 with buffering, hold
     - closure round 1, detailed route stopped after eight iterations
     - -0.789 at 12.2 extracted before the round; -0.576 on the round's estimate
     - -880.5 before; -15.2 on the estimate
     - +0.100 on the estimate
     - not read
     - router 10,850 after eight iterations (5,701 instances touched)
     - not measured
   * - n5a, n4's route with one closure round: clock touch-up, slew repair at 10%, setup at 12.2 with buffering, hold
     - closure round, detailed route stopped after seven iterations
     - -0.545 at 12.2 on the round's estimate
     - -28.7 on the estimate
     - +0.100 on the estimate
     - not read
     - router 10,744 after seven iterations (1,676 instances touched)
     - not measured
   * - n5b, n4's route with one closure round at 12.6: clock touch-up, setup with buffering, hold (commit fba23d0)
     - closure round routed and extracted; not signed off
     - -0.321 at 12.6 on the round's estimate (a path from scan_mode)
     - -4.1 on the estimate
     - -0.912 at ss, -0.290 at ff, extracted (delay cell on a long clock net)
     - not read
     - router 1,862 (206 instances touched)
     - not measured
   * - n5c, n5b with the delay cells at their gates' loads (commit 1cc6e13)
     - closure round routed; sign-off stopped after LVS (grid FAIL, IR ERROR: kept clock cells without supply)
     - -2.965 at 12.6, ss, extracted (49 endpoints)
     - -36.3 at 12.6
     - +0.290 at ss, +0.030 at ff on the flow constraints
     - not read
     - router 1,937; sign-off router check 1,865
     - not measured
   * - n4b2, stepping-B round 1 on n4 again, setup repair with the scan controls held
     - round routed, extracted, signed off under heather_aqm_b.toml (FAIL)
     - -0.566 at 12.207, ss, extracted (134 endpoints)
     - -20.9
     - +0.101
     - not read
     - router check 1,940, DRC 246 (193 instances touched, 0.39%)
     - not measured
   * - n6, n4's placement; clock touch-up, port buffers at their pins and slew repair with a 20% margin after the tree; setup repaired with the scan controls held (commit 52664dd)
     - signed off (OPEN)
     - -0.252 at 12.2 at global route; -0.167 at 12.6, ss, extracted (35 endpoints)
     - -1.7 at 12.6
     - +0.076 at ff
     - 2,176 after the tree
     - router check 2,637, DRC 422
     - 764,466 on the final database
   * - n6b, stepping-B round 1 on n6, setup repair with the scan controls held
     - round routed (not converged, 15,790 router violations), extracted, signed off under heather_aqm_b.toml (FAIL)
     - -0.252 at 12.207 on the round's estimate; -0.744 at 12.207, ss, extracted (115 endpoints)
     - -20.9
     - +0.100 on the estimate
     - not read
     - router check 2,653, DRC 491 (258 instances touched, 0.51%)
     - not measured
   * - n7, n6 with slow clock leaves split by a copy of their buffer at 0.13 ns on the estimate (commit 1ee3e20)
     - global route; not routed
     - -0.350 at 12.2 at global route (44 endpoints)
     - -6.2 at 12.2
     - +0.100 at global route; 937 hold buffers after the tree
     - 2,420 after the tree
     - not routed
     - not measured
   * - n7b, n7 with the split limit back at 0.17 ns (commit 0aceba6)
     - signed off (OPEN)
     - -0.264 at 12.2 at global route (43 endpoints); -0.213 at 12.6, ss, extracted (60 endpoints)
     - -3.1 at 12.2 at global route; -4.8 at 12.6
     - +0.100 at global route; 905 hold buffers after the tree; +0.076 at ff
     - 2,114 after the tree
     - router 2,817; router check 2,715, DRC 435
     - 762,245 on the final database
   * - n7b-b, stepping-B round 1 on n7b, setup repair with the scan controls held
     - round repaired; its route stopped (40,274 violations after the fourth iteration of its fourth attempt)
     - -0.583 at 12.207 extracted before repair; -0.085 on the round's estimate (8 endpoints)
     - -0.3 on the estimate
     - +0.100 on the estimate
     - not read
     - not signed off (202 instances touched, 0.40%)
     - not measured
   * - n8b, n7b-b with each route attempt in a session of its own (commit 5c3b10b, 7 threads)
     - signed off under heather_aqm_b.toml (FAIL)
     - -0.085 at 12.207 on the round's estimate; -0.434 at 12.207, ss, extracted (132 endpoints)
     - -13.8 at 12.207
     - +0.098
     - not read
     - router 2,737 (fourth attempt); router check 2,654, DRC 384
     - 763,435 on the final database
   * - n8c, closure round on n7b's route: slew at 5% margin, setup at 12.6 with 0.1 margin (commit 5c3b10b)
     - signed off (OPEN)
     - +0.105 at 12.6 on the round's estimate; -5.072 at 12.6, ss, extracted (363 endpoints)
     - -625.2 at 12.6
     - +0.100
     - not read
     - router 2,411 (third attempt); router check 2,322, DRC 338
     - 763,127 on the final database
   * - n9b, n8b with unlimited capacity for the changed nets' global routes (commit 68a855e, 7 threads)
     - signed off under heather_aqm_b.toml (FAIL)
     - -0.078 at 12.207 on the round's estimate; -0.333 at 12.207, ss, extracted (106 endpoints)
     - -7.9 at 12.207
     - +0.100
     - not read
     - router 2,569 (fourth attempt); router check 2,481, DRC 397
     - 763,338 on the final database
   * - n9c, n8c with unlimited capacity for the changed nets' global routes (commit 68a855e)
     - signed off (OPEN)
     - +0.105 at 12.6 on the round's estimate; -0.811 at 12.6, ss, extracted (8 endpoints)
     - -3.1 at 12.6
     - +0.068
     - not read
     - router 2,988 (third attempt); router check 2,921, DRC 745; 3,781 macro-edge wires
     - 763,127 on the final database
   * - n10 (first attempt), n7b with the clock gates' branch buffers sized to their loads, slews read without new parasitics (commit c34736c)
     - tree; stopped at global route
     - -3.68 at 12.2 after the tree, scan controls free (flow's report)
     - not read
     - +0.067 after the tree
     - not read
     - not routed
     - not measured
   * - n10, the sizes read after new parasitics and a raise-only pass after the touch-up (commit ae1548e)
     - signed off (OPEN)
     - -0.223 at 12.2 at global route (25 endpoints); -0.326 at 12.6, ss, extracted (58 endpoints)
     - -2.2 at 12.2 at global route; -7.0 at 12.6
     - +0.089 at global route; 909 hold buffers after the tree
     - 2,128 after the tree
     - router 2,581; router check 2,477, DRC 297
     - 741,867 on the final database (floorplan check)
   * - n10b, stepping-B round 1 on n10 (commit ae1548e, 8 threads)
     - signed off under heather_aqm_b.toml (FAIL)
     - +0.457 at 12.207 on the round's estimate; -0.239 at 12.207, ss, extracted (119 endpoints)
     - -8.2 at 12.207
     - +0.096
     - not read
     - router 2,679 (second attempt); router check 2,572, DRC 449
     - 743,205 (sign-off's cell area)
   * - n11, n10 with -distance_between_buffers 300 in the tree builder's arguments (scratch checkout, not committed)
     - tree; not taken further
     - -3.43 at 12.2 after the tree, scan controls free (flow's report)
     - not read
     - +0.091 after the tree; 848 hold buffers
     - not routed
     - not routed
     - not measured
   * - n12, n10's flow with the free registers' tree head moved up its delay chain (scratch checkout: commit 811e03c with flow/clock_heads.tcl of commit db20050 only)
     - global route; detailed route stopped after 25 minutes
     - -0.181 at 12.2 at global route (9 endpoints)
     - -0.7 at 12.2 at global route
     - +0.039 at global route; 707 hold buffers after the tree
     - 2,118 after the tree
     - not routed
     - not measured
   * - n13, n12 with the late port branches advanced (commit db20050)
     - signed off (FAIL: the clocks class failed only on its stale pending row)
     - -0.224 at 12.2 at global route (25 endpoints); -0.968 at 12.6, ss, extracted (26 endpoints)
     - -1.5 at 12.2 at global route; -4.1 at 12.6
     - +0.028 at global route; 713 hold buffers after the tree; +0.071 routed
     - 2,114 after the tree
     - router 2,665; router check 2,584, DRC 362
     - 740,181 (sign-off's cell area)
   * - n14, n13's route with the closure round: buffers on setup-critical nets, later capture clocks (commit bb6c9ec)
     - signed off (FAIL, 22 passed; clocks on clock-pin slew)
     - +0.101 at 12.6 on the round's estimate; -0.105 at 12.6, ss, extracted (11 endpoints)
     - -0.35 at 12.6
     - +0.100 on the round's estimate; +0.015 routed
     - 2,114 after the tree (n13's)
     - router 2,629; router check 2,556, DRC 1,495
     - 740,968 (sign-off's cell area)
   * - n16, n13's route with the closure round kept off the SRAMs, capture cells under a slew bound and a margin (commit 109aff8)
     - signed off (FAIL, 22 passed; clocks only on its stale pending row)
     - +1.163 at 12.6 on global-route parasitics after the round; -0.018 at 12.6, ss, extracted (2 endpoints)
     - -0.034 at 12.6
     - +0.100 on the round's estimate; +0.089 routed
     - 2,114 after the tree (n13's)
     - router 2,433; router check 2,359, DRC 277
     - 741,107 (sign-off's cell area)
   * - n17, the committed flow rebuilt in a clean build folder (commits febc2a6 and 2f5b6cd)
     - route equal to n13's (router 2,665 after eleven iterations); closure round as n16's (90 instances, router 2,433); signed off at commit 00cff34 (OPEN, 24 passed; record passed against n16's rows)
     - -0.018 at 12.6, ss, extracted (2 endpoints)
     - -0.034 at 12.6
     - +0.089 routed
     - 2,114 after the tree (n13's)
     - router 2,433; router check 2,359, DRC 277; macro-drc: 161 markers on the route (one via3.2), 99 on the closure round's database and on 6_final.gds (one via.2, one via3.2)
     - 741,107 (sign-off's cell area)
   * - y1, x1 with the strips' mouths and inner corners kept free of every cell from detailed placement on
     - global route; stopped in repair
     - -0.082 at 12.2 placed; -0.614 after the tree
     - -8.9 at 12.2 placed
     - 809 hold buffers
     - 7,767 after the tree
     - not routed
     - not measured
   * - y2, y1 with four sites of padding beside clock buffers and gates
     - global route; stopped in repair
     - -0.082 at 12.2 placed; -0.554 after the tree
     - -8.9 at 12.2 placed
     - 815 hold buffers
     - 11,591 after the tree
     - not routed
     - not measured

Slack is at ss 1.60 V 100 C with 5% derates, ideal clocks, placement parasitics, and the
functional mode with the scan controls held low. The SRAM figures rest on the macros' typical-only
Liberty and are estimates. The first two runs are at commit cbf3888. Runs A to c0 are recorded in
runs/outline_44.rst, runs d1 to d6 (d2 and d5 included) in runs/floorplan_revision.rst, runs e1 to e13, base, x1, x3 to x10, y1 and y2 in
runs/floorplan_ends.rst, and the routed runs c0, d6 and r2 in runs/routed.rst, and runs t1, g4 and r3 in runs/grid_tracks.rst, runs r3c, p1, s1, k1 and k3 in runs/phase_and_adder.rst, runs n1 and n2 in runs/fold_and_corners.rst, and runs n3, n3b, n3c and n4 in runs/select_trees.rst, and the closure rounds n5, n5a, n5b and n5c in runs/closure_eco.rst, runs n6, n7 and n7b in runs/pre_route_fixes.rst, the ECO route runs n8b, n8c, n9b and n9c in runs/eco_route.rst, runs n10 and n11 in runs/clock_branches.rst (n10b in runs/stepping_b.rst), runs n12 and n13 in runs/clock_heads.rst, run n14 in runs/closure_critical.rst, run n16 in runs/closure_mends.rst, run n17 in runs/macro_drc.rst, and the stepping-B rounds in runs/stepping_b.rst.

First placement
---------------

The first placement stopped for 30 minutes in the first repair of timing-driven global placement
and was ended. A side run without timing-driven placement placed the same netlist in 70 s and
repaired it in 201 s, and showed the two causes: the cells needed a density of 0.60 against the
0.55 asked (``GPL-1004 Minimum Feasible Density 0.6000``), and the worst path ran through ten
``sky130_fd_sc_hd__fa_1`` cells of the platform's adder map (-10.2 ns, queue-state merge). The
outline grew to 2150 x 1650 um, adders are mapped by ABC, and global placement is not
timing-driven. The worst endpoints at 12.6 ns are now::

   u_queue_state.view_bytes_c5[22]/D        -0.63
   u_dequeue_front.group_c1[3]/D            -0.53
   u_aqm_decide.dec_drop_c12/D              -0.47
   u_drain_rate.u_fs0.u_macro/din0[23]      -0.46
   u_queue_state.u_qs1.u_macro/csb1         -0.42

They are logic paths of the AQM view, the channel-group lookup, the AQM decision and the FS0 and
QS macro inputs. The floorplan check passes every item but the scan chains: chain 2 is cut after
``u_csr.select_group[8]`` and 560 scan flip-flops are on no chain, which stands in
``signoff/pending``. Not run: clock trees, routing, GDS and the full sign-off.
