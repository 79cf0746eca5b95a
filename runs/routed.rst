First routed database
=====================

Run ``c0`` (RTL freeze d75ac34, committed settings from commit 93d4de6) was taken from the clock
trees through global routing, detailed routing, fill and GDS, and signed off as it stands. The
floorplan overflows in global routing (runs/outline_44.rst, review item L-1), so this database is
not clean; it is the base that the checks below were run on.

Clock trees
-----------

The project's clock report (``scripts/clock_report.tcl``, called after the tree in
``flow/post_cts.tcl``), late arrivals at ss and early ones at ff, in ns::

   core_clk all registers           10870 pins  late 4.577 .. 6.940 mean 6.022 skew 2.363  early 1.646 .. 2.486
   core_clk SRAM clock pins            16 pins  late 5.662 .. 6.920 mean 6.147 skew 1.259  early 2.024 .. 2.486
   core_clk SRAM read capture         277 pins  late 6.045 .. 6.429 mean 6.211 skew 0.384  early 2.167 .. 2.309
   core_clk input port registers     1002 pins  late 4.828 .. 6.425 mean 5.731 skew 1.597  early 1.740 .. 2.305
   core_clk output port registers      92 pins  late 5.362 .. 6.425 mean 5.707 skew 1.063  early 1.928 .. 2.305
   core_clk SRAM clock pins lead their capture flops by 0.064 ns (late)
   hclk     all registers             108 pins  late 2.223 .. 2.941 mean 2.497 skew 0.718  early 0.777 .. 1.037

The SRAM clock pins and the flip-flops that capture their read data are balanced within 0.06 ns.
The spread over all registers (2.36 ns late) comes from the 391 clock gates, whose branches the
tree builder balances against the free ones with delay buffers. Repair after the tree ended at
WNS -1.07 ns (12.2 ns) with hold +0.075 ns.

Routing
-------

Global routing stopped after ten congestion iterations with 89,447 tracks of overflow and 7.07 m of
wire. Antennas were not repaired: the repair inserted 3,283 diodes and its incremental routes had
not ended after 30 minutes, so the run was restarted without it. Detailed routing ran two
iterations at 14 threads (the committed flow pins 8).
