Revised floorplan: edge rows and a QS island
=============================================

Runs ``d1`` to ``d6`` placed the frozen RTL (commit d75ac34) in the revised floorplan: the south
row (three DESC macros, R0) and the north row (FS1, DESC1HI, FS0, MX) against outer channels at
the core edges, and QS0 and QS1 as an island in the centre band, in a core of 2200 x 1688 um. Each
run went through placement, the clock trees and global routing, at 8 threads (``d6`` at 7), and
each was judged at global route. None reached a global route without overflow, so none was
detail-routed to convergence; ``d6``, with the committed settings, was taken through two
detailed-routing iterations to GDS only to measure it (runs/routed.rst).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS at 12.2 ns
     - Utilization
     - Clock spread (ss)
     - Hold buffers
     - Overflow
   * - d1
     - the floorplan as planned: 50 um outer channels, island 40 um apart
     - -0.89 (675 endpoints)
     - 45.5%
     - 2.90 ns (stock tree)
     - 2,964
     - 114,100
   * - d2
     - soft placement blockages over the outer channels, the row gaps and the island gap
     - -0.43 (6)
     - not measured
     - 2.25 ns (stock tree)
     - 2,409
     - 41,282 (placed database, 10 iterations); 63,368 with 40 iterations
   * - d3
     - 30 um outer channels, the column above the pocket blocked, the new clock tree
     - -0.10 (3)
     - 43.6%
     - 1.28 ns
     - 746
     - 39,100; 28,229 with met1 and met2 adjustments of 0.1
   * - d4
     - as d3 with QS0 and QS1 278 um apart
     - -1.03 (5,938)
     - 43.4%
     - 1.02 ns
     - 582
     - 37,176
   * - d5
     - as d3, placed without routability inflation at a target density of 0.56
     - -0.20 (360)
     - 42.6%
     - 0.99 ns
     - 653
     - 42,872
   * - d6
     - as d5 with fences that keep repair buffers out of the narrow gaps (committed settings)
     - +0.001 (0)
     - 42.6%
     - 0.93 ns
     - 627
     - 42,238

Outer channels and gaps
-----------------------

In ``d1`` global placement put about 2,970 cells in the south outer channel (870 of them CSR
counter cells) and 3,790 in the north one, and their nets then crossed the rows. The routing
budget (``make route-budget``) found 12 of 15 passages over, for example 278 nets against 97
tracks in the gap between DESC0LO and DESC0HI. Soft blockages (``create_blockage -soft``) over the
outer channels and the row gaps keep global placement out while the SRAM drivers and repair
buffers may still use them. In ``d2`` every row gap and both outer channels came within budget,
the gap between DESC0LO and DESC0HI at 68 of 97 tracks. The east-end column between FS0 and the
keep-out then took 883 nets of logic (ratio 1.67), so ``d3`` blocks the column above the pocket,
and it came within budget too (0.19). The outer channels used 35% and 58% of their tracks at
50 um, so ``d3`` narrows them to 30 um, which raises the island's passages from 163 to 184 um.

The island
----------

What is left is at the island. From the placed database of ``d3``::

   route_budget: island gap qs0-qs1   vertical    40.0  met2 87 met4 34    101.9  568  392  3.85  over
   route_budget: island north         horizontal 183.8  met1 405 met3 269  559.3 11016 675  1.21  over
   route_budget: island south         horizontal 183.8  met1 405 met3 269  559.3  9572 701  1.25  over

A vertical line through the island's middle is crossed by 1,155 to 1,367 nets in ``d2`` and
``d3``, and the two passages above and below the island offer about 1,120 tracks on met1 and
met3 at the shares used. The nets are spread over every unit, most of them driven by unnamed
logic and repair buffers, so no single bus causes them. The review of the floorplan expected 130
to 180 nets in each passage. Global routing then routes the rest over the island and over DESC0HI,
where the macros leave no capacity, as the congestion map of ``d6`` shows
(runs/floorplan_congestion.png, overflow in red over the placed cells in blue).

Run ``d4`` tested whether a wide column between QS0 and QS1 (278 um, with ends of 344 and 212 um)
lowers the demand on the passages. It did not: the worst cut through QS0 still met 736 nets, the
overflow fell only from 39,100 to 37,176, and placement timing was worse (-1.03 ns over 5,938
endpoints against -0.10 ns over 3), so the island stays 40 um apart.

Run ``d5`` placed without the placer's routability mode. In ``d3`` that mode found 61% of its
tiles over and inflated the cells by 40%, which packed the rest of the centre band. Without it,
placement timing and the clock tree improved (-0.20 ns placed and -0.21 ns after the tree, against
-0.10 and -0.73 ns), but the overflow stayed (42,872). Run ``d5`` also showed that repair
buffers of long nets were legalized into the narrow gaps wherever the straight line between their
pins crossed a macro: 226 of them stood in the island gap, among the drivers and taps. Soft
blockages keep out only global placement, and a region whose instances are listed without a group
is not honoured by the detailed placer. Run ``d6`` adds an exclusive region with a group of the
drivers and taps over every narrow gap (``flow/gap_fences.tcl``), after global placement, since
global placement diverged with a region of fixed cells alone (GPL-0304). The island gap then held
only its 12 drivers and 153 taps, and placement met 12.2 ns, but the overflow did not move
(42,238), so those buffers were not its cause.

Lowering the global-route adjustments of met1 and met2 from 0.25 and 0.2 to 0.1 on the ``d3``
tree took the overflow to 28,229. That only moves capacity that the detailed router needs to the
global router's count, so it was measured and not adopted.

Clock tree
----------

Runs ``d3`` to ``d6`` build the tree from a root buffer under each clock pin, with each clock
gate's registers split into groups within 300 um (doc/plan.rst). The project's clock report after
the tree and its repair, ``d6``, late arrivals at ss::

   core_clk all registers        10854 pins  late 3.968 .. 4.896 mean 4.476 skew 0.928
   core_clk gated branch means     625 gates late 4.109 .. 4.872 spread 0.763
   core_clk input port registers  off the register mean:  slow -0.345 .. +0.365  fast -0.149 .. +0.158
   core_clk output port registers off the register mean:  slow -0.191 .. +0.293  fast -0.093 .. +0.132
   core_clk SRAM clock pins         16 pins  late 4.414 .. 4.876 mean 4.676 skew 0.462
   hclk     input port registers  off the register mean:  slow -0.124 .. +0.195  fast -0.057 .. +0.098

against a spread of 2.25 ns with the stock tree on ``d2`` and 2.90 ns on ``d1``. Every port
register lies within 0.5 ns of its clock's register mean at ss (0.6 ns for ``hclk``), where ``c0``
had 1.18 and 0.77 ns. Hold repair took 627 buffers against 2,409 and 2,964, and setup after the
tree was -0.12 ns at 12.2 ns (+0.28 ns of margin at the sign-off period of 12.6 ns). In ``d3`` one
input port register lay 0.51 ns after the mean, and the worst setup path after the tree (-0.73 ns)
was a CSR counter whose launch clock arrived 0.8 ns after its capture clock.

What was not run
----------------

No run of this floorplan was detail-routed or signed off, so DRC, LVS, antennas, extracted timing
and IR drop were not measured on it. The placed utilization and the clock figures rest on placement
parasitics.
