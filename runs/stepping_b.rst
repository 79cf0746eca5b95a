Stepping B on run r3
====================

``make eco-b ECO_BASE_VARIANT=r3 ECO_BASE_SIGNOFF=build/signoff/r3`` (14 threads) ran round 1 of the
timing ECO at 12.207 ns on the routed database of run ``r3`` (runs/grid_tracks.rst), with the
parasitics of its sign-off run. At the start the round read setup -1.574 ns (TNS -1,620.6 ns,
4,844 endpoints) at ss and hold +0.057 ns.

.. list-table::
   :header-rows: 1

   * - Try
     - Setting
     - Result
   * - 1
     - as committed before (setup repair with buffering and buffer removal)
     - repair_timing stopped with RSZ-0074 (net ``_21269_``: its global route reached 1 of 6 pins)
   * - 2
     - ``-skip_buffering``
     - RSZ-0074 on the same net
   * - 3
     - a fresh global route of every net before the repair
     - RSZ-0074 on the same net
   * - 4
     - the platform's met3 tracks during global routing and repair
     - RSZ-0074 on the same net
   * - 5
     - ``-skip_buffer_removal``
     - RSZ-0074 on ``u_queue_state.u_qs0.p0_wdata[3]``
   * - 6
     - ``-skip_buffering -skip_buffer_removal`` (committed)
     - repair ended: setup -1.218 ns and TNS -457.3 ns on estimated parasitics, hold +0.100 ns;
       383 of 49,568 instances touched (0.77%: 143 added, 240 resized, 168 moved, 116 of the added
       being clones and 3 hold buffers), 651 nets to route again; the detailed route then stopped
       in its first iteration with DRT-1231 (no access point on the reset pin of
       ``u_queue_state.g_map[11].bits_q[31]``, a net the round had not changed)
   * - 7
     - as 6, with every signal net of a cell within 3 um of a changed cell routed again (6,353 more
       nets; committed as ``ECO_NEIGHBOUR_UM``)
     - the detailed route passed its first iteration and was still running at
       the end of the writing: 51,044, 18,526, 15,844, 9,414, 7,088, 6,140, 5,387, 4,832, 4,463,
       3,877 and 2,778 violations after its eleven iterations, with fill, extraction and
       sign-off still to run

Tries 3 and 4 were not kept in the script. No round database, extraction or sign-off under
signoff/heather_aqm_b.toml exists from this session, so stepping B stays open in
signoff/pending. The repair's figures are the round's own estimates, not sign-off's.

Round 1 on run ``k1``
---------------------

``make signoff`` went on from the sign-off of run ``k1`` (runs/phase_and_adder.rst) to
``make eco-b``, which ran round 1 on its routed database with its sign-off parasitics, at 8
threads. At 12.207 ns the round read setup -1.510 ns (TNS -581.5 ns) at the start, with 2,975
clock nets and 2,370 clock buffers left as they were. Resizing, pin swaps and cloning took the
estimate to -1.066 ns (TNS -108.6 ns) with hold at +0.100 ns, and touched 583 of 49,211 instances
(1.18%: 91 added, 492 resized, 348 moved). The round routed 1,475 changed nets and 8,138 nets of
neighbouring cells again. Its detailed route had not ended when this record was written, so the
round has no database, extraction or sign-off, and stepping B stays open.

Round 1 on run ``n1``
---------------------

``make signoff`` went on from the sign-off of run ``n1`` (runs/fold_and_corners.rst) to ``make
eco-b`` at 14 threads. At 12.207 ns the round read setup -0.824 ns (TNS -775.6 ns, 2,668
endpoints, worst ``u_pi_update.target_c5[5]``) and hold +0.066 ns at the start, with 2,967 clock
nets and 2,359 clock buffers left as they were. Resizing, pin swaps and cloning took the estimate
to -0.724 ns (TNS -7.9 ns, 64 endpoints, worst the enable of a clone of
``u_dequeue_front.u_c4_gate``) with hold at +0.100 ns (7 hold buffers), and touched 353 of 49,938
instances (0.71%: 59 added, 294 resized, 205 moved, 31 of the added being clones). The round
routed 971 changed nets and 5,899 nets of neighbouring cells again.

Its detailed route stopped in the first iteration with ``DRT-1231`` on ``_54316_/SET_B``, a pin
that the round had not changed::

   [ERROR DRT-1231] Pin _54316_/SET_B does not have access point

The round now reads such pins from its log, destroys the wires of their instances' signal nets
and routes again (commit 9e98b2d). On ``n1`` the second attempt cleared 6 nets and passed its first
iteration with 76,130 violations.

The worst path left at 12.6 ns in the base sign-off shows what limits this round. The select bit
``u_pi_update.fs1_group_c4[0]`` reaches its mux4 trees through a chain of five synthesis buffers
and five repair buffers, about 8 ns from the register's output at ss. The round's moves (sizing,
swaps, clones) shorten that chain only a little, and buffering was left out because it stopped
repair_timing with ``RSZ-0074`` on run ``r3``'s database (the table above).

The route did not converge: 76,130, 34,687, 31,907, 30,766, 30,063, 29,795, 28,967, 28,700 and
28,321 violations after the iterations that followed, against 3,804 left by the base's own route.
The round wrote its database, and its own extraction and timing at 12.207 ns read setup -1.049 ns
(TNS -137.9 ns) at ss and +3.284 ns at ff, hold +0.321 ns at ss and +0.095 ns at ff. The
unconverged route lengthens the nets, so these figures are worse than the repair's estimate and
do not judge the round's moves. ``signoff run signoff/heather_aqm_b.toml`` then judged the round's database::

   SIGNOFF FAIL heather_aqm_b (not signed off): 22 passed; failed: routing, antenna, ir, drc,
   lvs, slack, clocks, electrical, record; not applicable: rebuilt, levels, faults

The frozen and equivalence checks pass. Setup at ss and 12.207 ns reads -1.054 ns over 184
endpoints (worst again from ``u_pi_update.fs1_group_c4[0]``), and hold +0.095 ns. The sign-off
router check finds 3,662 violations, close to the base's 3,637, so the router's own count of
28,321 was not what the layout holds; the deck finds 823. The IR-drop check stopped with an error
(a power source of the configuration lies on no VSS wire). signoff/heather_aqm_b.toml had one
more VSS point than the base's list, at (2219.2, 1411.68) on the east edge, where the keep-out
cuts that met5 strap; with the base's 113 points (commit 9026f78) ``signoff run
signoff/heather_aqm_b.toml -D variant=b --only ir`` on the round's database passes with 0.478%
of drop (8.6 mV at FS0), an estimate that rests on the SRAMs' typical-only power views. The record
class asks for a first ``--record`` run. ``make views-b`` built the stepping-B views on this
database. Why the router's count stayed near 28,000 was not found.

Round 1 on run ``n4``
---------------------

The same round (``make eco-b NUM_CORES=14``) ran on run ``n4``'s routed database after its
sign-off (runs/select_trees.rst), where the group select no longer runs through a buffer chain. At
12.207 ns the round read setup -0.802 ns (TNS -907.0 ns) and hold +0.083 ns at the start, with
2,966 clock nets and 2,358 clock buffers left as they were. Resizing, pin swaps and 41 clones took
the estimate to -0.562 ns (TNS -25.8 ns, 139 endpoints, worst the enable of a clone of
``u_dequeue_front.u_c4_gate``), and 19 hold buffers took hold to +0.100 ns. The round touched 344
of 49,051 instances (0.70%: 60 added, 284 resized, 188 moved) and routed 937 changed nets and
5,467 nets of neighbouring cells again. Its detailed route, unlike the rounds on ``n1``, ``k1``
and ``r3``, fell steadily: 40,083, 13,522, 11,185, 6,139, 3,845, 3,038 and 2,616 violations after
its first seven iterations, and 2,569, 2,458, 2,185 and 2,076 after the last four (the base's own
route had left 2,103). The round's own extraction and timing at 12.207 ns read setup -0.826 ns
(TNS -178.1 ns) at ss and +3.404 ns at ff, hold +0.356 ns at ss and +0.063 ns at ff: the repair's
estimate of -0.562 ns did not hold once the changed nets were routed. ``signoff run
signoff/heather_aqm_b.toml --record`` then judged the round's database and wrote the first
stepping-B rows of runs/signoff.csv::

   SIGNOFF FAIL heather_aqm_b (not signed off): 23 passed; failed: routing, antenna, drc, lvs,
   slack, clocks, electrical; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Round 1 on ``n1``
     - Round 1 on ``n4``
   * - setup, func, ss, 12.207 ns
     - -1.054 ns (184 endpoints), from ``u_pi_update.fs1_group_c4[0]``
     - -0.460 ns (137 endpoints, 21.1 ns in all), from ``u_dequeue_front.deq_flow_c1[2]`` to
       QS1's ``csb1``
   * - hold
     - +0.095 ns
     - +0.098 ns
   * - frozen, equiv, IR drop
     - pass, pass, error (configuration)
     - pass (0 changes), pass, pass (0.476%, estimate)
   * - routing (sign-off router check), DRC
     - 3,662, 823
     - 1,992, 292
   * - LVS, antennas
     - not read
     - 36 shorts and 370 macro-edge wires, 802 nets
   * - slew pins at ss, clock-pin slew at tt, port skew at ss
     - not read
     - 2,464, 156.2 ps, 0.704 ns
   * - instances touched
     - 0.71%
     - 0.70%

The round took the worst stepping-B path from -1.054 to -0.460 ns, mostly through the base's
rebuilt select trees, and its route ends close to the base's. It does not pass: 137 endpoints
still miss at ss, led by the dequeue front's flow index into QS1's port-1 select, and every
layout class that the base leaves open stays open. ``make views`` built the views of both
revisions on ``n4`` and this round. The rounds on ``r3``, ``k1``, ``n1`` and ``n4`` used the same
repair (sizing, pin swaps and clones, no buffering); a round with buffering, on this database,
was not run.

Round 1 on ``n4`` again, with buffering, then with the scan controls held
-------------------------------------------------------------------------

Two changes to the round were tried on ``n4``'s final database (folder copied from ``n4``'s
build, ``make eco-b`` at 8 threads):

- Setup repair with buffering (an empty ``ECO_SETUP_ARGS``), which the closure rounds had run on
  ``n4``'s route before fill with only RSZ-0075 warnings. On the final database it stopped with
  RSZ-0074 as on ``r3``: net ``net1169`` (an input buffer's net, 1 of 3 pins reached), also with
  buffer removal left out, and also after a fresh global route of every net. With the scan
  controls held (below), it stopped on ``deq_flow_c1[2]`` and then on ``chain_tree_net6201``;
  keeping the net, and then its driver, from the repair did not stop it. Those tries were not
  kept, and the rounds go on without buffering or buffer removal.
- Setup repair with ``scan_en`` and ``scan_mode`` held at 0, as sign-off's functional mode holds
  them, and hold repair with them free (committed). With them free, the round's first endpoint
  was a shift path into a scan enable at -0.802 ns, and 2,704 endpoints were counted; held, 267
  were, led by ``u_descriptor_store.find_bits[18]`` (-0.704 ns) and then QS1's ``csb1``
  (-0.513 ns), where the repair stopped.

The second round touched 193 of 49,051 instances (0.39%: 21 added, 172 resized, 116 moved; 19
hold buffers), routed 687 changed nets and 3,356 neighbours' nets again, and its bounded route
ended at 2,027 violations. ``signoff run signoff/heather_aqm_b.toml -j 2`` on it, from a worktree
without the locked limits beside it (so ``lock`` read N/A, and ``record`` failed on the share of
touched instances against round 1's recorded 0.70%), gave SIGNOFF FAIL:

.. list-table::
   :header-rows: 1

   * - Check
     - Round 1 on ``n4``
     - Round 1 on ``n4``, scan controls held
   * - setup, func, ss, 12.207 ns
     - -0.460 ns (137 endpoints, 21.1 ns in all)
     - -0.566 ns (134 endpoints, 20.9 ns in all), ``deq_flow_c1[2]`` to QS1's ``csb1``
   * - hold
     - +0.098 ns
     - +0.101 ns
   * - routing (sign-off router check), DRC
     - 1,992, 292
     - 1,940, 246
   * - LVS, antennas
     - 36 shorts and 370 macro-edge wires, 802 nets
     - 34 shorts and 362 macro-edge wires, 802 nets
   * - slew pins at ss, clock-pin slew at tt, port skew at ss
     - 2,464, 156.2 ps, 0.704 ns
     - 2,560, 155.4 ps, 0.695 ns
   * - frozen, equiv, IR drop
     - pass, pass, pass
     - pass, pass, pass (0.476%, estimate)

Holding the scan controls took the false shift paths out of the repair but did not reach the
binding path: QS1's ``csb1`` comes from ``deq_flow_c1[2]`` through four ``mux4`` levels that
are already at their largest size, and resizing cannot shorten it. Its slack came out 0.1 ns
worse than round 1's after routing and extraction. Stepping B's best figure stays round 1's
-0.460 ns. What would reach ``csb1`` is a later clock at QS1's port 1, a change of the clock tree
that stepping B keeps frozen; the base now makes it before routing (runs/pre_route_fixes.rst).

Round 1 on ``n6``
-----------------

``make signoff SIGNOFF_ARGS=--record`` went on from the sign-off of run ``n6``
(runs/pre_route_fixes.rst) to ``make eco-b``, at 8 threads. With the scan controls held, setup
repair at 12.207 ns started from -0.560 ns over 174 endpoints on the extracted parasitics
(``n4``: -0.704 ns over 267), led by ``u_descriptor_store.find_bits[18]``; QS0's ``csb1``
passed through the list, and the repair ended at -0.252 ns over 11 endpoints on its estimate,
worst ``u_descriptor_store.find_bits[19]``. The round touched 258 of 50,185 instances (0.51%: 28
added, 230 resized, 134 moved; 4 hold buffers) and routed 795 changed nets and 3,497 neighbours'
nets again.

Its bounded route did not converge: 41,591 violations after the first iteration, 15,790 after the
eleventh (16,072 in an earlier version of this record, the tenth iteration's count; the second round on ``n4``: 26,476 and 2,027). The round starts from ``n6``'s route,
which itself ended with 2,752, and the nets that it routed again lie where that route had left its
violations. The sign-off of that database under signoff/heather_aqm_b.toml (lock compared) read
SIGNOFF FAIL: setup -0.744 ns at ss (115 endpoints, 20.9 ns in all), worst
``u_descriptor_store.g_free[31].bits_q[5]`` to ``find_bits[4]``, that is the descriptor store's
free-list search; port skew 0.589 ns, clock-pin slew 199.8 ps on 321 pins, 327 slew pins at ss,
861 antenna nets, 2,653 violations by the sign-off router check (the router's own count was
15,790), 491 DRC, and 27 LVS shorts with 399 macro-edge wires; hold +0.098 ns, and frozen, equiv
and IR drop (0.477%, estimate) pass.
The estimate after repair was 0.49 ns better than the extracted figure: the neighbours' nets
were rerouted through the congested corners.

Stepping B has now had three rounds that differ in their repair or base: round 1 on ``n4``
(sizing, pin swaps and clones with the scan controls free: -0.460 ns), the same with the scan
controls held (-0.566 ns), and round 1 on ``n6`` (-0.744 ns, route not converged). Each missed.
The best figure is round 1 on ``n4``'s -0.460 ns, limited by QS1's ``csb1`` path through four
``mux4`` levels, which no resizing shortens, and by a base whose route does not end clean. It
stands in signoff/pending.

Round 1 on ``n7b``, stopped in its route
----------------------------------------

``make signoff SIGNOFF_ARGS=--record`` went on from the sign-off of run ``n7b``
(runs/pre_route_fixes.rst) to ``make eco-b``, at 8 threads. With the scan controls held, setup
repair at 12.207 ns started from -0.583 ns over 219 endpoints on the extracted parasitics (``n6``:
-0.560 ns over 174), led by ``u_descriptor_store.find_bits[18]``, and ended at -0.085 ns over 8
endpoints on its estimate, worst ``u_drain_rate.fold_last_word[18]``. The round touched 202 of
49,896 instances (0.40%: 23 added, of them 15 hold buffers and 8 clones, 179 resized, 124 moved)
and routed 636 changed nets and 3,457 neighbours' nets again.

Its route stopped three times with DRT-1231 (a pin without access point, on nets that the round
had not touched: a counter's ``RESET_B``, a free-list flip-flop's ``SCE``), and each time the round
cleared the wires of every net on the cells of those pins and routed again, as eco/eco_round.tcl
does (10, 6 and 6 nets, for 2, 3 and 4 pins in all). The
fourth attempt read 64,654 violations after its first iteration and 40,274 after its fourth
(round 1 on ``n6``: 41,591 after the first and 15,790 after the eleventh, which did not
converge). By the rule that a run which does not converge is stopped, it was stopped there, with
``make signoff``; the round was not signed off under signoff/heather_aqm_b.toml, and the views of
stepping B were not built for ``n7b``. ``make views-base`` then built the base's views alone.
The cause is the same as on ``n6``: the neighbours' nets lie where the base's route left its
violations, and the route of a base that does not end clean does not close again after a change.
This round counts as a fourth miss; the best figure stays round 1 on ``n4``'s -0.460 ns.

Round 1 on ``n7b`` again: route attempts in sessions of their own (runs ``n8b`` and ``n9b``)
--------------------------------------------------------------------------------------------

The cause given above was not the one. The logs show that the round's second and later
``detailed_route`` in the same session began with the violations of the attempt before, and
every round that routed at its first attempt converged (runs/eco_route.rst). Each attempt now runs
in a session of its own (eco/route_attempts.sh, eco/eco_route.tcl), and the round was run twice
more on ``n7b``, each with ``make eco-b NUM_CORES=7`` and ``signoff run signoff/heather_aqm_b.toml
--record`` (lock compared), from copies of ``n7b``'s build folder; the committed flow runs the
round at 8 threads.

.. list-table::
   :header-rows: 1

   * - 
     - ``n8b`` (commit 5c3b10b)
     - ``n9b`` (commit 68a855e, unlimited capacity for the changed nets' global routes)
   * - instances touched
     - 202 (0.40%): 23 added, 179 resized, 124 moved
     - 185 (0.37%): 22 added, 163 resized, 110 moved
   * - slack on the round's estimate
     - -0.085 ns, 8 endpoints
     - -0.078 ns, 7 endpoints
   * - route
     - fourth attempt, 2,737 router violations after eleven iterations
     - fourth attempt, 2,569
   * - setup, func, ss, 12.207 ns
     - -0.434 ns (132 endpoints, 13.8 ns in all), worst ``ts_count[2]`` to ``u_csr.pi_count[3]``
     - -0.333 ns (106 endpoints, 7.9 ns in all), worst ``deq_req_valid`` to the ``GATE`` of
       ``u_dequeue_front.u_c1_gate``
   * - hold
     - +0.098 ns
     - +0.100 ns
   * - router check, DRC
     - 2,654, 384
     - 2,481, 397
   * - LVS, antennas
     - 41 shorts and 405 macro-edge wires, 841 nets
     - 26 shorts and 440 macro-edge wires, 834 nets
   * - slew and capacitance pins at ss, port skew at ss
     - 203, 8, 0.594 ns
     - 190, 8, 0.592 ns
   * - frozen, equiv, IR drop
     - pass, pass, pass
     - pass, pass, pass
   * - sign-off
     - SIGNOFF FAIL (routing, antenna, DRC, LVS, slack, clocks, electrical)
     - SIGNOFF FAIL (the same classes)

``n9b``'s -0.333 ns is the best stepping-B figure, and the committed round takes its settings
(``ECO_GRT_INFINITE_CAP=1`` in eco/eco.mk). It is limited by the port paths that cross the die
(``deq_req_valid``, with its 6.93 ns input delay, to the dequeue stage's clock gate, and
``ts_count[2]`` to the CSR's ``pi_count``), which the round resizes but does not buffer, and by the
base's open classes. These are the fifth and sixth rounds; none was signed off.

Round 1 on run ``n10`` (run ``n10b``)
-------------------------------------

``n10b`` is the committed round (8 threads, unlimited capacity for the changed nets' global
routes) on ``n10``'s route, at commit ae1548e in ``n10``'s build folder. ``make signoff
SIGNOFF_ARGS=--record`` signed off the base and went on to ``make eco-b``, which was stopped
during its round; the stepping-B sign-off that followed failed on the missing database, and the
``make views`` step then ran the round again from the start, routed it and built both revisions'
views. ``make eco-b`` wrote the round's design.json, and ``signoff run
signoff/heather_aqm_b.toml --record`` signed it off and renewed the stepping-B rows of
runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * -
     - ``n9b`` (on ``n7b``, commit 68a855e)
     - ``n10b`` (on ``n10``, commit ae1548e)
   * - instances touched
     - 185 (0.37%): 22 added, 163 resized, 110 moved
     - 208 (0.42%): 37 added, 171 resized, 113 moved
   * - slack on the round's estimate (global-route parasitics after the incremental route)
     - -0.078 ns, 7 endpoints
     - +0.457 ns
   * - route
     - fourth attempt, 2,569 router violations after eleven iterations
     - second attempt (the first stopped with DRT-1231 on one pin), 2,679 after eleven
       iterations in 61 min
   * - setup, func, ss, 12.207 ns
     - -0.333 ns (106 endpoints, 7.9 ns in all)
     - -0.239 ns (119 endpoints, 8.2 ns in all), worst ``u_csr.select_group[12]`` to
       ``u_csr.counter_kind_block[3].counter[10].count_q[30]``
   * - hold
     - +0.100 ns
     - +0.096 ns (ff)
   * - router check, DRC
     - 2,481, 397
     - 2,572, 449
   * - LVS, antennas
     - 26 shorts and 440 macro-edge wires, 834 nets
     - 39 shorts and 458 macro-edge wires, 851 nets
   * - slew and capacitance pins at ss, port skew at ss
     - 190, 8, 0.592 ns
     - 207, 5, 0.695 ns
   * - frozen, equiv, IR drop
     - pass, pass, pass
     - pass, pass, pass (0.475%)
   * - sign-off
     - SIGNOFF FAIL (routing, antenna, DRC, LVS, slack, clocks, electrical)
     - SIGNOFF FAIL (the same classes; 23 passed)

``n10b``'s -0.239 ns is the best stepping-B figure. Its worst path is no longer a port path but the
CSR's counter increment from the group select; the port paths that limited ``n9b`` were not read
one by one here. The round's incremental global routes take unlimited capacity, and 458 wires
touch the macros' inner met1 against the base's 162. This is the seventh round; none was signed
off.

Round on run n14 (run n14b)
---------------------------

``n14b`` is the committed stepping-B round (``make eco-b``, 8 threads, commit bb6c9ec, whose
round scripts differ from ``n10b``'s commit only in the closure round's two steps, which the
stepping-B round does not run) on run ``n14``'s final database. Its parasitics were those of a
``signoff run signoff/heather_aqm.toml --only parasitics`` on that database, named by
``ECO_BASE_SIGNOFF`` so that the round could start before the base's whole sign-off had ended;
eco/check_parasitics.py matched that run's database to the base's final database by content.
The round's route had not ended when the session had to land, and it was stopped; ``n14b`` was
not signed off, and the stepping-B figures stay ``n10b``'s.

.. list-table::
   :header-rows: 1

   * -
     - ``n10b`` (on ``n10``, commit ae1548e)
     - ``n14b`` (on ``n14``, commit bb6c9ec)
   * - instances touched
     - 208 (0.42%): 37 added, 171 resized, 113 moved
     - 79 (0.16%): 20 added, 59 resized, 34 moved
   * - slack on the round's estimate (global-route parasitics after the incremental route)
     - +0.457 ns
     - +0.738 ns
   * - route
     - second attempt (the first stopped with DRT-1231 on one pin), 2,679 after eleven
       iterations in 61 min
     - first attempt; 17,341, 6,216, 4,051, 3,123, 2,941, 2,832, 2,798, 2,787 and 2,754 after
       its first nine iterations, in about 1 h 50 min with the base's sign-off and CI beside it; stopped
       after 35 minutes at half of its tenth (2 h 27 min in all), from its sixth
       iteration on mostly on one thread

Round on run n16 (run n16b)
---------------------------

``n16b`` is the committed stepping-B round (``make eco-b``, 8 threads, commit 109aff8, whose
round keeps the changed nets' global routes off the SRAMs; eco/macro_crossing.tcl) on run
``n16``'s final database, with the parasitics of a ``signoff run signoff/heather_aqm.toml --only
parasitics`` on that database (``ECO_BASE_SIGNOFF``; eco/check_parasitics.py matched the
databases by content).

- The round touched 42 of 49,777 instances (0.08%): 7 added (6 hold delay cells), 35 resized,
  22 moved. 206 nets with changed pins and 1,068 neighbours' nets were routed again; 5
  neighbours' nets whose old guides cross a macro kept their wires; none of the 1,274 nets
  routed again reaches into an SRAM. On global-route parasitics after its incremental route the
  slack read +0.770 ns (not comparable with extraction).
- Its route ran at its first attempt (no DRT-1231). The router's violations after its first ten
  iterations were 11,738, 4,983, 4,517, 3,341, 2,823, 2,655, 2,516, 2,465, 2,451 and 2,409, in
  about 2 h 10 min (from 03:20 to 05:30 by the log's clock), the later ones mostly on one thread.
- The eleventh iteration had not ended when the session had to land. ``n16b`` is not signed off,
  and the stepping-B figures stay ``n10b``'s.

The route of ``n16b`` was completed by ``make signoff`` of commit febc2a6 from a clean checkout on
another machine; the session that started it had ended first. Only the failing items that its log
printed were read here, not its report, and the run was not repeated on this machine:

- ``signoff run signoff/heather_aqm_b.toml``: SIGNOFF FAIL. Setup -0.268 ns at ss in func at
  12.207 ns over 46 of 23,032 endpoints (3.04 ns in all), worst
  ``u_descriptor_store.g_free[31].bits_q[8]`` to ``find_bits[15]``, against ``n10b``'s -0.239 ns
  over 119.
- Routing: 64 met1 and 186 met2 spacing markers and a via cut short by the sign-off router check,
  and seven more failing items. DRC: 55 m1.2, 120 m2.2 and 30 m1.7 markers, and four more failing
  rules. LVS: 23 shorts, one of which joins VDD, VSS and ``net6733`` (given at ``_26339_``'s well pins), and 96 wires
  touching the 512x32 macros' inner met1. 850 antenna nets. 182 slew pins at ss (worst
  ``_42284_/B_N`` at 2.335 ns, as on the base) and 6 at tt, 6 capacitance pins at ss.
- The record check failed on ``eco_touched_pct``: 0.084364 against ``n10b``'s recorded 0.41657,
  since the B rows of runs/signoff.csv are ``n10b``'s.

Each of these classes is open on the base too; signoff/pending lists them under
``heather_aqm_b``. ``n16b``'s setup miss is larger than ``n10b``'s, so the README keeps
``n10b``'s figures as stepping B's best.

Round on run n17 (run n17b), with a setup margin on calibrated estimates
-----------------------------------------------------------------------

Why ``n16b`` missed. ``signoff run signoff/heather_aqm.toml --only parasitics`` on run ``n17``'s
final database (``n17`` is the committed flow rebuilt from a clean checkout, with the same route
and closure round as ``n16``; runs/runs.rst) gave the round its parasitics. A session that reads
the database as the round does (both corners, the stepping-B constraints, the extracted
parasitics, scan controls held) read setup at ss at 12.207 ns -0.408 ns, as ``signoff run
signoff/heather_aqm_b.toml --only slack`` read it on the same database (-0.408 ns over 106
endpoints, worst ``u_drain_rate.in_flow_q[4]`` to the gate of ``u_drain_rate.u_t2_gate``). The
round's starting point therefore agrees with sign-off. The round as committed before (no setup
margin) was repeated in a scratch folder at 4 threads: it touched the same 42 instances as
``n16b`` and logged the same +0.770 ns after its incremental route, but its repair had stopped at
-0.172 ns on its own timing (RSZ-0062, "Unable to repair all setup violations"). The +0.770 ns is
the slack with every net estimated from its global route, which the round logs only to show
detours; it is not what the repair judged on.

The repair times a changed net on its global-route estimate, with the platform's wire values
(setRC.tcl). Estimating every net of the base that way, in one session at ss against the same
extraction, gave these differences in the slack of the worst endpoints (the 150 worst by the
extraction, of which those that the estimate also lists):

.. list-table::
   :header-rows: 1

   * - Wire capacitance, all layers
     - Worst slack
     - Endpoints compared
     - Median difference to extraction
     - Mean
   * - extracted parasitics
     - -0.425 ns
     -
     -
     -
   * - platform's values
     - -0.170 ns
     - 99
     - +0.176 ns
     - +0.183 ns
   * - scaled by 1.04
     - -0.300 ns
     - 105
     - +0.078 ns
     - +0.088 ns
   * - scaled by 1.07
     - -0.394 ns
     - 107
     - -0.004 ns
     - +0.014 ns
   * - scaled by 1.10
     - -0.490 ns
     - 110
     - -0.079 ns
     - -0.059 ns

Repairs in scratch folders at 4 threads, each round's full pre-route step:

.. list-table::
   :header-rows: 1

   * - Setup margin, wire values
     - End of repair (own timing)
     - Instances touched
   * - none, platform's (as committed before)
     - -0.172 ns, 2 endpoints under 0
     - 42 (0.08%)
   * - 0.3 ns, platform's
     - +0.034 ns, 64 endpoints under the margin
     - 293 (0.59%)
   * - 0.5 ns, platform's
     - +0.028 ns, 462 endpoints under the margin
     - 524 (1.05%)
   * - 0.3 ns, capacitance scaled by 1.07 at ss
     - 0.000 ns, 95 endpoints under the margin
     - 330 (0.66%)
   * - 0.3 ns, platform's, with buffering
     - stopped with RSZ-0074 (``net1754``, 1 of 5 pins reached)
     -

The round now repairs setup to 0.3 ns (``ECO_SETUP_MARGIN_NS``) with the slow corner's wire
capacitance scaled by 1.07 (``ECO_EST_C_SCALE``, eco/stepping_b_estimates.tcl, which the round
reads as its ``FASTROUTE_TCL``), commit 00cff34. A margin of 0.5 ns gained nothing at the worst
endpoint and touched nearly twice the instances, so more rerouted nets.

The first ``make eco-b`` with these settings (8 threads, unlimited capacity for the changed nets'
global routes, as before) touched 330 instances and routed 1,121 changed nets and 5,296
neighbours' nets again, and then stopped on its own check: 11 of the 6,417 nets reached into an
SRAM, ten of FS0's write-data nets (their drivers ``wire13xx`` resized) over FS0 on li1, and
``net2049`` over QS1 on met1. With the grid's capacities (``ECO_GRT_INFINITE_CAP=0``) the next
try touched 344 instances (repair ended at -0.014 ns) and stopped on ``net2049`` alone. That net
already crosses QS1 on the base: its driver ``wire2058`` lies under QS1's south edge at (1766,
642), its loads west of QS1 at (1341, 734), and its guides run on met1 83 um inside the macro; the
repair had resized its load ``_39708_``, so the round routed it again, and it crossed again. The
round now keeps the cells of every net whose guides cross an SRAM from the repair
(eco/stepping_b_round.tcl): 269 cells of 71 nets on ``n17``'s final database. The neighbours'
nets that cross an SRAM already kept their wires.

``make eco-b`` at commit 7591944 (8 threads), the round ``n17b``:

- Repair: setup 0.3 ns margin, scan controls held, ended at -0.014 ns on the round's own timing
  (RSZ-0062, 68 endpoints under the margin); 7 hold endpoints repaired to +0.100 ns. 346 of 49,777
  instances touched (0.70%): 23 added, 323 resized, 208 moved. 269 cells of 71 nets that cross an
  SRAM kept. 1,157 changed nets and 5,552 neighbours' nets routed again (11 neighbours' nets that
  cross an SRAM kept their wires); none of the 6,712 reaches into an SRAM.
- Route: the first attempt stopped in its fifth iteration with DRT-1231 on
  ``u_csr.parameter_set[6].floor_q[3]``'s ``RESET_B``; the second, with the 6 nets of that cell
  cleared, routed: 39,539, 14,035, 12,261, 7,356, 4,762, 3,839, 3,585, 3,137, 2,922, 2,843 and
  2,549 violations after its eleven iterations (from 07:28 to 09:35).
- ``signoff run signoff/heather_aqm_b.toml --record``: SIGNOFF FAIL, 24 passed; open routing,
  antenna, DRC, LVS, slack, electrical; record failed only because signoff/pending still held a
  row for it (removed with these figures). Setup -0.145 ns at ss in func at 12.207 ns over 37 of
  23,032 endpoints (2.147 ns in all), worst ``u_csr.select_group[0]`` to
  ``u_csr.counter_kind_block[0].counter[6].count_q[31]``; hold +0.098 ns; router check 2,466,
  DRC 324, LVS 41 shorts and 149 macro-edge wires, 842 antenna nets, 231 slew pins and 7
  capacitance pins at ss, port skew 0.376 ns; frozen, equiv and IR drop (0.475%, estimate) pass;
  eco_touched_pct 0.695. The repair's own -0.014 ns came out 0.13 ns worse after routing and
  extraction (n16b's round: -0.172 ns and -0.268 ns).
- ``make macro-drc`` on its 6_final.gds: FAIL, 121 markers (20 m1.2, 24 m1.7, 11 m2.2, 11 m2.7,
  37 m3.2, 3 m3.7, 13 m4.2, 1 via.2, 1 via3.2), the base's via.2 and via3.2 faults among them.

``n17b`` is the best stepping-B figure (before: ``n10b``'s -0.239 ns). It misses setup, and it is
worse than ``n10b`` in LVS shorts (41 against 39) and slew pins at ss (231 against 207); the
other classes are no worse than ``n10b``'s. The views of stepping B were not built for it.
