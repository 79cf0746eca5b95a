First routed database
=====================

Run ``c0`` (RTL freeze d75ac34, committed settings from commit 93d4de6) was taken from the clock
trees through global routing, detailed routing, fill and GDS, and signed off as it stands. The
floorplan overflows in global routing (runs/outline_44.rst, review item L-1), so this database is
not clean; it is the base that the checks below were run on.

Clock trees
-----------

The project's clock report (``scripts/clock_report.tcl``, called after the tree in
``flow/post_cts.tcl``), late arrivals at ss and early ones at ff, in ns::

   core_clk all registers           10870 pins  late 4.577 .. 6.940 mean 6.022 skew 2.363  early 1.646 .. 2.486
   core_clk SRAM clock pins            16 pins  late 5.662 .. 6.920 mean 6.147 skew 1.259  early 2.024 .. 2.486
   core_clk SRAM read capture         277 pins  late 6.045 .. 6.429 mean 6.211 skew 0.384  early 2.167 .. 2.309
   core_clk input port registers     1002 pins  late 4.828 .. 6.425 mean 5.731 skew 1.597  early 1.740 .. 2.305
   core_clk output port registers      92 pins  late 5.362 .. 6.425 mean 5.707 skew 1.063  early 1.928 .. 2.305
   core_clk SRAM clock pins lead their capture flops by 0.064 ns (late)
   hclk     all registers             108 pins  late 2.223 .. 2.941 mean 2.497 skew 0.718  early 0.777 .. 1.037

The SRAM clock pins and the flip-flops that capture their read data are balanced within 0.06 ns.
The spread over all registers (2.36 ns late) comes from the 391 clock gates, whose branches the
tree builder balances against the free ones with delay buffers. Repair after the tree ended at
WNS -1.07 ns (12.2 ns) with hold +0.075 ns.

Routing
-------

Global routing stopped after ten congestion iterations with 89,447 tracks of overflow and 7.07 m of
wire. Antennas were not repaired: the repair inserted 3,283 diodes and its incremental routes had
not ended after 30 minutes, so the run was restarted without it. Detailed routing ran two
iterations at 14 threads (the committed flow pins 8).
The router left 285,023 violations (422,617 after the first iteration, 304,974 after the second).

The floorplan check passes every item on the routed database but one SRAM pin driver at 10.1 um
(keep-out free of cells and wires on every layer, pins, layers, macros, chains), and both own
simulations pass on its netlist::

   scan_shift: PASS 8 chains, 10962 flip-flops
   reset_xsim: PASS 6 control outputs known from reset to 1024 core_clk cycles after release

Sign-off
--------

``signoff run signoff/heather_aqm.toml -j 13 -D variant=c0 --record`` on the routed database and
GDS of ``c0``, in ``func`` and ``shift`` at every corner::

   SIGNOFF FAIL heather_aqm (not signed off): 21 passed; failed: grid, routing, antenna, drc,
   lvs, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - lock, design, bench, coverage, mutants, size, structure, crossings, equiv, rtl, gatesim
     - pass (coverage 99.6% and 99.3%, mutants 28 of 30 and 17 of 20)
     -
   * - placement, macros, parasitics, corners, constrained, exceptions, sdc
     - pass
     -
   * - power, ir
     - pass: 161.8 mW (104.6 mW of it the locked macro estimates), drop 0.43% (7.7 mV); estimates
     - SRAM power is the specification's estimate
   * - grid
     - failed only on the stale pending row of the rail below the keep-out, which the shortened
       rows fixed; the row is removed
     -
   * - routing
     - 36,639 violations (spacing on met1 to met4, cut shorts)
     - overflowed global route (L-1)
   * - drc
     - 73,974 violations, most m1.2 (27,609) and m2.2 (21,749)
     - same
   * - lvs
     - 1,041 shorts, and wires touching the SRAMs' inner met1 at their edges
     - same
   * - antenna
     - 1,016 nets (worst ratio 3,032 against 400)
     - antenna repair left out while the route overflows
   * - electrical
     - 7,082 pins over the 0.75 ns slew at ss, worst 23.4 ns
     - long detours of the unfinished route
   * - slack
     - setup -14.57 ns at ss (func), on the detoured AHB address net; hold -0.26 ns (func) and
       -2.21 ns (shift); removal -3.0 ns in shift on ``core_rst_n``
     - detours; the clock spread; hold in shift was not repaired at the shift period
   * - clocks
     - port-register skew 1.18 ns (core_clk) and 0.77 ns (hclk) at ss, clock-pin slew 478 ps at tt
     - coarse balance of the 391 gated branches; detoured clock nets

Every failure stands in ``signoff/pending``. The figures are in runs/signoff.csv. Not run:
the stepping-B ECO.

Routed run of the revised floorplan
===================================

Run ``d6`` (runs/floorplan_revision.rst) has the settings committed at c86a25d, placed at 7
threads and detail-routed at 14. It was taken to GDS although its global route overflowed by
42,238 tracks, so that the revised floorplan is measured by the same checks as ``c0``; detailed
routing stopped after its three iterations (235,687, 182,957 and 170,138 violations) with the
overflow unresolved. Before sign-off, the two clock root buffers were renamed in the final
database from ``core_clk_root`` and ``hclk_root`` to ``*_root_buffer``, because they shared their
names with their output nets and the written netlist could not be read (fixed in the flow since).

``signoff run signoff/heather_aqm.toml -j 12 -D variant=d6``, then ``--only ir,power`` with the
strap ends of the new outline as power sources::

   SIGNOFF FAIL heather_aqm (not signed off): 21 passed; failed: ir, record; open: routing,
   antenna, drc, lvs, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - ``c0``, first floorplan
     - ``d6``, revised floorplan
   * - routing (sign-off router check)
     - 36,639
     - 34,756
   * - drc
     - 73,974
     - 43,676, most m1.2 (17,976) and m2.2 (12,949)
   * - lvs
     - 1,041 shorts
     - 1,267 shorts, and wires touching the SRAMs' inner met1 at their edges
   * - antenna
     - 1,016 nets
     - 874 nets (antenna repair is left out while the route overflows)
   * - electrical, slew at ss
     - 7,082 pins, worst 23.4 ns
     - 6,416 pins, worst 7.3 ns
   * - setup at ss, func, 12.6 ns
     - -14.57 ns
     - -8.40 ns (2,099 endpoints); +0.07 ns at tt
   * - hold, func and shift
     - -0.26 ns func, -2.21 ns shift
     - -0.94 ns at ss, -0.40 ns at ff, equal in both modes; no removal check in shift
   * - port-register skew, core_clk at ss
     - 1.18 ns
     - 1.76 ns at one register (``u_descriptor_store.u_desc1lo.p1_rdata[11]``), 2 of 687 over
       0.5 ns
   * - clock-pin slew at tt
     - 478 ps
     - 160 ps on 112 of 10,962 pins
   * - power and IR drop
     - 161.8 mW, 0.43%
     - 163.2 mW, 0.46% (8.4 mV); estimates
   * - record
     - recorded
     - fails against the record of ``c0``, which was not renewed

The floorplan check on the routed database passes every item but the one SRAM driver at 10.0 um and
utilization (48.6% with the tree and hold buffers, 42.6% as placed), and both own simulations pass
on its netlist (``scan_shift: PASS 8 chains, 10962 flip-flops``, ``reset_xsim: PASS 6 control
outputs known``).

Every remaining failure traces to the overflowed route: the worst setup, hold, slew and port-skew
endpoints sit on nets that the route detours round the island, and before routing the same
database had -0.12 ns setup at 12.2 ns, +0.10 ns hold and every port register within 0.37 ns of
the mean (runs/floorplan_revision.rst). The stepping-B ECO was not run on it, since an ECO cannot
repair an unfinished route.

Band-end floorplan
------------------

Run ``f2`` is the committed flow at commit b67fbff (QS0 and QS1 at the band's ends, 60 um of the
north strips kept free), variant ``base`` at 8 threads. After the tree its global route overflowed
by 7,243 tracks. Antenna repair after global routing (5 iterations, 30% margin) then found 1,244
violations, put in 329 jumpers and 2,265 diodes, and the incremental global route that followed
had not ended after 30 minutes, so the run was stopped and the route stage now leaves antennas to
the repair after detailed routing (commit 851139d).

Run ``r1`` is the committed flow at commit 62aed1c (100 um of the north strips and QS0's corner
kept free), variant ``r1`` at 8 threads. Its route stage ran as committed at 851139d: the antenna
hook of its global route had been emptied before the stage sourced it. Figures at ss on the
flow's own parasitics:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - placement
     - WNS -0.224 ns at 12.2 ns (876 endpoints), as in run ``e10``
   * - clock trees
     - WNS -0.269 ns (293 endpoints), 827 hold buffers, late spread 1.06 ns over all
       registers; port registers within -0.43 to +0.42 ns of the mean (core_clk) and -0.09 to
       +0.12 ns (hclk); SRAM clock pins -0.07 to +0.04 ns from their read capture flops
   * - global route
     - 5,598 tracks over after the tree (7,243 in ``f2``, and 9,686 in ``f1``, the committed flow at
       02fd495 with the settings of ``e4``, stopped during its global route)
   * - repair at global route
     - WNS -0.444 ns at 12.2 ns (158 endpoints), hold met at its 0.1 ns margin
   * - detailed route
     - 106,020, 64,921, 61,078, 32,763 and 22,263 violations after the first five iterations

Detailed routing of ``r1`` was still running when this record was written, so no routed database,
GDS or sign-off of the band-end floorplan exists yet. Its violations fell by a third to a half in
each iteration from the fourth on. What it leaves is judged by the sign-off router check once it
ends; the overflow at the strips' mouths (review item BE-1) is where it is expected.

Run ``x1``
~~~~~~~~~~

Run ``x1`` is the flow of commit eeff8a0 (the south strips' mouths kept free as well,
runs/floorplan_ends.rst), variant ``x1``, placed, clock-tree built and globally routed at 6
threads (the stages before detailed routing gave the same results at 6 and 8 threads in runs
``e10``, ``r1`` and the rebuilt ``base``). Figures at ss on the flow's own parasitics:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - placement
     - WNS -0.182 ns at 12.2 ns (2 endpoints), 42.26% utilization (floorplan check)
   * - clock trees
     - WNS -0.212 ns (478 endpoints) after repair, 216 hold buffers; late spread 0.99 ns over all
       registers, insertion 4.03 to 5.01 ns; port registers -0.39 to +0.32 ns off the mean
       (core_clk) and -0.11 to +0.05 ns (hclk); SRAM clock pins -0.23 to +0.07 ns from their
       read capture flops (FS1's clk1 the latest); 1,338 clock pins over 150 ps at ss, worst
       402 ps at FS1's clk0
   * - global route
     - 4,882 tracks over after the tree
   * - repair at global route
     - WNS -0.222 ns at 12.2 ns (846 endpoints), hold met at its 0.1 ns margin
   * - detailed route, 10 threads, stock settings
     - 101,841, 61,544, 57,181 and 30,096 violations after the first four iterations, about 12
       minutes each; stopped
   * - detailed route, 14 threads, at most 30 iterations (commit 94ef78d)
     - 101,841, 61,544, 57,181, 30,096, 21,395, 17,131, 15,497, 14,411, 13,336, 11,497 and
       8,626 violations after the first eleven iterations, which took 6, 5, 6, 9, 7, 7, 6, 5, 11,
       28 and 41 minutes; stopped in the twelfth at the end of the session

The same violation counts at 10 and 14 threads over the first four iterations show that the
router's result did not depend on the thread count there. From the tenth iteration on the router
widens its search, and each iteration took 28 minutes or more with fewer than 12,000 violations
left, so thirty iterations would have taken about nine hours. The run was stopped at the end of
the session with no database written, since the router writes none before its last iteration.
Routing it cleanly within a session needs less overflow before detailed routing, as the plan's
rule to start detailed routing only with no overflow says. The route stage was then bounded so
that it ends within a session (run ``r2``).

Run ``r2``
~~~~~~~~~~

Run ``r2`` is the committed flow at commit 8685459 (variant ``r2``): its stages up to global
routing are those of ``x1`` (no file that they read changed from eeff8a0 to 8685459), and its
route stage ran as committed, at 14 threads, with the router bounded at its iteration 10 and no
antenna repair after it. The router repeated ``x1``'s counts iteration by iteration (101,841 after
the first, 11,497 after the tenth, 8,626 after the eleventh) and ended after 2 h 23 min, the last
iteration taking 51 minutes on about two of the 14 threads; fill, the final report and GDS took
about 12 minutes more. The flow's own final report, on its extracted parasitics at 12.2 ns,
read WNS -1.02 ns and TNS -698 ns.

``signoff run signoff/heather_aqm.toml -D variant=r2 -j 13`` on its database and GDS::

   OPEN  antenna      0 of 1 items passed      894 nets break an antenna rule
   OPEN  electrical   7 of 19 items passed     slew 2,575 pins over 0.75 ns at ss (worst drop_handle[8],
                                               4.30 ns), 72 at tt, 29 at ff; capacitance 18 SRAM dout1
                                               pins over 27.56 fF at ss (worst DESC1HI dout1[6], 34.97 fF)
   OPEN  slack        41 of 42 items passed    setup func ss -1.117 ns at 12.6 ns, 255 of 23,036
                                               endpoints (u_csr.phase_d to QS0 din0[3])
   OPEN  clocks       14 of 16 items passed    clock-pin slew at tt 158.89 ps on 64 of 10,962 pins
   OPEN  routing      4 of 19 items passed     8,277 router-check violations (2,795 met1 and 2,504 met2
                                               shorts, 901 met2 and 806 met1 spacing)
   OPEN  lvs          9 of 11 items passed     163 shorts; 5,033 wires touching the 512x32 macros'
                                               inner met1
   OPEN  drc          3 of 18 items passed     3,178 violations of the kit's deck (1,689 m2.2,
                                               1,086 m1.2)
   OPEN  record       15 of 23 items passed    the record is still that of run c0
   SIGNOFF OPEN heather_aqm (not signed off): 22 passed

Every other class passed on this database, among them the netlist's equivalence to the RTL, the
gate-level simulation, the crossings, the grid and IR drop (0.43%, 7.7 mV), power (157.2 mW, of
which 104.6 mW in the SRAMs: an estimate, since their views are typical only) and the goals. Hold
is met in both modes at every corner (worst +0.052 ns at ff in ``func``), setup at tt and ff by
2.35 and 3.43 ns, and the port registers' skew stays within its budgets. Against the island's
unfinished route (``d6``) the setup miss fell from -8.40 to -1.12 ns, hold from -0.94 ns to met,
the router check from 34,756 to 8,277 and the deck's DRC from 43,676 to 3,178.

The router's leftovers lie where the global route overflowed: 5,400 of its 8,626 within
x 700 to 1000 um and y 900 to 1100 um beside QS0's north-east corner (runs/floorplan_ends.rst,
"Where the router's violations stay"), the rest in the strips and beside FS0's south-east corner.
The setup miss, the slews and the antenna nets follow the detours there. The stepping-B ECO was
not run on this database, which does not route cleanly. ``make scan-sim xsim FLOW_VARIANT=r2
CHECKS_STAGE=6_final`` passed on its netlist: eight chains with all 10,962 scan flip-flops
shift their pattern back, and the six control outputs are known from reset on. runs/routed.png was drawn from its GDS by
``scripts/gds_picture.py`` until run ``r3`` replaced it.

Run ``r3``
~~~~~~~~~~

Run ``r3`` is the committed flow at commit 68e8c19, with the met3 tracks moved onto the rails
before detailed routing and each supply's met4 stripes 54.28 um apart, on the placement and tree
of ``x1``. Its router left 2,634 violations after eleven iterations in 1 h 48 min, and sign-off
gave SIGNOFF OPEN with 22 classes passed: router check 2,507, the kit's DRC 668, LVS 104 shorts
and 1,357 wires touching the 512x32 macros' inner met1, 859 antenna nets, setup -1.181 ns at ss
(263 endpoints), 2,335 slew pins at ss, clock-pin slew 158.94 ps at tt on 84 pins, IR drop 0.48%.
runs/grid_tracks.rst records the cause, the runs and the figures against ``r2``. runs/routed.png
was drawn from ``r3``'s GDS by ``scripts/gds_picture.py``, and is now drawn from that of run ``k1``
(runs/phase_and_adder.rst).
