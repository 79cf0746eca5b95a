Clock, port and slew fixes before routing (run n6)
==================================================

The closure rounds on ``n4``'s routed database (runs/closure_eco.rst) showed what the tree and
the repairs leave, and that the router on this floorplan does not converge again after a change
of more than a few hundred cells. Run ``n6`` makes the same fixes before routing, where the
repairs and the router still follow (commit 52664dd):

- The clock touch-up of eco/clock_balance.tcl runs in flow/post_cts.tcl on the placement's
  parasitics, with the estimate renewed after each insertion and after each trial's last swap
  (an insertion after a swap without one stopped with EST-0104). Its slew limit there is
  0.17 ns at ss: on ``n4`` the routed slews of the 270 register clock pins over 0.235 ns at ss
  (about 143 ps at tt) were 1.05 to 1.37 times their estimate after the tree, and the slowest of
  them had been estimated at 0.175 ns. Nothing that it adds is kept from the repairs.
- flow/port_buffers.tcl moves every buffer that buffer_ports put on a port's net to its pin,
  and ``repair_design`` with a 20% slew and 10% capacitance margin then buffers the long nets
  behind them (review item RR-7).
- flow/repair_modes.tcl repairs setup with ``scan_en`` and ``scan_mode`` held at 0, as the
  functional sign-off mode holds them, and hold with them free, after the tree and after global
  routing (review item RR-9).
- Global routing repairs slew and capacitance with the same margins.

``n6`` starts from ``n4``'s placement: the stages up to placement have the same inputs, and the
build folder was a copy of ``n4``'s. Tree, global route and detailed route ran in the committed
flow (``make flow-grt``, then ``make flow-route`` at its pinned 14 threads).

After the tree
--------------

The touch-up delayed 16 clock gates' branches (the enqueue ring's gates and their clones, and the
first stages' gates of enqueue and dequeue: each from -0.38 to -0.63 ns of the mean to within
0.1 ns of it, with clkdlybuf4s15_1 to clkdlybuf4s25_1), buffered 131 slow leaves (mostly the CSR
counters' gated leaves) and clocked three SRAM ports later (QS0 and QS1 clk1 by 0.18 ns, DESC0LO
clk0 by 0.04 ns); it found no room at DESC1LO clk0, FS0 clk0 and QS1 clk0, whose inputs missed
setup by 0.38 to 0.54 ns before repair. 257 port buffers moved to their pins, the farthest by
1,502 um, and ``repair_design`` then inserted 694 buffers and resized 1,565 cells. The project's
clock report before repair, at ss on the placement's parasitics (``n4`` in brackets):

- core_clk input port registers from the register mean: -0.154 to +0.491 ns (-0.601 to +0.492);
  output port registers -0.293 to +0.368 ns (-0.245 to +0.416);
- gated branch means spread 1.093 ns (1.077); all registers 3.991 to 5.337 ns (3.854 to
  5.002): the slow-leaf buffers add their delay to the counters' sinks.

Setup repair with the scan controls held found 671 endpoints (worst -1.256 ns at 12.2 ns, in
``u_dequeue_front.prefer_group``) and met 12.2 ns on the estimate (+0.001 ns). Hold repair with
them free inserted 1,137 buffers (``n4``: 974). The worst setup slack with the scan controls free
is -3.5 ns, from ``scan_en`` into the scan flip-flops at the flow period, a path that sign-off
times only in the shift mode at 40 ns; ORFS's own metrics (``timing__setup__ws``) are read with
the controls free and show that figure.

Global route
------------

The first global route overflowed by 2,176 tracks (``n4``: 1,574), and the final congestion report
by 2,357 (1,663). The increase lies in the 400 um square at the south-west corner of QS1 (x 1400
to 1800 um, y 400 to 800 um), where the slew repair with its margin put 129 more buffers than on
``n4``. Repair at global route found 1,504 slew violations with the margin and inserted 397
buffers (``n4``: 853 and 214), and left 43 pins over the limit on the estimate (320). Setup
repair left -0.252 ns at 12.2 ns over 24 endpoints (``n4``: -0.375 over 31), worst
``u_drain_rate.fold_last_word[16]``; hold repair ended at +0.051 ns. Cell area rose from
769,572 to 789,458 um2 (2.6%).

runs/pre_route_congestion.png and runs/routed.png were drawn from ``n6`` at first and are now
drawn from ``n7b`` (below).

Detailed route
--------------

The bounded route (eleven iterations, 1 h 28 min at 14 threads) went from 72,348 violations after
its first iteration to 2,752 after its last (``n4``: 69,428 and 2,103). From the fifth iteration
on it stayed 10 to 30% above ``n4``'s count.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` at commit 52664dd (with the records of this file not yet
written) ran the floorplan check, both simulations, ``checks-test`` and ``signoff run
signoff/heather_aqm.toml --record`` (which renewed runs/signoff.csv), then went on to the stepping-B
round. The locked limits were compared (lock passed). SIGNOFF OPEN, 22 passed; open: routing,
antenna, drc, lvs, slack, clocks, electrical:

.. list-table::
   :header-rows: 1

   * - Check
     - ``n4`` (commit 44adfa9)
     - ``n6``
   * - setup, func, ss, 12.6 ns
     - -0.311 ns, 46 endpoints, 3.091 ns in all
     - -0.167 ns, 35 endpoints, 1.699 ns in all; worst ``enq_desc[8]`` to
       ``u_enqueue_front.desc_read_c1[0]``
   * - setup at tt and ff; hold (worst, ff)
     - +2.482, +3.529; +0.087 ns
     - +2.381, +3.460; +0.076 ns
   * - slew pins over 0.75 ns at ss, tt, ff
     - 2,571 (worst the port ``drop_handle[16]``, 3.26 ns), 62, 23
     - 288 (worst ``wire2812/A``, 1.40 ns, then FS0's ``din0[18]``), 2, 0; no port
   * - capacitance pins at ss
     - 14 (worst DESC1HI ``dout1[10]``, 34.6 fF)
     - 6 (worst DESC1LO ``dout1[27]``, 30.8 fF)
   * - port-register skew, core_clk, ss
     - 0.698 ns, 261 of 687 port registers over 0.5 ns (early enqueue ring)
     - 0.588 ns, 10 of 687 over (worst late: DESC0LO's read capture ``p1_rdata[4]``, +0.588 ns)
   * - clock-pin slew at tt
     - 155.4 ps on 74 of 10,968 pins
     - 200.5 ps on 323 pins
   * - router check, DRC
     - 2,040, 264
     - 2,637, 422 (145 m1.2, 137 m2.2, 56 m3.2, 41 m1.7, 20 m2.7, 12 m4.2, 10 m3.7, 1 via.2)
   * - LVS, antennas
     - 42 shorts and 427 macro-edge wires, 805 nets
     - 30 shorts and 415 macro-edge wires, 863 nets
   * - IR drop, power (estimates, typical-only SRAM power)
     - 0.47%, 154.3 mW
     - 0.471% (8.5 mV), 155.1 mW
   * - floorplan check
     - utilization alone fails
     - utilization alone fails: 49.73% of the free area on the final database (764,466 um2)

What it gained and what it cost:

- Slew: moving the port buffers to their pins and the 20% margin took the slew pins at ss from
  2,571 to 288, and no port is over any more (review item RR-7).
- Setup: with the false shift paths out of the repairs, setup at 12.6 ns went from -0.311 to
  -0.167 ns. The worst path is now a port path of the enqueue descriptor.
- Port-register skew: the delayed branches took the early enqueue ring into the window (0.698 to
  0.588 ns, 261 to 10 registers over). The worst of what is left is late: a read-capture
  flip-flop of DESC0LO's port 1, 0.588 ns after the mean (review item RR-8).
- Clock-pin slew got worse, from 155.4 ps on 74 pins to 200.5 ps on 323. The slow pins hang on
  the touch-up's own clkbuf_8 cells, 8 to 15 sinks each: the second pass found the leaves that
  the first pass had made and buffered their slowest sinks again, so a clkbuf_8 with a fanout
  of 2 drives another clkbuf_8 with 13 sinks over about 130 x 130 um (``clkbuf_slew6938`` and
  ``clkbuf_slew6975`` at x 790, y 605 um, 200 ps at tt). The 0.17 ns limit on the placement's
  estimate came from the routed ratio of the tree's own clkbuf_16 leaves on ``n4`` (at most 1.37)
  and did not hold for these nets. A single pass, a smaller radius or clkbuf_16 was not tried.
- Routing got worse, 2,040 to 2,637 by the router check and 264 to 422 by the deck, with
  antennas up from 805 to 863 nets. The global route had overflowed by 2,176 tracks against
  1,574, most of the increase at QS1's south-west corner where the slew margin put its buffers.

No single run has since been made to separate these effects.

Slow leaves split (runs n7 and n7b)
===================================

Run ``n6``'s clock-pin slew misses (200.5 ps at tt on 323 pins) were read on its routed database
at tt with sign-off's parasitics, in a session of their own: 326 register clock pins read over
150 ps there. 323 hung on 32 clkbuf_8 cells that the touch-up's second pass had put in, each
driving 8 to 15 sinks, and each fed by a clkbuf_8 of the
first pass with a fanout of one (for example
``clkbuf_1_0__f_u_csr.counter_kind_block[3].counter[6].count_clk``, a clkbuf_16 with a fanout of
2, then ``clkbuf_slew6938`` with a fanout of 1, then ``clkbuf_slew6975`` with 13 sinks over a
half-perimeter of 254 um and 200 ps at tt). The first pass had taken every sink within 150 um, that is the whole leaf, and the second
took the same sinks again. The other three were registers at the ends of the tree builder's
delay chains (``delaybuf_107_core_clk``, a clkbuf_16 whose two loads span a half-perimeter of
849 um).

eco/clock_balance.tcl now splits a slow leaf instead: a copy of its buffer, fed from the same
net, takes the far half of the sinks along the longer side of their spread, and each buffer moves
to the centre of its half. The copy adds no level, so the leaf's delay falls, and nothing is
stacked. A leaf driven by anything but a clock buffer, or with fewer than four sinks, gets a
clkbuf_16 in front of the sinks within 60 um of its slowest pin. The estimate is renewed once a
pass and after ``global_connect``, which had left it out of step (EST-0104 at the SRAM step's
next insertion, in ``n7``'s first try).

Both runs start from ``n6``'s placement (the build folder was a copy of ``n6``'s up to the
placement) and ran the committed tree and global-route stages at their pinned 8 threads:

.. list-table::
   :header-rows: 1

   * - After the tree and at global route
     - ``n6`` (commit 52664dd)
     - ``n7``, split at 0.13 ns (commit 1ee3e20)
     - ``n7b``, split at 0.17 ns (commit 0aceba6)
   * - slow leaves split (buffered)
     - 131 buffered, in two passes
     - 312 split in three passes (2 buffered)
     - 70 split in one pass
   * - core_clk registers, late arrival at ss (placement estimate)
     - 3.991 to 5.337 ns, skew 1.346
     - 4.006 to 5.139 ns, skew 1.133
     - 4.006 to 5.002 ns, skew 0.996
   * - gated branch means, spread
     - 1.093 ns
     - 0.923 ns
     - 0.923 ns
   * - input port registers off the mean, ss
     - -0.154 to +0.491 ns
     - -0.106 to +0.496 ns
     - -0.091 to +0.468 ns
   * - hold buffers after the tree
     - 1,137
     - 937
     - 905
   * - first global route overflow (final congestion report)
     - 2,176 (2,357)
     - 2,420 (2,525)
     - 2,114 (2,311)
   * - setup at 12.2 ns after repair at global route, scan controls held
     - -0.252 ns over 24 endpoints
     - -0.350 ns over 44
     - -0.264 ns over 43

``n7``'s limit of 0.13 ns had come from a ratio of 1.9 between routed and estimated slew, read
off ``n6``'s slow leaves. That reading was wrong: those leaves' buffers were put in by the
touch-up's last pass and never timed again. Each took over a whole leaf that the pass had read
at 0.21 to 0.30 ns at ss (``n6``'s log), and the 32 slow ones routed to 0.9 to 1.3 times that
(their slew at tt on ``n6``'s routed database, scaled to ss by ``n4``'s factor of 1.63).
``n4``'s ratio of at most 1.37 on the tree's own clkbuf_16 leaves stands, and 0.245 / 1.37 gives
the 0.17 ns of ``n7b``. ``n7``'s 312 splits added 244 tracks of overflow, most in the boxes that
were already over (x 1600 to 1800 um, y 600 to 800 um and x 600 to 800 um, y 1000 to 1200 um),
where the CSR counters' and the free list's gated leaves run; it was not routed. ``n7b``'s 70
splits left less overflow than ``n6`` and about the same setup at global route, and it was
routed.

``n7b`` routed and signed off
-----------------------------

The bounded route (eleven iterations, 1 h 13 min at 14 threads) went from 72,106 violations
after its first iteration to 2,817 after its last, within 5% of ``n6``'s count at every iteration
from the fourth on (``n6``: 72,348 and 2,752). ``make signoff SIGNOFF_ARGS=--record`` at commit
0aceba6, in the build folder of the route, ran the floorplan check, both simulations,
``checks-test`` and ``signoff run signoff/heather_aqm.toml --record`` (which renewed the base's rows
of runs/signoff.csv); the locked limits were compared (lock passed). SIGNOFF OPEN, 22 passed;
open: routing, antenna, drc, lvs, slack, clocks, electrical:

.. list-table::
   :header-rows: 1

   * - Check
     - ``n6`` (commit 52664dd)
     - ``n7b`` (commit 0aceba6)
   * - clock-pin slew at tt
     - 200.5 ps on 323 of 10,968 pins
     - 125.8 ps, no pin over 150 ps (passes in both modes)
   * - port-register skew, core_clk, ss
     - 0.588 ns, 10 of 687 over
     - 0.585 ns, 3 of 687 over (worst late, DESC0LO's read capture ``p1_rdata[7]``); 0.345 ns
       at tt, 0.219 ns at ff
   * - setup, func, ss, 12.6 ns
     - -0.167 ns, 35 endpoints, 1.7 ns in all
     - -0.213 ns, 60 endpoints, 4.8 ns in all; worst ``ts_count[2]`` to ``u_csr.pi_count[1]``,
       then the dequeue stage's ``candidate_group_c1`` and the free list's ``find_bits``
   * - hold, worst (ff)
     - +0.076 ns
     - +0.076 ns
   * - slew pins over 0.75 ns at ss, tt, ff
     - 288, 2, 0
     - 191, 5, 2 (worst ``_42284_/B_N``, 2.39 ns at ss, then ``wire2922/A``)
   * - capacitance pins at ss
     - 6
     - 8 (worst DESC1LO ``dout1[13]``, 31.6 fF against 27.56 fF)
   * - router check, DRC
     - 2,637, 422
     - 2,715, 435 (159 m1.2, 133 m2.2, 57 m3.2, 32 m1.7, 24 m4.2, 23 m2.7, 3 ct.2, 2 m1.1,
       1 m3.7, 1 via.2)
   * - LVS, antennas
     - 30 shorts and 415 macro-edge wires, 863 nets
     - 35 shorts and 457 macro-edge wires, 839 nets
   * - IR drop, power (estimates, typical-only SRAM power)
     - 0.471%, 155.1 mW
     - 0.471% (8.5 mV), 155.1 mW
   * - cell area on the final database
     - 764,466 um2
     - 762,245 um2

What it gained and what it cost:

- Clock-pin slew is met: the split leaves took the worst pin from 200.5 to 125.8 ps at tt, and no
  clock pin is over the 150 ps limit. At the first global route the 70 copies left 2,114 tracks
  of overflow against ``n6``'s 2,176 with its 131 buffers; after detailed routing the router
  check read 2,715 against 2,637.
- Port-register skew is still over at ss by 0.085 ns, now on three of DESC0LO's read-capture
  flip-flops, which come late: the touch-up delays early branches only, and these registers are
  clocked with their macro's read port.
- Setup and the count of slew pins at tt and ff are somewhat worse, and the router check, DRC and
  LVS shorts are within 3 to 17% of ``n6``'s. The worst setup paths moved. Read in sign-off's
  setup report, the worst starts at the port ``ts_count[2]``, goes through two mux4 (2.33 ns) and
  seven wire repeaters (2.35 ns) across the die, and ends at ``u_csr.pi_count[1]``; the next
  starts at ``deq_req_channel[1]`` (input delay 6.93 ns) and reaches
  ``u_dequeue_front.candidate_group_c1[13]`` through three wire repeaters and a mux4; the third is
  the free list's search into ``find_bits[18]``. The other failing paths were not read.
- ``n7b`` is the committed flow, and the README and signoff/pending give its figures with
  ``n6``'s beside them.

runs/pre_route_congestion.png shows ``n7b``'s final congestion report's boxes (red) over the cells
after global routing (blue), drawn by ``scripts/layout_picture.py`` from the boxes that
``scripts/layout_dump.tcl`` wrote from its 5_1_grt.odb; runs/routed.png is ``n7b``'s routed GDS,
drawn by scripts/gds_picture.py as ``make picture-routed`` does.
