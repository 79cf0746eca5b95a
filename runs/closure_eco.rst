Closure ECO on the routed base
==============================

Run ``n4``'s sign-off (commit 44adfa9) left four classes that a scripted ECO on the routed
database can reach: electrical (2,571 slew pins and 14 capacitance pins at ss), antennas (805
nets), setup (-0.311 ns at 12.6 ns) and clocks (port-register skew 0.698 ns against 0.5 ns,
clock-pin slew 155.4 ps at tt against 150 ps). The flow repaired slew and setup only against the
estimate at global route and left antennas to sign-off. Commit 8f48293 adds two closure rounds
after detailed routing (flow/flow.mk, eco/eco_round.tcl, eco/clock_balance.tcl). This record gives
what was read on ``n4`` before writing them and what the rounds did.

What ``n4`` showed
------------------

Scratch sessions read ``n4``'s 6_final.odb with sign-off's extracted parasitics at ss and ff and
the flow constraints at 12.2 ns.

Slew. Of the 2,743 pins over 0.75 ns at ss, 1,690 are inputs of logic cells with a median slack of
-0.048 ns: nets that met the limit on the global-route estimate and not on the routed wires. 133
are output and input ports, the worst 3.26 ns at ``drop_handle[16]``. The ports' buffers stand
where placement left them, by their registers, not by their pins: ``output1310`` drives
``drop_handle[16]`` (west edge, y 1085 um) from x 1434 um, and ``output1289`` drives
``deq_rsp_desc[61]`` (east edge) from x 1115 um, so 1.1 to 1.4 mm of wire hangs on one buffer. The
rest are SRAM inputs (about 230 pins) and repair buffers. ``repair_design`` with a 20% margin on
those parasitics added 407 buffers in 14 s and left 244 pins over on its own estimate.

Setup. After that, ``repair_timing`` with buffering (which the stepping-B rounds had left out since
run ``r3``'s RSZ-0074) ran without error and took the flow-period estimate from -0.794 to -0.571 ns
and its TNS from -886.6 to -24.8 ns. Two endpoints bind at -0.57 ns:

- the enable of ``u_dequeue_front.u_c4_gate``'s clone, from the ``scan_mode`` port through the core
  reset's scan bypass. The flow constraints leave ``scan_mode`` free so that shift paths get hold
  repair; sign-off holds it constant in both modes by case analysis, so this path does not exist
  there;
- QS1's ``csb1``, from ``u_dequeue_front.deq_flow_c1[2]`` through four ``mux4`` levels (5.7 ns at
  ss) of the per-flow state selection, then seven gates. The four ``mux4`` cells are at their
  largest size, and no repair changes the logic.

Port-register skew. A walk from each core_clk port (``enq_*``, ``drop_*``, ``deq_*``,
``ts_count``) to its first registers, with each register's clock arrival at ss, grouped by the
clock gate above it (mean arrival of all registers 4.80 ns in this session; sign-off's figures are
0.2 ns lower but their spread is the same)::

   u_enqueue_front.g_ring[0].u_gate clone1   15 port registers  -0.708 ns from the mean
   u_enqueue_front.g_ring[1].u_gate clone1   11                 -0.701
   u_enqueue_front.g_ring[5].u_gate clone1   14                 -0.679
   u_enqueue_front.u_c1_gate clone1          10                 -0.597
   g_ring[0] to g_ring[6] gates             44 to 48 each      -0.47 to -0.52
   u_dequeue_front.u_c1_gate                 67                 -0.504
   u_dequeue_front.u_c1_gate clone1           7                 +0.500

Every early register sits below a gate of the enqueue ring or the first stages, whose branch is
two buffers deep; the tree builder did not pad those branches to the rest of the tree.

Clock-pin slew. At tt the 74 pins over 150 ps hang on eleven leaves, the gated leaves of the CSR
counter blocks (``count_clk``, 3 to 16 sinks on a clkbuf_16) and ``u_csr.command_clk``, 150 to
155 ps; at ss they read 0.25 ns.

Antennas. ``repair_antennas`` on the routed wires found 1,064 nets over the ratio less 20% and put
2,530 diodes in 25 s; 26 of them sat on clock nets.

The round
---------

The stage (flow/flow.mk) extracts the routed database at ss and ff (eco/corner_timing.tcl, the
kit's rules) and runs eco/eco_round.tcl once on it, with the flow constraints at the sign-off
period, 12.6 ns, and the flow's routing resources. The round removes the fill; runs the clock
touch-up; repairs setup with buffering, and hold with the flow's 0.1 ns margin; keeps clock
buffers, clock gates and registers at their sizes; legalizes only the cells it added or resized;
takes the wires off every net whose pins changed and off the nets of cells within 1 um of a
changed cell; routes them with the flow's bounded detailed route; and fills again. The clock
touch-up (eco/clock_balance.tcl)

- puts a delay cell on the output of each clock gate whose port registers come on average more
  than 0.3 ns (0.6 of the 0.5 ns window) before the mean, the cell from clkbuf_2 and
  clkdlybuf4s15 to s50 that centres them best;
- puts a clkbuf_8 at the centre of the sinks within 150 um of the slowest pin of each clock leaf
  over 0.235 ns at ss (155 ps at tt read 0.253 ns at ss on ``n4``), one leaf at a time in each of
  two passes;
- delays the clock of an SRAM port whose inputs miss setup while its read data and its inputs'
  hold have slack, by no more than either less 0.3 ns, so that neither needs repair.

Its clock nets are the only ones whose wires the round takes off; every other clock net keeps its
wires. Slew repair, antenna diodes and repair against the flow period are left out, since the
router did not converge on a round that had them (below).

Runs
~~~~

All three start from run ``n4``'s routed database (its stages up to 5_route kept in copies of
``n4``'s build folder, every key unchanged) and the same extraction.

.. list-table::
   :header-rows: 1

   * - Run
     - Round
     - Instances touched
     - Nets routed again (pins changed, neighbours)
     - Router violations after each iteration
   * - n5
     - diodes (``repair_antennas -ratio_margin 20``, 2,530), slew repair at a 20% margin, setup at
       12.2 ns with buffering, hold
     - 5,701 (3,448 added, 2,253 resized, 1,488 moved, the farthest 239 um)
     - 8,753 and 18,521
     - 109,270, 42,384, 35,136, 20,315, 14,745, 12,735, 11,467, 10,850; stopped
   * - n5a
     - clock touch-up, slew repair at a 10% margin, setup at 12.2 ns with buffering, hold
     - 1,676 (534 added, 1,142 resized, 754 moved)
     - 4,492 and 10,742
     - 90,954, 34,742, 29,954, 17,629, 13,125, 11,566, 10,744; stopped
   * - n5b
     - clock touch-up, setup at 12.6 ns with buffering, hold (commit fba23d0)
     - 206 (144 added, 62 resized, 35 moved)
     - 395 and 1,900
     - 21,690, 6,061, 5,134, 2,775, 2,286, 2,167, 2,089, 2,043, 1,996, 1,983, 1,862

Run ``n4``'s own route ended at 2,103 after its eleven iterations, and the stepping-B round on
``n4`` (344 instances) at 2,076. ``n5`` and ``n5a`` were stopped once their violations fell by
less than 10% an iteration at five times ``n4``'s end. Which of the diodes, the resized cells and
the neighbours' nets weighed most was not separated; the rounds that converged touched a few
hundred instances.

Before that, ``n5``'s stage had two rounds (round 2 with the clock touch-up); its first session
stopped with ODB-0373, since ``repair_antennas`` may not connect a diode to a kept clock net (the
round now releases them for it and takes the 26 diodes on clock nets out), and its second with
STA-0341 after 40 minutes, since the session reads its script as it goes and eco_round.tcl had
been edited under it (each round now runs copies of its scripts). A scratch session of the clock
touch-up stopped with RSZ-3017: ``insert_buffer`` refuses a load of a kept cell, such as the first
clock buffer below a gate; the loads are now released around each insertion.

The clock touch-up did the same in ``n5a`` and ``n5b``: 16 gates' branches delayed (the port
registers then -0.29 to +0.48 ns from the mean on the round's estimate), 19 leaves buffered. At
12.2 ns it delayed QS1's clk1 by 0.50 ns, QS0's clk1 by 0.38 ns and DESC1LO's clk1 by 0.17 ns; at
12.6 ns only QS1's clk1, by 0.35 ns (``clkdlybuf4s15_1``), which took its inputs from -0.171 to
+0.149 ns. DESC0LO's clk0 (-0.439 ns at 12.6) had no room: its inputs' hold slack is 0.445 ns.

In ``n5b`` setup repair at 12.6 ns found 1,602 endpoints over, most of them behind the delayed
branches, and left 27 (TNS -4.1 ns), the worst -0.321 ns at the enable of
``u_dequeue_front.u_c4_gate``'s clone from ``scan_mode``, a path that sign-off's modes hold
constant.

Run ``n5b``
~~~~~~~~~~~

The route of ``n5b``'s round ended at 1,862 violations by the router's count, below ``n4``'s
2,103. The extraction after the round (eco/corner_timing.tcl, the flow constraints at 12.6 ns),
however, read hold -0.912 ns at ss and -0.290 ns at ff, where ``n4`` had passed hold. A scratch
timing session on the round's database and parasitics found the cause at the enqueue ring::

   u_enqueue_front.g_ring[4].u_gate.u_cell_clone1/GCLK          3.849 ns
   clkdelay_port8449/X (clkdlybuf4s25_1, 92 fF, slew 1.448 ns)  5.393 ns
   ...g_ring[4].data_q[32]$_DFF_P_/CLK                          6.402 ns
   hold at its D from enq_desc[48]                              -0.861 ns

The delay cell stood at the gate and drove the gate's whole net, 92 fF of wire to the branch's
first buffer, with a 1.45 ns slew. The touch-up times its trial cells with the new nets unwired,
so it chose the cell for about 0.5 ns and got 1.5 ns; the round's hold repair worked on the same
estimate. The same session's worst setup paths (-4.18 ns at the clock gates' SCE pins, -1.93 ns
of recovery) start at ``scan_mode`` and ``scan_en``, which the flow constraints leave free and
sign-off's modes hold constant; they were not traced further. ``n5b`` was not signed off, and its
stage is not the committed default.

Commit 1cc6e13 puts the delay cell at the centre of the gate's loads, so that the gate keeps
driving the long wire and the delay cell a short one.

Run ``n5c``
~~~~~~~~~~~

``n5c`` is commit 1cc6e13's round on the same start. It touched the same 206 instances, and its
router read 21,308, 5,942, 5,126, 2,819, 2,348, 2,127, 2,019, 1,992, 1,979, 1,969 and 1,937
violations. The extraction after the round read hold +0.290 ns at ss and +0.030 ns at ff on the
flow constraints. ``make flow-check``, ``make scan-sim xsim`` and ``make checks-test`` on its final
database passed as on ``n4`` (the floorplan check fails utilization alone, 48.59%). ``signoff run
signoff/heather_aqm.toml --record`` was stopped after its LVS check, since the grid and IR checks
had found the database faulty; the figures of the checks that had ended::

   grid        FAIL  9,576 supply pins on no net (2,394 cells, all the round's kept clock cells)
   ir          ERROR the current of those cells cannot be counted
   slack       setup -2.965 ns at ss, 12.6 ns, enq_desc[5] to u_enqueue_front.desc_hold_c1[0]/D,
               49 endpoints, 36.3 ns in all (n4: -0.311 ns, 46 endpoints)
   clocks      port-register skew 0.526 ns (n4: 0.698 ns), 2 of 687 over;
               clock-pin slew 282.4 ps at tt on 175 pins (n4: 155.4 ps on 74)
   electrical  2,718 slew pins at ss, worst 7.09 ns at wire6731/A and the SCE pins of the
               free list's clock gates (n4: 2,571, worst 3.26 ns)
   antenna     810 nets (n4: 805)
   routing     1,865 entries in the sign-off router check's list (n4: 2,040);
               lvs 27 shorts, 359 wires at the macros' inner met1 (n4: 42 and 427)

The round marks the clock tree's cells do-not-touch for its repairs, the marks are saved with the
database, and its last ``global_connect`` leaves a kept cell alone: every kept cell's supply pins
were on no net. eco/finish_round.tcl (flow/flow.mk, after the last round) now clears the marks,
connects every supply pin and stops on a cell left without one. The same steps in a scratch
session on ``n5c``'s round database left no cell without supply; the script itself has not run
on a round's database, since no run uses the stage by default. Its stop on a cell left without
supply is seen to fail by ``make finish-round-test`` (in CI), on a database that
tests/cases/finish_round_no_supply.tcl writes: one inverter and no global connection rule, so
that the script printed ``finish_round: 0 kept cells released, 1 cells with a supply pin on no
net`` and stopped without writing its output. Setup, slew and clock-pin slew are worse than ``n4``'s: the delay cells and leaf buffers
moved the port registers into the window (two left over), but the setup repair at 12.6 ns on the
flow constraints, which leave ``scan_mode`` and ``scan_en`` free, built long buffered nets on the
scan-enable paths to the clock gates (7.09 ns of slew at their SCE pins), and the leaf buffers
did not bring the counters' leaves under 150 ps. These were not traced further.

No closure run is better than ``n4`` as a whole, so the stage is off by default
(``CLOSURE_ROUNDS`` empty; ``CLOSURE_ROUNDS=1`` turns it on), and ``make`` rebuilds ``n4``.
