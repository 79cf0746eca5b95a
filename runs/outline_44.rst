Outline at 44%, first clock tree and global route
=================================================

Run ``A`` placed the design in the outline derived at 44% utilization (core 2200 x 1700 um),
built the clock trees and started global routing. Settings were those of commit 8ebed14 with the
new outline, the platform's dont-use list applied before every repair, the rows under the keep-out
edge left as they were, and macro rows with 40 um gaps and 137 um row ends.

Placement
---------

Placement met the utilization target and every floorplan item, scan chains included::

   PASS chains: 10889 flip-flops, chains 0:core_clk:1539, 1:core_clk:1540, ... 7:hclk:108
   PASS utilization: 44.0% (687076 um2 of cells over 1561365 um2), target 44%

The chain that the earlier record showed as cut was intact. The check had followed a chain only
through buffers and inverters named by a pattern, and the repair had put another single-stage cell
on it. The check now follows any cell with one input and one output, and the scan shift
simulation shifts all eight chains through the netlist (``scan_shift: PASS 8 chains, 10889
flip-flops``).

Timing after placement, ss, ideal clocks, functional mode::

   period 12.2 ns   WNS -0.813  TNS -37.3  (repair log)
   period 12.6 ns   WNS -0.718  TNS  -5.27  hold +0.158

The worst endpoints were the channel-to-group lookup from ``deq_req_channel`` into
``u_dequeue_front.group_c1`` (-0.72), QS0 and QS1 ``csb1`` through the weighted pick (-0.51),
``u_aqm_decide.product_c8`` (-0.45) and the FS0 fold data (-0.17). They are fixed in the RTL
before freeze.

Clock tree
----------

The tree builder put the 16 SRAM clock pins and the 391 clock gates on one tree and the 1,028
ungated flip-flops on another, and balanced them with seven delay buffers on the register tree.
The project's clock report after the tree, late (ss) arrivals::

   core_clk all registers       10797 pins  late 4.669 .. 6.941 mean 6.178 skew 2.273
   core_clk SRAM clock pins        16 pins  late 5.766 .. 6.851 mean 6.418 skew 1.085
   core_clk SRAM read capture     277 pins  late 6.070 .. 6.499 mean 6.323 skew 0.429
   hclk     all registers         108 pins  late 2.503 .. 3.241 mean 2.849 skew 0.739

The ``core_clk`` pin beside the keep-out drives 0.42 pF to the tree's root (1.08 ns slew). Repair
after the tree ended at -1.80 ns (12.2 ns), and -1.93 ns at 12.6 ns, with hold +0.085 ns.
A second tree with ``-balance_levels`` and a 150 um macro cluster diameter gave a larger spread
(2.96 ns) and the same slack, and was dropped.

Global route
------------

Global routing did not converge. After 183 extra iterations in 47 minutes it still reported
overflow, and it was stopped. Of the congestion report's entries, 15,773 of 20,000 were on
gcells of zero capacity: the SRAMs block met1 to met4, so every wire must pass through the
channels, the gaps between macros and the row ends. Counted on the placed database, 456 nets
cross the south macro row, 1,124 the middle row and 785 the north row, against about 850 tracks
through the middle row's gaps and ends at the layer shares used (0.45, 0.35, 0.1, 0.1).

Fixes for the next run
----------------------

* The width that the macro rows leave is shared equally among their four gaps (88.3 um), so that
  the inner gaps beside the logic carry more of the crossing wires; the north row keeps the same
  gap to the keep-out.
* Soft blockages over the middle row's two inner gaps keep global placement out of them.
* Layer shares of 0.25, 0.2, 0.05 and 0.05.
* Rows whose top rail would reach into the keep-out are shortened, since the grid trimmed that
  rail and left 42 tap VGND pins east of the keep-out edge unconnected (sign-off grid check).
* The RTL fixes of the long paths.

Not run: detailed routing, GDS and sign-off on this run.

Second and third global routes
-------------------------------

Runs ``b1`` (the fixes above, with the RTL of commit 8ebed14) and ``b2`` (the same with the core grown to
2350 x 1800 um, about 33% utilization) were placed, given clock trees and globally routed for ten
congestion iterations with the clock trees' non-default rules taken off::

   run  core         met1      met2      met3      met4      total overflow  wirelength
   b1   2200 x 1700  84.7%     90.7%     75.3%     56.6%     107,799         7.99 m
   b2   2350 x 1800  70.2%     71.3%     62.0%     41.0%      56,224         8.36 m

Most overflow still lay over the macros, where no signal layer is free (met1 and met2 obstructions
cover 99.5% of each SRAM, met3 96.8% and met4 97.8%), and the rest at the mouths of the gaps.
Growing the core by a third halved the overflow but did not remove it, so the outline is kept at
44%.

Run ``c`` tried to make the passages between the macro rows pure routing space, with placement
blockages over the gaps and row ends. It stopped in detailed placement (``DPL-0033``), because the
tap cells and the SRAM pin drivers that the floorplan puts there lie inside such blockages, and it
was dropped. Run ``c0`` took the RTL of commit d75ac34 into the floorplan of ``b1`` without the
soft blockages, and built the clock trees without non-default rules::

   run  core         met1      met2      met3      met4      total overflow  wirelength
   c0   2200 x 1700  76.7%     76.3%     67.4%     46.9%      89,562         7.04 m

The overflow map of ``c0`` (``outline_44_congestion.png``, made by ``scripts/layout_picture.py``
from the placed cells and the global route's congestion report; red marks a gcell in overflow)
shows the gaps between macros full and the rest spilled over the macros, where no track is free.

.. image:: outline_44_congestion.png
