QS macros at the band's ends
============================

Runs ``e1`` to ``e5`` placed the frozen RTL (commit d75ac34) with QS0 and QS1 moved from the
centre island of runs ``d1`` to ``d6`` to the west and east ends of the centre band, each 30 um
from its core edge. The edge rows, the outline and the clock and repair scripts are those of
``d6``. Each run was placed at its own thread count (8 for ``e1``, 4 for ``e2``, 6 for ``e3`` and
``e4``, ``e6``, ``e9``, ``e10`` and ``e13``, 4 for ``e5``, 3 for ``e7`` and ``e8``) and judged by a global route of the placed database with the flow's layer
adjustments and ten congestion iterations. Only ``e1`` went on through the clock trees.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS at 12.2 ns
     - Nets leaving the strips (QS0 north, south; QS1 north, south)
     - Overflow, placed
   * - d6
     - the island, for reference
     - +0.001 (0)
     - not counted
     - 42,238 (after the tree)
   * - e1
     - QS0 and QS1 at the band's ends, strips of 183.8 um, descriptor buses in the north strips
     - -0.341 (22)
     - 625, 337, 501, 460
     - 4,709
   * - e2
     - as e1 with a south strip of 142.4 um and a north strip of 225.2 um
     - -0.337 (991)
     - 685, 363, 511, 355
     - 6,196
   * - e3
     - as e2 with the descriptor buses in the south strips
     - -0.061 (354)
     - 664, 381, 448, 438
     - 6,041
   * - e4
     - as e1 with the descriptor buses in the south strips
     - -0.127 (8)
     - 508, 397, 435, 508
     - 3,947
   * - e5
     - as e4 with the north row in the order DESC1HI, FS1, FS0
     - -0.079 (3)
     - 660, 465, 451, 638
     - 13,394
   * - e6
     - as e4 with QS0 20.7 um lower and soft blockage over the pocket below the keep-out
     - -0.079 (65)
     - 674, 425, 444, 518
     - 7,259
   * - e7
     - as e4 with the last 60 um of the north strips kept free of logic
     - -0.357 (681)
     - not counted
     - 2,060
   * - e8
     - as e4 with partial blockages (40%) over the north strips
     - detailed placement failed
     - not counted
     - not routed
   * - e9
     - as e7 with the mouths of the south strips kept free as well
     - -0.258 (691)
     - not counted
     - 2,039
   * - e10
     - as e7 with 100 um of the north strips and 60 x 100 um beside QS0's north-east corner kept
       free (committed)
     - -0.224 (876)
     - not counted
     - 1,208
   * - e11
     - as e7 with QS0 in MX, its read data facing the south strip
     - -0.350 (2)
     - not counted
     - 2,312
   * - e12
     - as e10 with QS1's south strip mouth (100 um) and the corner beside it kept free
     - -0.124 (118)
     - not counted
     - 15,433
   * - e13
     - as e10 with the dequeue buses as in e1 (``deq_rsp_`` north, ``deq_req_`` south)
     - -0.035 (28)
     - not counted
     - 1,222; 5,376 after the tree

Cause and fix
-------------

With the island, every net between the west and east halves of the logic had to pass one of the
two 184 um passages above and below it (runs/floorplan_revision.rst). At the band's ends the same
nets cross the centre block over its whole height, and the routing budget of ``e4`` finds its
middle at 1,162 nets against 2,392 tracks (0.49). The overflow of the first global route fell
from about 40,000 to 4,709 tracks (``e1``). Global routing finished in about one minute, against
eight for ``d6``.

What is left lies at the mouths of the north strips, where QS0's north strip meets the centre
block and under the east end of FS0. The strips are dead ends, filled at the same density as the
rest, so every net of their logic that leaves them passes the mouth. In ``e1`` the congestion
report named mostly repair-buffer nets and the group parameter buses from ``csr`` to
``pi_update`` and ``aqm_decide`` at QS0's mouth, and ``drain_rate`` and ``deq_rsp_desc`` at FS0.

- A lower south strip (``e2``) did not relieve the north mouths, because the taller north strips
  took more logic, and it moved overflow to the south strips' mouths.
- Moving the 64-bit descriptor buses (``enq_desc`` and ``deq_rsp_desc``) into the south strips,
  nearer the descriptor macros, took 117 nets off QS0's north strip (``e4`` against ``e1``) and the
  overflow to 3,947 tracks.
- Putting DESC1HI first in the north row (``e5``) brought ``pi_update`` out of QS0's north strip,
  but the gap between DESC1HI and FS1 then opened at the strip's mouth, and the overflow rose to
  13,394 tracks.

- Lowering QS0 by three grid steps and keeping logic out of the pocket below the keep-out
  (``e6``, proposed by the review of this arrangement, item BE-1 in doc/design_review.rst) did
  not relieve the north strips either: QS0's taller north strip took more logic (674 nets leaving
  it, ratio 1.08 in the routing budget), the pocket's logic went to QS1's south strip (0.95), and
  the overflow rose to 7,259 tracks.

- Keeping the last 60 um of each north strip free of logic (soft blockages at QS0's mouth and
  under FS0's east end, ``e7``) halved the overflow to 2,060 tracks. Cells at the mouth had taken
  its tracks with their own nets and pins. Placement timing lost 0.23 ns (-0.357 ns over 681
  endpoints against -0.127 ns over 8), with 0.4 ns left to the sign-off period. What is left lies
  at QS0's north-east corner, beside the blocked mouth, and in the south strips near their
  mouths. The same blockages at the south strips' mouths (``e9``) changed little (2,039).
- With 100 um of the north strips free and a 60 x 100 um area of the centre block beside QS0's
  north-east corner (``e10``), the overflow fell to 1,208 tracks, most of it in QS1's south strip
  near its mouth. Freeing that mouth and the corner beside it as well (``e12``) pushed the logic
  into QS0's south strip, which then overflowed (15,433 tracks), so placement answers such small
  changes strongly, and ``e10`` is kept. QS0 in MX, with its read data into the south strip
  (``e11``, on the settings of ``e7``), gave 2,312.
- With the dequeue buses back as in ``e1`` (``e13``) the overflow was the same (1,222 placed,
  5,376 after the tree against 5,598 in ``r1``), with better placement timing (-0.035 ns over 28
  endpoints). The clock trees and hold repair add about 4,000 tracks in both, at the same mouths.
- Partial blockages (``-max_density 40``) over the north strips (``e8``) are not honoured by
  global placement, and detailed placement then failed on 1,135 cells.

Fifty congestion iterations on ``e1`` left more overflow than ten (11,938 against 4,709), so the
flow keeps ten. After the clock trees and hold repair ``e1`` overflowed by 10,449 tracks (setup
-0.499 ns at 12.2 ns, 673 hold buffers).

The routing budget (``make route-budget``) on ``e4``::

   route_budget: qs0 north strip   horizontal 183.8  met1 408 met3 269   561.5  6204  550   698.6  0.98  over
   route_budget: qs0 south strip   horizontal 183.8  met1 405 met3 269   559.3  2515  390   639.3  0.70  ok
   route_budget: centre block cut  horizontal 784.1  met1 1731 met3 1151 2391.7 1955 1162  1100.1  0.49  ok
   route_budget: qs1 north strip   horizontal 202.8  met1 450 met3 297   619.6  7755  568  1847.0  0.92  over
   route_budget: qs1 south strip   horizontal 183.8  met1 405 met3 269   559.3  3918  491  1637.0  0.88  ok

runs/floorplan_ends_congestion.png shows the overflow of run ``x1`` after the clock trees (red, the
boxes of its first global route's congestion report, 4,882 tracks by the router's total) over its
cells (blue), drawn by ``scripts/layout_picture.py`` (runs/routed.rst). runs/place.png now shows
the placement of run ``k1`` (runs/phase_and_adder.rst), drawn the same way.

After the clock trees
---------------------

The committed flow at commit 16e119f was rebuilt from a clean build folder (variant ``base``, 8
threads) and gave run ``r1``'s figures again: -0.224 ns placed (876 endpoints), 827 hold buffers
and -0.269 ns after the tree, 5,598 tracks of global-route overflow (met1 1,557, met2 2,217,
met3 1,565, met4 259) and -0.444 ns after repair at global route. Its congestion report, summed
in 100 um tiles, put the most overflow in QS1's south strip 100 to 200 um east of QS1's west edge
(x 1600 to 1700 um, y 400 to 700 um, 677 tracks), beside QS0's north-east corner (x 600 to 900 um,
y 1000 to 1100 um, 549) and beside QS0's south-east corner (x 600 to 700 um, y 500 to 700 um,
334). Each run below starts from that flow and was judged after the tree and repair at global
route, with ten congestion iterations.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup after the tree, after repair at global route (ns at 12.2)
     - Hold buffers after the tree
     - Overflow after the tree
   * - base
     - none (the flow of ``r1``)
     - -0.269; -0.444 (158 endpoints)
     - 827
     - 5,598
   * - x1
     - the last 100 um of QS0's and QS1's south strips at the centre block, and 60 x 100 um
       beside the south-east corner of QS0 and the south-west corner of QS1, kept free of logic
     - -0.212; -0.222 (846 endpoints)
     - 216
     - 4,882
   * - x3
     - base with one site of padding each side in detailed placement
     - detailed placement failed (DPL-0033: the padding check failed on 29 fixed SRAM drivers
       beside tap cells)
     - not reached
     - not reached
   * - x4
     - x1 with one site of padding each side, the fixed drivers and taps without
     - -0.460; -0.395 (173 endpoints)
     - 229
     - 7,105 (met1 1,857, met2 2,784, met3 1,939, met4 525)
   * - x5
     - x1 with the tree built of clkbuf_4 and clkbuf_8 (clkbuf_16 at the root only)
     - -0.453 before repair; stopped during its global route
     - not counted
     - not counted
   * - x6
     - x1 with clkbuf_8 as the sink buffer and clkbuf_16 above it
     - not counted (stopped in repair at global route)
     - not counted
     - 5,044; late spread 1.33 ns, port registers -0.47 to +0.34 ns off the mean, 1,683 clock
       pins over 150 ps at ss
   * - x7
     - x1 with sink clusters of up to 30 within 100 um
     - not counted (stopped in repair at global route)
     - not counted
     - 4,987; late spread 1.15 ns, port registers -0.38 to +0.45 ns, 2,238 clock pins over 150 ps
       at ss
   * - x8
     - x1 with MIN_CLK_ROUTING_LAYER = met1 given to the tree and routing stages
     - as x1
     - as x1
     - 4,882, every figure as x1: the flow sets the routing layers at the floorplan (the
       platform's FASTROUTE_TCL), so the setting came too late to act; run ``e14`` of the
       session before was set up the same way and its result was lost

   * - x9
     - x1 with each clock gate's registers split into groups within 150 um (300 in the flow)
     - -0.968 after the tree and its repair (6,631 endpoints); stopped in repair at global route
     - not counted
     - 8,456; 751 clones, late spread 0.88 ns, port registers -0.18 to +0.22 ns, 292 clock pins
       over 150 ps at ss (worst 361 ps)
   * - x10
     - as x9 within 100 um
     - -0.885 after the tree and its repair (5,172 endpoints); stopped in repair at global route
     - not counted
     - 22,529; 1,305 clones, late spread 0.79 ns, port registers -0.18 to +0.39 ns, 268 clock
       pins over 150 ps at ss (worst 193 ps)

``x1`` is taken into the flow (commit eeff8a0). Its hottest tiles moved about 100 um further
east into QS1's south strip (x 1700 to 1800 um, 769 tracks) rather than going away. Padding
(``x4``) spread the cells over more of the strips and raised the overflow on every layer. In the
tree of ``x1`` the builder used clkbuf_16 for every buffer (2,253 of them, beside 622 clock gates),
since the stock buffer list does not reach it through CTS_ARGS; with clkbuf_4 and clkbuf_8
(``x5``) the late arrivals at the registers spread over 1.93 ns against 0.99 ns, the clock gates'
clock pins over 3.3 to 5.4 ns, and the input port registers lay -0.89 to +0.77 ns off the mean,
against the 0.5 ns budget, so ``x5`` was stopped.

The cause of the rise after the tree was then measured on the database of ``x1`` after the tree
(``4_cts.odb``) with a global route of its own (one thread, the flow's layer adjustments, ten
congestion iterations): 5,037 tracks with the clock nets on met3 and met4 as in the flow, 4,698
with them on met1 to met4, 4,890 on met2 to met4, and 1,373 with the 3,019 clock nets left out,
against 1,285 for the placed database. The clock nets thus take about 3,600 of the 4,882 tracks,
and the other cells of the tree and of hold repair little. By the half-perimeters of the clock
nets on the same database (about 294 mm in all), the trunk from the root to the 622 clock gates
takes about 16 mm, and the branches below the gates the rest: 1,001 leaf nets from a clkbuf_16
to flip-flops (121 mm, 121 um each on average), 720 nets between buffers (80 mm) and 521 to
both (70 mm). Each gate's registers lie spread over the strips, so the branches of neighbouring
gates overlap there; that is where the next placement or clock change has to act. On the placed
database of ``x1``, before the tree splits the gates, the registers of each of the 396 clock gates
span a median of 292 um (half-perimeter), 194 gates span over 300 um, and the pipeline-stage
gates of the dequeue and enqueue fronts and the AQM slots span 1.1 to 1.3 mm. Splitting the groups
tighter by cloning gates (``x9``, ``x10``) shortened the branches and met the clock-pin slew at
ss on all but about 280 pins, but each clone adds an enable net to its gate, and the overflow rose
to 8,456 and 22,529 tracks with setup near -0.9 ns, so the registers themselves have to be placed
closer to their gates.

The committed flow at commit 0484568, rebuilt as variant ``base`` at 8 threads for CI's early
sign-off, placed with the figures of ``x1`` (-0.182 ns at 12.2 ns, 2 endpoints), and
``signoff run --early`` on it passed lock, constrained, sdc, exceptions and placement. Neither a weaker sink buffer (``x6``), larger sink clusters (``x7``) nor other clock
layers lowered it by more than 7% (met1 to met4 for the clock nets).

The detailed route of ``x1`` ran with the stock settings at 10 threads: 101,841, 61,544, 57,181
and 30,096 violations after its first four iterations, at about 12 minutes each. It was stopped
there, since the stock 64 iterations and up to five antenna rounds after them would not end within
the session, and the route stage was bounded (commit 94ef78d, runs/routed.rst).

Where the router's violations stay
----------------------------------

The router's report after the tenth iteration of ``x1``'s detailed route (8,626 violations,
``5_route_drc.rpt-10``, binned in 100 um tiles) put 5,400 of them within x 700 to 1000 um and
y 900 to 1100 um: 1,939 and 1,878 in the two tiles beside QS0's north-east corner (QS0 spans
x 40 to 723 um, y 647 to 1063 um), 1,180 of those within 40 x 20 um of the corner itself, mostly
met1 and met2 shorts between 206 nets. The next largest tile, QS0's south-east corner, held 330.
The iterations from the ninth on ran on two to three of the 14 threads (CPU time 1 h 18 min in
28 min, 1 h 27 min in 41 min), so the route's time is set by these few boxes. Two kinds of cells
stood there on the database after global routing:

- In the corner (x 690 to 790 um, y 960 to 1110 um), inside the soft blockages, 55 buf_6, 6 buf_12
  and 4 buf_4 wire buffers of repair_design, placed along the nets that turn round the corner
  from QS0's north strip and the north row's west gap (FS1's read data, the AHB bus, ``hclk``)
  into the centre block, and 8 hold buffers.
- About 130 um east of it (x 850 to 910 um, y 950 to 1090 um) the trees of the CSR parameter-set
  clock gates: 37 level-0 and 28 level-1 clkbuf_16 and 12 clock-load cells. The gates of the
  parameter sets are placed at the centres of their register groups, and those centres fall
  together, so 94 clock cells stand within 50 x 150 um.

Two runs from ``x1``'s global placement tested fixes for these, judged at global route:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup placed; after the tree (ns at 12.2)
     - Hold buffers after the tree
     - Overflow after the tree; wirelength
   * - x1
     - (reference)
     - -0.182; -0.212
     - 216
     - 4,882; 5.58 m
   * - y1
     - the strips' mouths and the inner corners (the soft-blocked areas, the corners 60 um taller
       past the macro's edge) made hard placement blockages around every legalisation from
       detailed placement on, so that wire, tree and hold buffers are placed outside them
     - -0.082; -0.614
     - 809
     - 7,767 (met1 2,318, met2 2,911, met3 1,966, met4 572); 5.90 m
   * - y2
     - y1 with four sites of padding on each side of clkbuf_16 and the clock gates from the tree on
     - -0.082; -0.554
     - 815
     - 11,591 (met1 4,055, met2 3,664, met3 2,952, met4 920); 6.01 m

Both were stopped in their repair at global route. In ``y1`` the legaliser moved about 640 cells
out of the areas (+5% placed half-perimeter against +4% in ``x1``), and the overflow moved from the
corner into the centre block's north-west part beside it (x 700 to 900 um, y 1100 to 1300 um:
2,509 tracks of the congestion report in four tiles against 319 in ``x1``) and rose overall, so the corner's traffic is
through-traffic, not the cells at it. Padding the clock cells spread the same wiring over more of
the centre block. Neither was taken, and the route stage was bounded instead (runs/routed.rst).

The same standalone global route of ``x1``'s database after the tree (one thread, ten congestion
iterations) that gave 5,037 tracks at the flow's layer shares (met1 0.25, met2 0.2, met3 and met4
0.05) gave 21,743 at 0.45, 0.35, 0.1 and 0.1 and 59,202 at 0.6, 0.45, 0.2 and 0.15, the shares
with which detailed routing of sky130hd blocks has been seen to take half the time. The floorplan
thus fits its wiring only by giving the global router nearly every track of met3 and met4, which
leaves the detailed router little room where pins crowd; the shares were not changed.

An exclusive region with no member, the first way tried to keep the cells out, stopped detailed
placement with signal 11 in the legaliser's padding check (``dpl::PlacementDRC::checkPadding``),
with the tie cells' padding set.

What was not run
----------------

Of ``e1`` to ``e13`` only ``e1`` and ``e13`` went through the clock trees, and a detailed route of
``e1`` was stopped in its first iteration. The settings of ``e10`` were taken on by the flow's own
run ``r1``, and those of ``x1`` by the flow of commit eeff8a0, whose detailed route is recorded in
runs/routed.rst. ``x3`` to ``x10`` were not detail-routed, and ``x6`` to ``x10`` were stopped in their repair at
global route to end the session. The strip figures count nets from the
placed database and take one track a net.
