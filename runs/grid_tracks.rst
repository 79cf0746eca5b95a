Power-grid via stacks and met3 tracks
=====================================

Run ``r2``'s detailed route left 8,626 violations after its eleventh iteration (runs/routed.rst)
where its global route had overflowed by only 4,882 tracks. The shapes of the routed database of
``r2`` (``6_final.def``, written from ``6_final.odb``) and the platform's track definition show why
global routing planned on capacity that detailed routing did not have.

Cause
-----

The grid joins each met1 rail (0.48 um) to every met4 stripe of its supply with a via stack
(``via2_3_1600_480_1_5``, ``via3_4_1600_480_1_4`` and ``via4_5_1600_480_1_4``), whose met2 pad is
1.54 x 0.37 um and whose met3 pad is 1.58 x 0.33 um, both centred on the rail. The stripes of the
two supplies alternated every 13.57 um (each supply every 27.14 um), so a stack stands at every
stripe on every second rail.

- The rows lie every 2.72 um from 10.88 um, and the platform's horizontal met3 tracks at
  0.34 + 0.68 k um, so each rail lies halfway between two met3 tracks. A 0.3 um wire on either of
  them passes the pad at 0.025 um against met3's 0.3 um spacing: both tracks are blocked at every
  stripe of the rail's supply. Of every four met3 tracks in a row, two lie beside a rail, so a
  horizontal met3 wire that crosses a stripe of each supply, that is any wire longer than about
  14 um, can use only two of every four tracks.
- Global routing counts a blockage against the tracks that it covers. The pads lie between two
  tracks and cover none: the global router's met3 capacity was 315,167 with the platform's tracks
  and 315,089 with the tracks moved onto the rails (standalone global route of ``r2``'s
  ``4_cts.odb``, one thread, the flow's layer shares), so it gave the detailed router met3 routes
  that it could not place.
- Each stack also blocks the four met2 tracks under its stripe, and each stripe about two met4
  tracks.

Fixes
-----

- The route stage moves the met3 tracks onto the rails' rows before detailed routing
  (``flow/pre_detail_route.tcl``, 0.68 k um). A pad then lies on one track, and the tracks beside
  it keep 0.365 um: one of every four met3 tracks is blocked instead of two. met1, met2 and met4
  keep the platform's tracks, which lie best against the rails and stripes already.
- The met4 stripes of each supply stand 54.28 um apart (``flow/pdn.tcl``), so a stripe of either
  supply comes every 27.14 um, with half the stacks.

The grid's drop at sign-off was 0.43% against the 3% limit on ``r2``. The grid's own drop analysis
(``analyze_power_grid -source_type STRAPS`` at tt, default activity) on ``r2``'s database after the
tree, with the grid rebuilt at each pitch, read:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - stripes of each supply every 27.14 um (``r2``)
     - 1.03% (18.6 mV)
     - 1.13% (20.3 mV)
   * - every 54.28 um
     - 1.29% (23.2 mV)
     - 1.24% (22.3 mV)

Runs
----

Each run starts from the same placement and clock tree: the database of ``r2`` (whose stages up to
global routing are those of ``x1``), and for ``r3`` the committed flow, whose placement was compared
instance by instance with that of ``x1`` (no difference in 64,393 instances, since placement does
not read the grid).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global-route overflow after the tree
     - Detailed-route violations after iterations 1 to 11
   * - r2
     - none (the committed flow at 8685459)
     - 4,882 (flow); 5,057 (standalone, one thread)
     - 101,841, 61,544, 57,181, 30,096, 21,395, 17,131, 15,497, 14,411, 13,336, 11,497, 8,626
   * - t1
     - r2's global route, met3 tracks moved before detailed routing (14 threads)
     - as r2
     - 87,244, 52,036, 50,715, 23,924, 16,069, 12,687, 10,828, 10,240, 8,724, 7,547, 5,193
   * - g4
     - r2's database after the tree with the grid rebuilt at 54.28 um (standalone global route)
     - 2,894 (met1 835, met2 850, met3 854, met4 355)
     - not routed
   * - g6
     - the same with the grid rebuilt at 27.14 um, to check the rebuild
     - 5,057, every layer as r2's
     - not routed
   * - r3
     - the committed flow with both fixes (14 threads for the route)
     - 2,810 (met1 845, met2 1,086, met3 761, met4 118)
     - 80,542, 46,419, 44,454, 19,077, 10,764, 8,054, 6,326, 5,589, 4,613, 3,543, 2,634

The global routes that give met3 a share of 0.25 to stand for the blocked track (standalone, the
tracks moved) overflowed by 13,280 tracks with the 27.14 um stripes and by 9,570 with the 54.28 um
stripes; the flow keeps its shares of 0.25, 0.2, 0.05 and 0.05.

Run ``r3``
----------

Run ``r3`` is the committed flow at commit 68e8c19, variant ``r3``: stages to global routing at 8
threads, the route stage at 14. Its placement and clock trees equal those of ``x1`` (216 hold
buffers after the tree). Its global route after the tree overflowed by 2,810 tracks (4,882 in
``x1``), and repair on the global routes left -0.584 ns at 12.2 ns (-0.222 ns in ``x1``) and put in
66 hold buffers. The router took 1 h 48 min (2 h 23 min for ``r2``) and left 2,634 violations, 1,782
of them within x 700 to 1000 um and y 900 to 1100 um beside QS0's north-east corner (889 in the
100 um tile at the corner itself), mostly met1 and met2 shorts. The flow's final report read
-1.02 ns at 12.2 ns (TNS -781 ns). Fill, the final report and GDS took about 12 minutes.

``signoff run signoff/heather_aqm.toml -D variant=r3 -j 13 --out build/signoff/r3``::

   SIGNOFF OPEN heather_aqm (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack,
   clocks, electrical, record

.. list-table::
   :header-rows: 1

   * - Check
     - ``r2``
     - ``r3``
   * - routing (sign-off router check)
     - 8,277
     - 2,507 (976 met1 and 670 met2 shorts, 289 met1 and 195 met2 spacing)
   * - drc (the kit's deck)
     - 3,178 (1,689 m2.2, 1,086 m1.2)
     - 668 (337 m1.2, 257 m2.2)
   * - lvs
     - 163 shorts; 5,033 wires touching the 512x32 macros' inner met1
     - 104 shorts; 1,357 wires touching the 512x32 macros' inner met1
   * - antenna
     - 894 nets
     - 859 nets
   * - electrical, slew at ss
     - 2,575 pins, worst 4.30 ns (``drop_handle[8]``)
     - 2,335 pins, worst 3.01 ns (``deq_rsp_desc[41]``); 69 at tt, 33 at ff
   * - electrical, capacitance at ss
     - 18 pins
     - 24 pins (worst a cell output at 77.6 fF against 65.0, and QS0's ``dout1[10]`` at 36.5 fF
       against 27.6)
   * - setup, func, ss, 12.6 ns
     - -1.117 ns (255 endpoints)
     - -1.181 ns (263 endpoints; ``u_csr.phase_d`` to the enable of ``u_pi_update.u_offset_gate``),
       +2.01 ns at tt, +3.20 ns at ff
   * - hold, func and shift
     - +0.052 ns at ff
     - +0.057 ns at ff
   * - clock-pin slew at tt
     - 158.89 ps on 64 pins
     - 158.94 ps on 84 pins
   * - static IR drop
     - 0.43% (7.7 mV)
     - 0.48% (8.6 mV), at 157.1 mW (estimate)

Every other class passed, as on ``r2``. The router's and the deck's counts fell to about a third and
a fifth; the wires into the macros' obstructions (the LVS edge faults) to about a quarter. Setup,
the slews and the antennas changed little, so the count of violations does not set them; their
paths were not traced in this session. ``make scan-sim xsim FLOW_VARIANT=r3 CHECKS_STAGE=6_final``
passed on its netlist (eight chains, 10,962 flip-flops; six control outputs known from reset).

What was not run
----------------

``t1`` was not filled or streamed; it measured only the router. The grid's drop analyses above
use the flow's own analyser at one corner with default activity, not sign-off's feed points and
workload; sign-off measured ``r3``. The standalone global routes (``g4``, ``g6`` and the two at a met3
share of 0.25) ran on one thread and were not detail-routed.
