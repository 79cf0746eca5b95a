Clock gate branches sized to their loads (run n10)
===================================================

What the routed run ``n7b`` showed
----------------------------------

``n7b``'s route leaves its violations beside QS0's north-east corner and QS1's south-west corner
(runs/pre_route_fixes.rst). In a scratch session the cells' area was summed in 50 um bins
(by cell centre, without fill, taps and decap) on ``n7b``'s placed database (3_place.odb) and on
its final database (6_final.odb), and grouped by instance name:

- In the 200 x 250 um east of QS0's north-east corner (x 768 to 968 um, y 967 to 1217 um) the
  cells filled 60.9% of the area after placement and 76.6% on the final database, up to 94% in
  one bin. Of the 7,800 um2 that came after placement, about 6,000 um2 were clock buffers of the
  branches below csr's parameter-set clock gates (``gain_clk``, ``target_clk``,
  ``coupling_clk``, ``ramp_clk`` and their clones); wire repeaters added 658 um2 and hold
  buffers 210 um2.
- Round QS1's south-west corner (x 1346 to 1546 um, y 497 to 797 um, part of it QS1 itself)
  the cells' area rose from 23,580 to 29,573 um2 (one bin at 93%): resized logic 1,354 um2, wire
  repeaters 1,132 um2, hold buffers 861 um2 and branch clock buffers about 1,700 um2.

On the whole final database 2,489 of the 5,036 clock cells were clkbuf_16 (62,285 um2 of
87,768 um2, 8% of the standard-cell area). Each of the 606 clock gates drove a branch of 3 to 11
buffers (288 gates 3, 193 gates 4), the tree builder's root and leaf buffers, all clkbuf_16
(``CTS-0050`` and ``CTS-0051`` name clkbuf_16 as root and sink buffer), a gate with two sinks
among them. Run ``n3b`` had offered the builder clkbuf_4 and clkbuf_8 as well, and it still
chose clkbuf_16 for 2,265 buffers (runs/select_trees.rst).

The change (commits 1f84690, c34736c and ae1548e)
------------------------------------------------

flow/clock_resize.tcl runs in flow/post_cts.tcl before the touch-up. Each buffer in a clock
gate's branch takes the smallest of clkbuf_2, clkbuf_4, clkbuf_8 and clkbuf_16 whose loads'
clock slew at ss on the placement's estimate stays within 0.16 ns (or within 5 ps of what it
was, where that was more), raised one step a pass until no load is over. After the touch-up a
second, raise-only pass sizes up the parents that the touch-up's split copies load.

Two faults were found on the way, both in the tree stage of the first attempts of ``n10``:

- The first version did not estimate the parasitics again after it changed sizes, and the
  stage stopped with ``EST-0104`` (inconsistent parasitics state) in the next timing command.
- The second estimated them only at the end. A new size makes the timer drop the net's
  parasitics until they are estimated again, so the passes read too low a slew. The stage
  then buffered 108 groups of far sinks (``n7b``: 3), split 104 leaves (70), and put gated
  registers up to 5.79 ns against a mean of 4.70 ns (``n7b``: 5.00 ns at the latest); the
  csr counters' branches had a clkbuf_2 root driving a clkbuf_16 leaf at 0.616 ns of slew.
  That attempt was stopped at global route. The script now estimates the parasitics before
  every reading.

In a scratch session on ``n7b``'s tree database (4_1_cts.odb, after its touch-up and repairs)
the script took the 2,080 branch buffers from 49,848 to 29,606 um2 (430 clkbuf_2, 300
clkbuf_4, 762 clkbuf_8, 588 clkbuf_16), with 198 sink clock pins over 0.16 ns at ss against
211 before (worst 0.166 ns), and the gates' mean sink arrivals moved by -0.068 to +0.111 ns
(median +0.025 ns).

Run ``n10``
-----------

``n10`` is commit ae1548e built in a copy of ``n7b``'s build folder: synthesis, floorplan and
placement have the same inputs and were kept (``flow_stamp`` found them unchanged), and the
tree, global route and detailed route ran in the committed flow (``make flow-grt``, then
``make flow-final`` with the route at its pinned 14 threads).

The tree stage:

.. list-table::
   :header-rows: 1

   * -
     - ``n7b``
     - ``n10``
   * - branch buffers after the resize
     - 2,089 buffers as built, 49,967 um2
     - 29,495 um2 (442 clkbuf_2, 310 clkbuf_4, 755 clkbuf_8, 582 clkbuf_16); 30,213 um2 after
       the raise-only pass (37 raised)
   * - touch-up
     - 16 early branches delayed, 70 slow leaves split, 3 SRAM port clocks delayed
     - the same counts
   * - core_clk registers at ss (clock report before repair)
     - 4.006 to 5.002 ns, skew 0.996 ns
     - 4.024 to 5.014 ns, skew 0.990 ns
   * - input port registers from the register mean
     - -0.091 to +0.468 ns (skew 0.586 ns)
     - -0.112 to +0.440 ns (skew 0.579 ns)
   * - output port registers from the register mean
     - -0.269 to +0.392 ns (skew 0.694 ns)
     - -0.273 to +0.405 ns (skew 0.712 ns)
   * - setup at 12.2 ns after repair, scan controls held
     - +0.001 ns
     - -0.004 ns (1 endpoint)
   * - hold buffers
     - 905
     - 909
   * - cells in the 200 x 250 um east of QS0's north-east corner after the stage
     - 38,090 um2 (76.2%)
     - 35,786 um2 (71.6%)

The window's hottest bins fell from 94%, 90% and 89% to 82%, 86% and 84%: the parameter-set
branches there hold more sinks over longer wires than the average branch, and kept more of
their large buffers.

Global route:

.. list-table::
   :header-rows: 1

   * -
     - ``n7b``
     - ``n10``
   * - overflow, final congestion report (met1, met2, met3, met4)
     - 2,114 (493, 909, 589, 123)
     - 2,128 (484, 868, 618, 158)
   * - setup at 12.2 ns after repair, scan controls held
     - -0.264 ns over 43 endpoints
     - -0.223 ns over 25 endpoints
   * - hold after repair
     - +0.100 ns
     - +0.089 ns (RSZ-0064: not every hold check within the 0.1 ns margin)
   * - design area (ORFS)
     - 2,875,893 um2
     - 2,855,515 um2

The overflow did not move: it is wire demand, and the area that the resize gave back lies
between cells. Read from ``n10``'s congestion report (1,551 boxes): 1,117 of the 2,170 tracks
of overflow lie in boxes of no capacity, 468 of them over the SRAMs (QS1 323, QS0 88, DESC0HI
42) and most of the rest in vertical boxes along the rows' inner edges (y about 450 and
1,050 um). The nets with the most such boxes run across QS1's south-west corner: ``net1391``
from a wire repeater west of QS1 (1,489, 757 um) to QS1's ``din0[22]`` on its south edge (1,740,
647 um), ``_15654_`` and ``chain_tree_net6301`` from the strip under QS1 to the centre block west
of it. QS1's port 0 (``din0``, ``dout0``, ``wmask0``, two ``addr0`` pins) lies on its south
edge, and the strip under it holds the non-empty map (``u_queue_state.g_map``, 9,555 um2 of
flip-flops) and part of the free map (``u_descriptor_store.g_free``, 6,501 um2; 12,190 um2 in the
centre block), whose nets cross the corner.

Detailed route (14 threads, bounded at eleven iterations):

.. list-table::
   :header-rows: 1

   * -
     - ``n7b``
     - ``n10``
   * - router violations after each iteration
     - 72,106, 40,017, 37,611, 13,973, 6,573, 5,038, 4,281, 3,532, 3,327, 3,127, 2,817
     - 70,715, 39,901, 37,763, 13,527, 6,869, 4,710, 3,722, 3,324, 3,083, 2,846, 2,581
   * - in the 200 um square at QS0's north-east corner (x 623 to 823, y 963 to 1,163 um)
     - 955
     - 870
   * - in the 200 um square at QS1's south-west corner (x 1,397 to 1,597, y 547 to 747 um)
     - 1,343
     - 1,285
   * - elsewhere
     - 519
     - 426
   * - final iteration: shorts on met1, met2, met3, met4
     - 892, 891, 391, 127
     - 803, 928, 390, 86
   * - route time
     - 73 min
     - 64 min
   * - antenna nets (router's check)
     - 839
     - 878

The squares were counted from each run's 5_route_drc.rpt by box centre in a scratch script.

Upper clock nets around the QS macros (read, not changed)
---------------------------------------------------------

Among the 191 pins over the slew limit at ss in ``n7b``'s sign-off, the worst after a logic input
(2.39 ns) are wire repeaters, FS0's ``din0`` pins (1.0 to 1.4 ns) and five leaf buffers of the
free registers' tree (``clkbuf_leaf_1``, ``2``, ``102``, ``103`` and ``104`` of
``core_clk_root_regs``, 1.01 to 1.06 ns). A scratch session on ``n10``'s 5_1_grt.odb, on the
placement's estimate at ss, found 14 clock nets above the leaves with a load over 0.4 ns (0.43
to 0.69 ns), each driving 9 to 21 clock cells. The worst, ``clknet_3_2_0_core_clk_root_regs``
(0.686 ns), has its clkbuf_16 driver at QS0's east edge (731, 893 um) and its nine leaf buffers
on both sides of QS0: two in the strip above it (415 to 433, 1,071 to 1,082 um) and six in the
strip below it and the south row's gap (259 to 582, 467 to 630 um), so its wire goes round the
macro both ways. The tree builder's branches do not see the macros. On ``n10``'s routed
database, with sign-off's ss parasitics, that net's leaf ``clkbuf_leaf_103`` sees 1.143 ns at
its input (``n7b``: 1.020 ns) and its flip-flops, DESC0LO's port-1 read capture among them, are
clocked 5.60 ns after the edge (5.48 ns): these are the late port registers of the clocks class.

Run ``n11`` (tree stage only) built the tree of commit ae1548e with ``-distance_between_buffers
300`` added to ``CTS_ARGS`` in a scratch checkout (not committed), in a copy of ``n10``'s build
folder. The builder's trees got one level more (path depth 5 to 6 and 4 to 5, against 4 to 5
and 3 to 4), 13 upper nets stayed over 0.4 ns (``clknet_3_2_0_core_clk_root_regs`` 0.590 ns),
and the clock report before repair read the input port registers' skew 0.728 ns (``n10``:
0.579 ns) and the gated branch means' spread 1.115 ns (0.973 ns). It was not taken further.

A split of such nets was tried in a scratch session on ``n10``'s tree database (4_1_cts.odb), on
the placement's estimate, and not committed: each clock net driven by a clock buffer, with at
least four clock-cell loads and a load over 0.4 ns at ss, had its loads cut at the widest gap
along the longer side of their spread, and a copy of the driver, fed from the same net, took the
group away from the driver, at the corner of that group's box nearest to the driver. It split 13
nets (``clknet_3_2_0_core_clk_root_regs``: 3 loads stayed, 6 went to a copy at 582, 630 um) and
left their worst load at 0.524 ns. But it moved 7,562 register clock pins by more than 0.05 ns
(-0.361 to +0.564 ns, median -0.056 ns), the latest register went from 5.016 to 5.475 ns, DESC0LO's
``p1_rdata[4]`` stayed at 4.94 ns while the mean fell from 4.522 to 4.460 ns, and hold on the
estimate went from +0.082 to -0.202 ns. A split of the upper nets needs the tree balanced again
after it; that is open.
