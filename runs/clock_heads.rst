Late port registers brought to the clock mean (runs n12 and n13)
=================================================================

What the tree database showed
-----------------------------

The base was built again from commit 811e03c on a new machine, in an empty build folder (``make
flow-grt``, 8 threads). Its global route matched run ``n10``'s record: setup -0.223 ns at
12.2 ns over 25 endpoints after repair with the scan controls held, hold +0.089 ns, design area
2,855,515 um2, and a congestion report of 1,551 boxes with 2,170 tracks of overflow, 1,117 of
them in boxes of no capacity.

A scratch session read that build's tree database (4_cts.odb, after the touch-up and the
repairs) on the placement's estimate at ss:

- The clock report before repair reads the core_clk registers that no clock gate drives (the
  free registers, 981 pins) at a mean of 4.845 ns, and the gated registers (9,879 pins) at
  4.510 ns. The tree builder gives the free registers a tree of their own below
  ``clkbuf_0_core_clk_root_regs``, and balances it against the gated branches with a chain of
  single-load clkbuf_16 above that head: five delay buffers and the builder's
  ``clkbuf_regs_0_core_clk``, 0.21 to 0.33 ns each. The branch sizing after the tree
  (runs/clock_branches.rst) changes the gated side, and nothing balanced the two again.
- The latest port registers on that estimate were free registers (``u_enqueue_front.qs_read_c1``
  at +0.458 ns from the mean, then the enqueue ring's ``undecided`` flags and the drop handle at
  +0.35 to +0.38 ns), and gated ones: the dequeue stage's request registers behind
  ``u_dequeue_front.u_c1_gate.u_cell_clone1`` (+0.447 to +0.449 ns) and its response registers
  behind ``u_response_gate.u_cell_clone1`` (+0.421 ns). Those two gates hang on a leaf below two
  delay buffers that the builder put in for the gate's clock pin; the touch-up delayed early
  branches only.
- At sign-off ``n10``'s latest port registers were DESC0LO's read capture, free registers (0.694
  ns after the mean, runs/clock_branches.rst).

The change
----------

- flow/clock_heads.tcl, in flow/post_cts.tcl after the branch sizing and before the SRAM clocks
  are brought to their capture flip-flops: for each clock, the lowest cell above every free
  register is the head; its input moves up its own chain of single-load clock buffers to the
  stage whose arrival brings the free registers' mean nearest the gated registers' mean, if that
  is nearer by 0.1 ns, and the stages below are taken out. A free tree that comes early is left
  alone (hclk's: 2.246 ns against 2.252 ns).
- eco/clock_balance.tcl, before routing only (``::cb_move_late``, set by flow/post_cts.tcl): a
  clock gate whose port registers come on average more than 0.3 ns (0.6 of the 0.5 ns limit)
  after the mean moves its clock pin up the tree, through clock buffers only and by up to three,
  to the net whose arrival brings the group nearest the mean, if that is nearer by 0.1 ns. The
  closure and stepping-B rounds on routed databases do not set the flag.

Runs
----

Both runs were built in copies of the rebuilt base's build folder: synthesis, floorplan and
placement were kept (``flow_stamp`` found their inputs unchanged), and the tree and global route
ran at 8 threads. ``n12`` has the head step only, ``n13`` both steps.

.. list-table::
   :header-rows: 1

   * -
     - base (``n10``'s flow, rebuilt)
     - ``n12``
     - ``n13``
   * - head step (core_clk)
     - none
     - ``clkbuf_regs_0_core_clk`` taken out; free registers 4.845 to 4.635 ns, gated 4.480 ns
     - the same
   * - touch-up
     - 16 early branches delayed, 70 slow leaves split, 3 SRAM port clocks delayed
     - the same
     - 16 delayed; 3 late branches advanced (request gate clone by two buffers, from +0.492 to
       -0.081 ns of the mean; response gate clone and an enqueue gate clone by one, to +0.166
       and +0.139 ns); 70 split; 1 SRAM port clock delayed
   * - core_clk registers at ss (clock report before repair)
     - 4.024 to 5.014 ns, mean 4.541 ns
     - 4.024 to 5.014 ns, mean 4.520 ns
     - the same as ``n12``
   * - input port registers from the register mean
     - -0.112 to +0.440 ns
     - -0.092 to +0.446 ns
     - -0.102 to +0.260 ns
   * - output port registers from the register mean
     - -0.273 to +0.405 ns
     - -0.253 to +0.424 ns
     - -0.253 to +0.167 ns
   * - setup at 12.2 ns after repair, scan controls held (tree stage)
     - -0.004 ns (1 endpoint)
     - +0.001 ns
     - +0.001 ns
   * - hold buffers (tree stage)
     - 909
     - 707
     - 713
   * - global route: overflow (the router's table; congestion report boxes and tracks, of them
       in boxes of no capacity)
     - 2,157; 1,551 boxes, 2,170 tracks, 1,117
     - 2,118; 1,596 boxes, 2,211 tracks, 1,205
     - 2,114; 1,587 boxes, 2,222 tracks, 1,160
   * - setup at 12.2 ns after repair at global route, scan controls held
     - -0.223 ns over 25 endpoints
     - -0.181 ns over 9
     - -0.224 ns over 25
   * - hold after repair at global route
     - +0.089 ns
     - +0.039 ns
     - +0.028 ns

With the head step alone the free registers came earlier, but the late end of the port
registers stayed where it was: the gated request and response registers were as late as the
free ones had been. ``n13`` took both ends in. ``n12``'s detailed route was stopped after 25 minutes, when ``n13``
was chosen, and is not recorded.

``n13``'s detailed route (``make flow-final`` at the pinned 14 threads) began by running its
global route again, since it was started while the global route's own make was still closing
its stage; the second global route gave the same figures. The router's violation counts after
its eleven iterations were 71,602, 39,971, 37,511, 13,315, 6,264, 4,360, 3,884, 3,612, 3,311,
3,102 and 2,665 (``n10``: 2,581 after eleven). It took 2 h 52 min: CI ran beside it for half an
hour, and from the sixth iteration on the router worked on about one thread for long stretches.

Sign-off of ``n13``
-------------------

``signoff run signoff/heather_aqm.toml --record`` on ``n13``'s final database (commit db20050,
the build folder of the scratch checkout, linked as build/), which renewed the base's rows of
runs/signoff.csv. The floorplan check, the scan-shift and reset simulations and the stepping-B
round were not run on ``n13``.

.. list-table::
   :header-rows: 1

   * -
     - ``n10`` (commit ae1548e)
     - ``n13`` (commit db20050)
   * - verdict
     - OPEN, 22 passed
     - FAIL, 22 passed: the clocks class failed only because signoff/pending still held its row
       ("nothing fails under the pending row"); the row is gone since
   * - port-register skew, core_clk, ss
     - 0.694 ns, 13 over
     - 0.373 ns, none over (limit 0.5 ns)
   * - clock-pin slew at tt
     - 126.9 ps
     - 130.1 ps
   * - setup at 12.6 ns, ss
     - -0.326 ns, 58 endpoints, 7.0 ns in all
     - -0.968 ns, 26 endpoints, 4.1 ns in all
   * - hold
     - +0.063 ns
     - +0.071 ns
   * - router check; DRC
     - 2,477; 297
     - 2,584; 362
   * - LVS shorts; wires on the macros' inner met1
     - 40; 162
     - 22; 141
   * - antenna nets
     - 878
     - 841
   * - slew pins at ss (tt, ff); capacitance pins at ss
     - 191 (7, 4); 5
     - 198 (7, 4); 7
   * - cell area; power; IR drop
     - 741,867 um2; 153.7 mW; 0.469%
     - 740,181 um2; 153.6 mW; 0.469% (power and IR are estimates on the SRAMs' typical-only data)

The worst setup path runs from ``u_descriptor_store.g_free[29].bits_q[10]`` (gated) to
``u_descriptor_store.find_bits[6]``, a free register, through the free list's search. Of its
11.6 ns of data path, 1.94 ns are one mux2i_4 (``_44552_``) driving 201 fF at 2.31 ns of slew,
which is also the worst capacitance pin of the electrical class; the capture clock comes 4.23 ns
after the edge. At global route the same search was the worst path (``find_bits[22]``,
-0.224 ns at 12.2 ns on the estimate). The routed net was not traced further.
