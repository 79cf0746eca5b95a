Heather-AQM integration notes
=============================

``heather_aqm`` is one flat hard block in sky130hd, 2220 x 1708 um, with eight SRAM macros inside.
It is delivered as GDS, a LEF abstract, a netlist, Liberty and SPEF for each corner and an SDC for
each mode (``make views``, written under build/views). Each corner's Liberty and SPEF come from an
OpenROAD session that loads that corner's cells alone (eco/corner_timing.tcl), so that the fast
view carries the fast corner's clock-to-output and hold at your top sees it. These notes give what you need to place it
in the chip. The block is not signed off yet: the open items are listed in the README, and figures
below name the run that made them.

Outline and keep-out
--------------------

The die is 2220 x 1708 um, with the core 10 um inside it. A 300 x 300 um keep-out at the
north-east corner of the die is left for the PLL: it holds no cell, no signal wire and no part of
the power grid, on any layer. Signals use met1 to met4 only, so you can route over the block on
met5 only where the block's straps leave room.

Pins
----

Signal pins lie on met3 on the west and east edges and on met2 on the north and south edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Span
   * - west
     - ``enq_valid``, ``enq_ready``, ``enq_desc``
     - the south strip below QS0 (y = 473 to 637 um)
   * - west
     - ``drop_valid``, ``drop_ready``, ``drop_handle``
     - the north strip above QS0 (y = 1073 to 1237 um)
   * - east
     - ``deq_rsp_valid``, ``deq_rsp_tag``, ``deq_rsp_empty``, ``deq_rsp_desc``
     - the south strip below QS1 (y = 473 to 637 um)
   * - east
     - ``deq_req_valid``, ``deq_req_ready``, ``deq_req_channel``, ``deq_req_flow``
     - the north strip above QS1 (y = 1073 to 1237 um)
   * - north
     - ``ahb_*``, ``hclk``, ``hresetn``, ``ts_count``
     - west of the keep-out, up to x = 1840 um
   * - north
     - ``core_clk``
     - beside the keep-out (x = 1860 to 1900 um), where the PLL output enters
   * - south
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``, ``core_rst_n``
     - the whole edge

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Base revision
     - Stepping B
     - Setup uncertainty
   * - ``core_clk``
     - 12.6 ns (79.36 MHz)
     - 12.207 ns (81.92 MHz)
     - 3% of the period, at least 0.378 ns
   * - ``hclk``
     - 20 ns
     - 20 ns
     - 0.6 ns
   * - both, in mode ``shift``
     - 40 ns
     - 40 ns
     - 1.2 ns

Hold uncertainty is 0.05 ns. ``hclk`` is asynchronous to ``core_clk``. Every crossing is inside
the block, bounded at 12.0 ns.

Each port's budget is the share of its clock period that you may use outside the block, measured
from the mean clock arrival at the block's registers. Drive the clocks with the equivalent of a
``sky130_fd_sc_hd__clkbuf_8`` and every other input with a ``buf_2``; outputs are timed into
20 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input
     - Output
   * - ``enq_*``
     - 45%
     - 45%
   * - ``drop_*``
     - 40%
     - 40%
   * - ``deq_req_*``
     - 55%
     - 55%
   * - ``deq_rsp_*``
     -
     - 50%
   * - ``ts_count``
     - 35%
     -
   * - ``ahb_*``, ``hresetn``
     - 40%
     - 45%
   * - ``scan_*``
     - 40%
     - 40%

The block's clock trees start at a root buffer under each clock pin. In the routed run ``n7b`` the
mean clock arrival at the ``core_clk`` registers was 4.64 ns at ss, 2.56 ns at tt and 1.67 ns at ff,
and the port registers lay within 0.585 ns of that mean at ss (beyond the 0.5 ns target, which is
still open: three port registers are over it, all read-capture flip-flops of DESC0LO's port 1,
late), within 0.345 ns at tt and 0.219 ns at ff. ``hclk``'s port registers lay within 0.346 ns at
ss. No register clock pin is over 150 ps of slew at tt (125.8 ps at the worst).
Your clock tree must deliver ``core_clk`` to the pin with the latency that the Liberty view
gives.

Resets
------

``core_rst_n`` is asserted asynchronously and released to the core through a two-stage
synchronizer. Alone, it empties every queue, returns the registers and counters to their reset
values and holds the request ports not ready. The AHB side keeps running and answers with ERROR
until the release has passed its synchronizer, so hold ``core_rst_n`` low for at least two
``hclk`` cycles. After the release the core initializes its flow state for 256 slots before it
accepts the first arrival or request.

``hresetn`` must be released synchronously to ``hclk``. Alone, it returns the AHB side to idle
while the core keeps running, and the AHB side then completes one no-op handshake with the core
before it passes on a transfer. The full behaviour of each reset is in doc/interface.rst.

Scan
----

Eight chains shift at 25 MHz in mode ``shift``: chains 0 to 6 on ``core_clk`` (1,551 to 1,554
flip-flops each in runs ``n4`` and ``n6``) and chain 7 on ``hclk`` (108). While shifting, hold ``scan_mode`` and ``scan_en``
high and both resets released. ``scan_mode`` opens every clock gate, takes each reset directly
from its pin and deselects every SRAM. In functional use, tie ``scan_en`` and ``scan_mode`` low.
The chain order is written by the flow to ``scan_chains.txt`` beside the final database.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS`` (1.8 V), on met5 straps 1.6 um wide at a
27.2 um pitch across the whole block, the SRAMs included, fed at the straps' ends on the block
edge. Below them are met4 stripes 1.6 um wide outside the macros, each supply every 54.28 um (a
stripe every 27.14 um), and met1 rails. The SRAMs' ``vccd1`` and ``vssd1`` are joined to the straps
inside the block.

The IR-drop budget is 3% of 1.8 V (54 mV) per rail. The routed run ``n7b`` measured 155.1 mW at tt
on the workload run, 104.6 mW of it in the eight macros, and a static drop of 0.471% (8.5 mV) on
each rail with the supplies at the straps' ends. The block therefore uses about a
sixth of the 3% budget, and the rest is yours. The SRAMs have only a typical Liberty view, so the
macro power, the total and the drop are estimates.

Estimates
---------

The SRAM macros' Liberty exists for the typical corner only. Every corner reads it, with a 10%
derate on the macros' delays, so every timing figure into or out of a macro, and every power and
IR-drop figure, is an estimate.
