Closure round kept off the SRAMs, capture cells under a slew bound (run n16)
=============================================================================

Causes on run n14
-----------------

Read on ``n14``'s round folder and on a copy of its route's input in scratch sessions:

- Route over FS0. ``n14``'s round database (pre_route.odb) held 406 global-route guides on li1
  inside FS0, on seven nets, FS0's write-data nets that the critical-net step had buffered
  beside their drivers south of the macro. The SRAMs' LEFs obstruct met1 to met4 and leave li1
  open; the incremental route with unlimited capacity took li1 straight over the macro, and the
  detailed router, which does not route on li1 there, put those nets on the macro's met1. The
  base's own route (5_route.odb) has no li1 guide over a macro.
- A scratch session on ``n13``'s 5_route.odb buffered two of those nets (``insert_buffer`` after
  the driver) and routed them incrementally, reading the guides afterwards:

  .. list-table::
     :header-rows: 1

     * - incremental global route
       - li1 guides of the two nets
       - over FS0
     * - unlimited capacity
       - 66 and 65
       - both
     * - unlimited capacity, an li1 obstruction over each macro in the database
       - 66 and 65
       - both
     * - unlimited capacity, region adjustment 1.0 on li1 to met4 over each macro
       - 1 and 1
       - neither
     * - the grid's capacities
       - 1 and 1
       - neither

  Disconnecting and connecting a pin again, or swapping a cell for its own master, did not make
  the incremental router route a net again, so a second pass on the nets that crossed was not
  open.
- Of the base's own guides, 71 nets reach more than 7 um into a macro on met1 to met4 (QS0 and
  QS1 most), where the first global route overflowed; the round routes them again only where it
  changes their pins.

The change (commit 109aff8)
---------------------------

- eco/macro_crossing.tcl: before a round's incremental global route, the router's capacity over
  each SRAM, less its 7 um edge row that holds the macro's pins, is set to nothing on li1 to met4
  (``set_global_routing_region_adjustment``). After the route, every net routed again whose
  guides on li1 to met4 reach more than 7 um into a macro, other than at one of its own macro
  pins, is listed in the round's crossing.txt, and any such net stops the round. A neighbour's
  net whose guides already cross a macro keeps its wires, since the incremental router does not
  route it again and the detailed router would follow those guides. ``make macro-crossing-test``
  builds a block with one SRAM and three nets (one across the macro on li1, one on its own pin,
  one in the edge row) and fails unless the first alone is listed; with li1 taken out of the
  checked layers, or with the pin exception taken out, it failed (scratch copies of the script).
  The stepping-B rounds run the same script.
- eco/critical_nets.tcl: a net with an SRAM pin is left and listed.
- eco/capture_clocks.tcl: registers under 0.25 ns of setup slack on the round's estimate are
  candidates (``n14``'s estimate read the free list's captures about 0.2 ns better than
  sign-off); cells clkbuf_2, clkbuf_4, clkbuf_8 and clkdlybuf4s15_2 to s25_2; the new net is timed
  with a lumped wire load (half-perimeter of the pins and the cell, a tenth more for each pin past
  the third, at 0.215 fF/um); the clock pins' slew at ss stays under 0.2 ns, input hold at ff over
  0.03 ns (or what it was), the paths out over 0.3 ns; a group whose own data pins are 0.25 ns
  or more from a miss is left (such registers came into the list through other endpoints behind
  their clock pins, the CSR counters' clock gates).

Two earlier starts of the same round were stopped at their round stage: with the capture cells
limited to drive 2, a 0.17 ns slew bound and 0.05 ns of hold, four of the six ``find_bits``
leaves found no cell within the bounds (slew at ss 0.18 to 0.37 ns with the wire load, hold
0.012 to 0.043 ns), and a first version of the crossing check stopped the round on five
neighbours' nets that kept the base's guides over QS1 and DESC1LO.

Run n16
-------

``n16`` is the flow at commit 109aff8 on run ``n13``'s route: in a copy of ``n14``'s build folder,
``make flow-final`` found every stage up to the route unchanged and ran the closure round and its
route at the flow's 8 threads, then the final reports and the GDS.

The round
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - step
     - what it did
   * - critical_nets.tcl
     - 20 nets over a limit with under 0.5 ns of driver slack, as on ``n14``; 13 buffered (buf_4
       to buf_12; ``_19382_`` with a buf_12, driver from -0.849 to +0.124 ns); FS0's seven
       write-data nets left (driver slack 0.143 to 0.499 ns)
   * - capture_clocks.tcl
     - 19 clock nets with registers under 0.25 ns; 8 moved: the six ``find_bits`` leaves (62, 64,
       66, 67, 69, 70; 30 registers) with clkbuf_2, clkbuf_4 (three), clkbuf_8 and
       clkdlybuf4s15_2, their setup on the estimate from -0.190 to +0.002 ns before to +0.125 to
       +0.280 ns after, paths out 0.540 ns or more, input hold at ff 0.033 to 0.064 ns, clock-pin
       slew at ss 0.074 to 0.176 ns; two single registers (``u_drain_rate``'s and ``u_csr``'s read
       data) with clkdlybuf4s15_2; 11 groups left whose data pins had 6.2 ns or more
   * - setup and hold repair
     - 3 cells resized; 66 hold delay cells (dlygate4sd3_1)
   * - legalization
     - 90 instances touched of 49,690 (0.18%): 87 added, 3 resized, 2 moved
   * - incremental global route
     - 186 nets with changed pins and 1,707 neighbours' nets to route again, 6 neighbours' nets
       kept as routed (their guides cross a macro); 0 of the 1,893 nets reach into an SRAM;
       +1.163 ns on global-route parasitics for every net (not comparable with extraction)

The route's first attempt stopped with DRT-1231 on the ``RESET_B`` pins of the same two CSR
counter registers as on ``n14``; the second attempt cleared those cells' nets and routed. The
router's violations after each of its eleven iterations were 15,639, 6,547, 5,367, 3,721, 3,118,
2,859, 2,633, 2,562, 2,543, 2,483 and 2,433 (``n14``: 16,506 to 2,629). The second attempt took
2 h 32 min, and the round's start to the route's end 3 h 6 min.

Sign-off of ``n16``
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/heather_aqm.toml --record`` on ``n16``'s final database, which renewed the
base's rows of runs/signoff.csv. ``make flow-check`` on the final database passed every item but
utilization (48.21% against 44%); ``make scan-sim xsim CHECKS_STAGE=6_final`` and ``make
checks-test CHECKS_STAGE=6_final`` passed.

.. list-table::
   :header-rows: 1

   * -
     - ``n13`` (commit db20050)
     - ``n14`` (commit bb6c9ec)
     - ``n16`` (commit 109aff8)
   * - verdict
     - FAIL, 22 passed
     - FAIL, 22 passed: clocks on clock-pin slew
     - FAIL, 22 passed: clocks only on its pending row, which is removed
   * - setup at 12.6 ns, ss
     - -0.968 ns, 26 endpoints
     - -0.105 ns, 11 endpoints, all ``find_bits``
     - -0.018 ns, 2 endpoints, 0.034 ns in all: ``deq_req_valid`` to the enable of
       ``u_dequeue_front.u_c1_gate``; no ``find_bits`` register
   * - hold (ss, tt, ff)
     - +0.276, +0.134, +0.071 ns
     - +0.341, +0.117, +0.015 ns
     - +0.334, +0.141, +0.089 ns
   * - port-register skew, core_clk, ss
     - 0.373 ns
     - 0.372 ns
     - 0.375 ns (limit 0.5 ns)
   * - clock-pin slew at tt
     - 130.1 ps
     - 304.4 ps, 6 pins over
     - 130.1 ps at a CSR counter register, none over (limit 150 ps)
   * - slew pins at ss (tt, ff); capacitance pins at ss
     - 198 (7, 4); 7
     - 160 (6, 1); 7
     - 168 (7, 2), FS0's write-data pins among them (``din0[6]`` at 1.896 ns); 6, all SRAM
       read-data pins
   * - router; router check; DRC
     - 2,665; 2,584; 362
     - 2,629; 2,556; 1,495
     - 2,433; 2,359; 277 (69 m1.2, 110 m2.2, 31 m3.2, 21 m4.2, 29 m1.7, 16 m2.7, 1 m3.7)
   * - LVS shorts; wires on the macros' inner met1
     - 22; 141 (512x32)
     - 30; 133 (512x32) and 856 (FS0)
     - 31; 140 (512x32), none on FS0
   * - antenna nets
     - 841
     - 845
     - 842
   * - cell area; power; IR drop
     - 740,181 um2; 153.6 mW; 0.469%
     - 740,968 um2; 153.6 mW; 0.469%
     - 741,107 um2; 153.7 mW; 0.469% (power and IR are estimates on the SRAMs' typical-only data)

Against the bars of the request: the clock-pin slew is back within its limit, setup is better
than ``n14``'s and holds no capture register, the port skew and hold are met, DRC (277) and the
wires on the macros' inner met1 (140, none on FS0) are within ``n13``'s figures, and the router
check, antennas and capacitance pins are better than ``n14``'s. Two figures are past their bars:

- LVS shorts, 31 against ``n13``'s 22 (and ``n14``'s 30). The router's own count fell; the
  shorts were not traced net by net, and no ECO on the routed database was tried for them.
- Slew pins at ss, 168 against ``n14``'s 160: the round leaves FS0's seven write-data nets as
  they were (``n14`` had buffered them, over the macro), and they are among the pins over.
  A buffer on the pins' own side of FS0, in the channel north of the mirrored macro, was not
  tried.
