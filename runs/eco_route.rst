ECO routes: attempts in sessions of their own, and the changed nets' global routes
===================================================================================

The stepping-B rounds on runs ``n6`` and ``n7b`` did not converge in their detailed route
(runs/stepping_b.rst), while the rounds on ``n4`` and the closure round ``n5c`` did. This record
gives what the routers' logs showed, the two changes to the ECO rounds that followed, and the
runs that tried them. Each run started from copies of ``n7b``'s build folder (commit 0aceba6,
its stages up to the route kept, every key unchanged), with the ECO changes cherry-picked onto
0aceba6: the run commit 5c3b10b (branch run-n8) carries main's b74bf82 and df8ea87, and 68a855e
(branch run-n9) carries dd6a4f8 as well.

What the logs showed
--------------------

Read in the logs of every stepping-B and closure round still on this machine:

.. list-table::
   :header-rows: 1

   * - Round
     - Attempts
     - Router violations after the first and the last iteration
   * - stepping B on ``n4`` (two rounds)
     - one each
     - 40,083 to 2,076; 26,476 to 2,027 (``n4``'s own route: 2,103)
   * - closure ``n5c`` on ``n4``
     - one
     - 21,308 to 1,937
   * - stepping B on ``n6``
     - two: the first stopped with DRT-1231 on ``g_map[9].bits_q[29]``'s ``RESET_B``
     - 41,591 to 15,790 after eleven iterations
   * - stepping B on ``n7b``
     - four: three stopped with DRT-1231
     - 64,654 after the first iteration of the fourth attempt, 40,274 after its fourth; stopped

The round ran each new attempt as a second ``detailed_route`` in the same session. That session
carried the violations of the attempt before into the next one: the third attempt on ``n7b``
began its first iteration at "Completing 10% with 13520 violations", the count at which the
second had stopped. Every round that routed at its first attempt ended at or below its base's
count; every round that had run again in the same session ended far above it.

Change 1: each attempt in a session of its own (commits b74bf82 and df8ea87)
---------------------------------------------------------------------------

eco/eco_round.tcl now writes the round's database with the changed nets unrouted and every
net's guides (pre_route.odb), and stops. eco/eco_route.tcl reads that database in a fresh
session and routes it; eco/route_attempts.sh runs it up to six times. An attempt that stops with
DRT-1231 writes the pins to no_access_N.txt, and the next attempt clears the wires of every
signal net on the cells of all pins listed so far before it routes. The first version read the
list back as a Tcl list, which dropped the backslashes of the escaped names, and its second
attempts stopped on "no instance for pin"; commit df8ea87 reads it line by line.

Runs ``n8b`` and ``n8c``
~~~~~~~~~~~~~~~~~~~~~~~~

``n8b`` is the stepping-B round 1 on ``n7b`` again (``make eco-b NUM_CORES=7``, then ``signoff run
signoff/heather_aqm_b.toml --record``, at commit 5c3b10b). ``n8c`` is the closure round on
``n7b``'s route (``make signoff CLOSURE_ROUNDS=1 SIGNOFF_ARGS=--record`` at 8 threads, same
commit), which since commit b74bf82 leaves the clock alone, repairs slew and capacitance at a 5%
margin, then setup at 12.6 ns with a 0.1 ns margin (scan controls held), then hold.

.. list-table::
   :header-rows: 1

   * - 
     - ``n8b`` (stepping B, 12.207 ns)
     - ``n8c`` (closure, 12.6 ns)
   * - instances touched
     - 202 (0.40%): 23 added, 179 resized, 124 moved
     - 146 (0.29%): 45 added, 101 resized, 75 moved
   * - slack on the round's estimate
     - -0.085 ns (8 endpoints)
     - +0.105 ns, from -0.198 ns (72 endpoints)
   * - attempts (pins without access point)
     - four (2, 1, 1; the fourth routed)
     - three (3, 2; the third routed)
   * - router violations, first to last iteration
     - 30,440, 10,910, 9,385, 6,060, 4,299, 3,677, 3,399, 3,225, 3,088, 2,884, 2,737
     - 22,731, 7,024, 5,895, 4,012, 3,244, 2,960, 2,831, 2,759, 2,657, 2,633, 2,411
   * - sign-off router check, DRC
     - 2,654, 384
     - 2,322, 338
   * - LVS, antennas
     - 41 shorts and 405 macro-edge wires, 841 nets
     - 27 shorts and 406 macro-edge wires, 841 nets
   * - setup at ss
     - -0.434 ns (132 endpoints, 13.8 ns in all), worst ``ts_count[2]`` to
       ``u_csr.pi_count[3]``
     - -5.072 ns (363 endpoints, 625.2 ns in all), worst ``u_csr.select_group[7]`` to
       ``u_csr.xfer_rdata[6]``
   * - hold, worst
     - +0.098 ns
     - +0.100 ns
   * - slew pins at ss, capacitance pins at ss
     - 203, 8
     - 287 (worst 10.7 ns at ``u_dequeue_front.deq_flow_c1[2]``'s ``SCD``), 21
   * - port-register skew at ss
     - 0.594 ns (3 over)
     - 0.583 ns (3 over)
   * - sign-off
     - SIGNOFF FAIL under signoff/heather_aqm_b.toml; frozen, equiv and IR pass
     - SIGNOFF OPEN, 22 passed (the same 22 as ``n7b``)

Both routes converged, to fewer violations than ``n7b``'s own route (2,817 by the router, 2,715
by the sign-off router check). The DRT-1231 pins were mostly the same in both rounds (the
``RESET_B`` of ``u_csr.counter_kind_block[2].counter[3].count_q[17]``, the ``SCE`` of
``u_descriptor_store.g_free[30].bits_q[9]``, the ``RESET_B`` of
``u_descriptor_store.free_index_c5[4]``), so they come from ``n7b``'s route around those cells,
not from the cells that the rounds changed. ``n8b``'s -0.434 ns is the best stepping-B figure so
far (round 1 on ``n4``: -0.460 ns).

``n8c``'s timing, though, broke. Its worst path runs through ``wire3521``'s net (net3512), whose
pins are 556 um apart in a row: 186 fF in ``n7b``'s extraction, 869 fF in ``n8c``'s. The net
drives ``_29623_``, which the round had resized and moved by 16 um, so the round routed it again.
The net of ``load_slew9389``, a buffer that the slew repair added, has three pins within 100 um of
each other in the south strip; its route in the DEF goes down to the south outer channel, along
it to the east edge at x 2175 um and back up: 572 fF. The detailed router follows the guides,
and these came from the incremental global route, which routes the changed nets against the
capacity that every other net's guides leave, and in the crowded strips found room only around
the macro rows.

Change 2: the changed nets' global routes with unlimited capacity (commit dd6a4f8)
---------------------------------------------------------------------------------

Scratch sessions of ``n8c``'s round (the same inputs and settings, 4 threads) ended with an
estimate of every net's parasitics from its global route and a timing report with the scan
controls held:

.. list-table::
   :header-rows: 1

   * - Incremental global route
     - Worst setup at 12.6 ns on global-route parasitics
     - Worst slew pins
   * - with the grid's capacities and the flow's layer shares (as ``n8c``)
     - -1.935 ns
     - ``deq_flow_c1[2]``'s ``SCD`` 11.73 ns, ``load_slew9389`` 11.60 ns, the inputs of
       ``fanout_tree880`` to ``fanout_tree897`` 4.4 to 4.8 ns
   * - with every layer's share set to 0
     - -6.814 ns
     - the same nets, 8 to 11 ns
   * - with ``-infinite_cap``
     - +0.374 ns
     - two pins at 1.23 ns, the rest under 0.82 ns

More capacity on each layer did not shorten the detours; unlimited capacity did. Commit dd6a4f8
called ``global_route -start_incremental`` and ``-end_incremental`` with ``-infinite_cap``, so that
each changed net takes its shortest global route and the detailed router settles the crowding
where it runs, and made the round print the slack on global-route parasitics after the
incremental route. That figure rests on global routes for every net and is not comparable with
the extracted one.

Runs ``n9b`` and ``n9c``
~~~~~~~~~~~~~~~~~~~~~~~~

``n9b`` and ``n9c`` are ``n8b`` and ``n8c`` again at commit 68a855e (on 5c3b10b), with the same
commands and thread counts. The slack after the incremental route, on global-route parasitics,
read +0.407 ns at 12.207 ns in ``n9b`` and +0.374 ns at 12.6 ns in ``n9c``.

.. list-table::
   :header-rows: 1

   * - 
     - ``n9b`` (stepping B, 12.207 ns)
     - ``n9c`` (closure, 12.6 ns)
   * - instances touched
     - 185 (0.37%): 22 added, 163 resized, 110 moved
     - 146 (0.29%): 45 added, 101 resized, 75 moved
   * - attempts
     - four (the same pins as ``n8b``)
     - three (the same pins as ``n8c``)
   * - router violations, first to last iteration
     - 30,510, 11,417, 9,851, 5,778, 4,401, 3,777, 3,458, 3,241, 3,130, 2,958, 2,569
     - 23,663, 9,549, 8,490, 5,531, 4,662, 4,205, 3,860, 3,549, 3,477, 3,381, 2,988
   * - sign-off router check, DRC
     - 2,481, 397
     - 2,921, 745
   * - LVS, antennas
     - 26 shorts and 440 macro-edge wires, 834 nets
     - 28 shorts and 3,781 macro-edge wires (1,631 on the 512x32 macros, 2,150 on the 256x32),
       825 nets
   * - setup at ss
     - -0.333 ns (106 endpoints, 7.9 ns in all), worst ``deq_req_valid`` to the ``GATE`` of
       ``u_dequeue_front.u_c1_gate``
     - -0.811 ns (8 endpoints, 3.1 ns in all), worst ``ts_count[2]`` to ``u_csr.pi_count[2]``
   * - slew pins at ss, capacitance pins at ss
     - 190, 8
     - 93, 9
   * - hold, worst
     - +0.100 ns
     - +0.068 ns
   * - port-register skew at ss
     - 0.592 ns (3 over)
     - 0.574 ns (3 over)
   * - sign-off
     - SIGNOFF FAIL under signoff/heather_aqm_b.toml
     - SIGNOFF OPEN, 22 passed

In ``n9b``, whose setup repair resizes, swaps pins and clones without buffering, the changed nets
kept short routes: setup -0.333 ns against ``n8b``'s -0.434 ns, the best stepping-B figure so far,
with fewer router-check violations and LVS shorts and 35 more wires on the macros' inner met1. In
``n9c``, whose slew repair adds buffers, nine times ``n8c``'s wires touch the macros' inner met1
and the DRC count doubled: routed straight, changed nets crossed the SRAMs, which block met1 to
met4 (which nets was not traced). Its worst path goes through ``wire9395``, a ``clkbuf_1`` that the
slew repair put after the port ``ts_count[2]``, which drives 100.8 fF with a 1.12 ns slew at ss
(its capacitance limit is 81.5 fF); the next two start at the same port and end at
``u_csr.pi_count[3]`` and ``[1]`` (-0.804 and -0.801 ns; not read further). ``n7b`` read -0.213 ns
from the same port without that buffer. Neither closure run is better than ``n7b`` as a whole, so
the closure stage stays off by default.

The ECO round now takes unlimited capacity where its caller asks (``ECO_GRT_INFINITE_CAP``): on
for stepping B (eco/eco.mk, as in ``n9b``), off for the closure round (flow/flow.mk, as in
``n8c``). What the closure round would need is a global route that goes straight but not over the
macros, and a slew repair that does not put a ``clkbuf_1`` on a long wire; neither was tried.
