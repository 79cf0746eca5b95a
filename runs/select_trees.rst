Group copies, clock buffers, routability and buffer trees
=========================================================

Run ``n1``'s worst setup path at sign-off (-0.431 ns at ss and 12.6 ns) starts at
``u_pi_update.fs1_group_c4[0]``, one of the four group bits that select the parameters of an
arrival's group among 16 parameter sets (74 bits of 16-to-1 selections). A trace of the placed
database from that register through every buffer to the loads (a scratch OpenROAD session on
``3_5_place_dp.odb``) found::

   fs1_group_c4[0]   56 buffers, 16 deep, 300 loads, x 419 to 1185 um, y 979 to 1221 um
   fs1_group_c4[2]   57 buffers, 17 deep, 300 loads
   fs1_group_c4[1]   14 buffers,  7 deep,  79 loads
   fs1_group_c4[3]   13 buffers,  7 deep,  79 loads

Synthesis had buffered each high-fanout select as a chain, and the placer's repair lengthened it.
The same trace over every output in the design found 81 nets of 48 to 999 loads behind five or
more levels of buffers, among them ``u_csr.select_group[*]`` (133 loads, up to 14 deep),
``u_csr.read_group[*]``, the units' copies of ``phase_d`` and ``u_drain_rate.fold_index_t2[*]``
(310 loads, 62 buffers).

Four runs tried to remove the chain and were judged at global route. Runs ``n3`` to ``n3c`` are
commit ca2bd70, run ``n4`` is that commit without its RTL change and with flow/buffer_trees.tcl.
All were placed at 7 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Change from ``n1``
     - Placed, 12.2 ns
     - After the tree
     - Hold buffers
     - Overflow after the tree
     - After repair at global route
   * - n1
     - 
     - -0.345 ns (126)
     - -0.269 ns (152)
     - 967
     - 2,422
     - -0.295 ns (28)
   * - n3
     - six copies of the group register, each behind its own clock gate (RTL)
     - -0.040 ns (1)
     - -0.201 ns (10)
     - 826
     - 5,819
     - -0.491 ns (40), TNS -4.9 ns
   * - n3b
     - n3 with tree buffers from clkbuf_4 to clkbuf_16 and clkbuf_8 at the sink clusters
     - as n3
     - -0.032 ns (5)
     - 902
     - 5,536
     - stopped at -1.16 ns
   * - n3c
     - n3 placed in the placer's routability mode
     - 0.000 ns
     - -0.623 ns (587)
     - 784
     - 9,007
     - stopped at -1.62 ns
   * - n4
     - each chain of five levels or more rebuilt as a balanced tree after detailed placement (flow)
     - -0.343 ns (95)
     - -0.193 ns (147)
     - 974
     - 1,574
     - -0.375 ns (31), TNS -4.7 ns

Endpoint counts are in parentheses.

Run ``n3``
----------

Commit ca2bd70 gives each set of parameter selections its own copy of the group register (alpha
and beta, the target, the floor, the limit, the ramp minimum, and the ramp step with ``k``). A
copy behind the same clock as the others would be merged by synthesis, so each has its own clock
gate on the enable of ``slot_clk[2]``; a first version held the copies in an unpacked array,
which synthesis turned into a memory, and the mutants check then could not model the design
(``$mem_v2``); the packed array fixed that. ``make test`` passed on the change with the same
mutant figures as before (29 of 30 and 17 of 20).

Placement met 12.2 ns but for one endpoint, the best of any run. Global routing, however, overflowed
by 5,819 tracks, against 2,422 for ``n1``, most of it in the strip under QS1 (x 1700 to 1850 um, y
450 to 650 um, up to 116 tracks a 50 um tile, 1,184 of the box's 1,305 horizontal). The placement
had changed as a whole: two of the four CSR counter blocks (544 flip-flops each, with few
connections to the rest) moved from the strip under QS0 into the centre block, and the descriptor
free list (``u_descriptor_store.g_free[*]``, 512 bits and its search) went into the strip under QS1,
between QS1's port-0 pins and DESC1LO's read-port pins. The box's overflowed tiles list
``g_free[*].bits_q[*]`` nets 2,430 times. The cell density after the tree was 62% in that box in
both runs; the difference is the free list's wiring. Timing after repair at global route was worse
than ``n1``'s, from the detours.

Run ``n3b`` gave the tree builder clkbuf_4 and clkbuf_8 as well. ``n1`` had 2,359 clkbuf_16 (59,000
um2), 211 of them in the 200 x 250 um east of QS0's north-east corner. The builder still chose
clkbuf_16 for 2,265 buffers (342 clkbuf_8 at the sink clusters, 161 clkbuf_4), so the clock area
did not fall (70,733 against 70,774 um2 in ``n3``) and the overflow hardly moved.

Run ``n3c`` placed in the routability mode, which the floorplan of runs ``d3`` to ``d6`` had left
off. Its congestion estimate found 62.8% of the tiles over, inflated the cells by 20% and raised
the target density to 0.655; the packed cells overflowed by 9,007 tracks.

None of the three was routed. The group copies shortened the select path, but any change to the
netlist moves the whole placement, and on this floorplan the placement decides the overflow.
Commit ca2bd70 is reverted, and the chain is rebuilt after placement instead.

Run ``n4``
----------

flow/buffer_trees.tcl runs before the timing repair after placement (stage 3_6). It finds each
output whose buffer tree is five or more levels deep with 48 to 999 loads (clock nets, do-not-touch
nets, fixed cells, SRAM drivers and port buffers left alone), removes that tree's buffers by name,
and builds it again by bisection of the loads' locations, at most 24 loads a ``buf_8``. The timing
repair then sizes the new buffers and detailed placement legalizes them. Global placement does not
see the change: ``n4`` placed with the same ``3_3_place_gp.odb`` as ``n1`` (sha1 ef63d2bb), and
its own ``3_6_place_repair_timing.odb`` equals that of the scratch run below (sha1 fca0019d).

On ``n1``'s detailed placement the step removed 1,579 buffers of 81 trees and built 540, among them
``fs1_group_c4[0]`` and ``[2]`` with 16 buffers in one level each. After the repair, placement
timing read -0.343 ns over 95 endpoints (``n1``: -0.345 ns over 126), now worst at a drain-rate
byte register, and a scratch timing session on both databases read the worst path through
``fs1_group_c4[0]`` at +0.274 ns against +0.152 ns, through ``fs1_group_c4[2]`` at +0.289 ns
against +0.082 ns, and through ``u_csr.select_group[5]`` at +0.090 ns against -0.075 ns.

After the tree, ``n4`` read -0.193 ns over 147 endpoints (``n1``: -0.269 ns over 152) with 974 hold
buffers. Global routing overflowed by 1,574 tracks against ``n1``'s 2,422 (286 on met1, 828 on met2,
337 on met3, 123 on met4), with 5.39 m of wire (``n1``: 5.64 m). After the repair at global route
the flow's estimate left -0.375 ns at 12.2 ns over 31 endpoints (TNS -4.7 ns), the worst now FS0's
write data ``u_drain_rate.u_fs0.u_macro/din0[13]``, against ``n1``'s -0.295 ns over 28. ``n4`` went
on to detailed routing at 14 threads.

Routed run ``n4``
-----------------

``n4`` was routed at 14 threads in 1 h 27 min: 69,428, 38,767, 35,980, 12,067, 5,703, 3,766,
3,020, 2,819, 2,717, 2,481 and 2,103 violations after its eleven iterations (``n1``: 79,222 to
3,804). The steps of ``make signoff`` then ran one by one on the same files: the floorplan check
(every item but utilization, 48.44% on the final database), ``make scan-sim xsim`` (8 chains and
10,968 flip-flops shift; 6 of 6 control outputs known), ``make checks-test`` (none of its bad
inputs missed), and ``signoff run signoff/heather_aqm.toml --record``, which renewed
runs/signoff.csv::

   SIGNOFF OPEN heather_aqm (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack,
   clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - ``n1``
     - ``n4``
   * - setup, func, ss, 12.6 ns
     - -0.431 ns (44 endpoints), from ``u_pi_update.fs1_group_c4[0]``
     - -0.311 ns (46 endpoints, 3.1 ns in all), from a repair buffer's output to
       ``u_descriptor_store.find_bits[18]``
   * - setup at tt and ff
     - +2.43 ns, +3.49 ns
     - +2.48 ns, +3.53 ns
   * - hold, both modes
     - +0.066 ns at ff
     - +0.087 ns at ff
   * - routing (sign-off router check)
     - 3,637
     - 2,040 (832 met2 and 494 met1 shorts, 305 met3 shorts, 137 met2 and 107 met3 spacing)
   * - drc (the kit's deck)
     - 780
     - 264 (93 m2.2, 51 m1.2, 41 m3.2)
   * - lvs
     - 87 shorts, 3,147 macro-edge wires
     - 42 shorts, 427 macro-edge wires
   * - antenna
     - 884 nets
     - 805 nets
   * - electrical, slew at ss
     - 2,804 pins (worst ``drop_handle[21]``, 4.87 ns)
     - 2,571 pins (worst ``drop_handle[16]``, 3.26 ns)
   * - clock-pin slew at tt
     - 158.2 ps on 81 pins
     - 155.4 ps on 74 pins
   * - port-register skew, core_clk, ss
     - 0.718 ns
     - 0.698 ns (worst ``u_enqueue_front.g_ring[0].data_q[27]``, early)
   * - static IR drop
     - 0.47% at 155.5 mW
     - 0.47% (8.5 mV) at 154.3 mW (estimate)
   * - cell area, wire
     - 752,827 um2, 4.38 m
     - 744,579 um2, 4.18 m

Every class moved the right way, and none closed. The router's violations still lie at the two strip corners:
687 of the 2,040 in the 50 um box at QS1's south-west corner (x 1450 um, y 600 um) and 654 in the
one at QS0's north-east corner (x 700 um, y 1050 um), against 706 and 947 in ``n1``. The worst setup path no longer passes the
group select. runs/place.png and runs/routed.png are drawn from ``n4``. Not run: an antenna
repair, slew repair after detailed routing, and the hand-off views of ``n4``.

