Closure round for setup-critical nets and capture clocks (run n14)
==================================================================

What run n13's routed database showed
-------------------------------------

Scratch sessions read ``n13``'s final database with sign-off's extracted parasitics (ss and ff)
and the functional constraints with the scan controls held, as sign-off does.

The worst setup path (-0.968 ns at 12.6 ns) runs from ``u_descriptor_store.g_free[29].bits_q[10]``
to ``u_descriptor_store.find_bits[6]``. Its 201 fF net, ``_19382_``, joins the mux2i_4 ``_44552_``
(x 1703 um, y 492 um) to its one load, the a21oi_2 ``_44554_`` (x 1332 um, y 498 um), 372 um
apart in the channel between the south macro row (top edge y 463 um) and the centre band (QS1's
bottom edge y 647 um). Its routed wire is 890 um long (met1 122 um, met2 284 um, met3 267 um,
met4 216 um) and rises to y 728 um: the router went round the crowded channel. The net had a
repeater: on the placed and tree databases ``_44552_`` drove ``wire1475`` (a buf_6 at x 1556 um),
which drove ``_44554_``; the setup repair at global route took that buffer out, and its estimate
of the bare net met the limits. The flow runs no repair after detailed routing.

The next failing endpoints, which do not pass through that net:

- the free list's search into the other ``find_bits`` registers, -0.295 ns at ``find_bits[19]``
  and about 30 endpoints in all, launched by gated registers (``g_free[*]``, clock 5.32 ns after
  the edge at the worst) and captured by free registers (4.23 ns for ``find_bits[6]``). The head
  step (flow/clock_heads.tcl) took the free tree about 0.2 ns earlier on the estimate. The paths
  out of the ``find_bits`` registers keep 0.6 to 3.1 ns of setup slack, and their inputs 0.155 to
  0.253 ns of hold at ff. They sit on six leaves of the free tree (``clknet_leaf_62`` to
  ``_70_core_clk_root_regs``);
- the dequeue stage's port paths from ``deq_req_channel[0]`` into ``candidate_group_c1``
  (-0.190 ns at worst), the enqueue descriptor's ``enq_desc[0]`` into ``desc_read_c1`` (-0.206 ns)
  and ``deq_req_valid`` into the enable of ``u_dequeue_front.u_c1_gate`` (-0.258 ns). Their
  capture registers are on port paths, whose clocks sign-off holds within 0.5 ns of the mean.

On the flow constraints at 12.6 ns and the same parasitics, 20 signal nets had a pin over its slew
or capacitance limit and a driver with under 0.5 ns of setup slack; 152 more were over with more
slack or untimed, and 10 clock-tree pins were over. Among the 20: ``_19382_``, two nets of the
same search (``_18510_`` and ``_18543_``, -0.97 and -0.95 ns), the outputs of the free-list
registers ``g_free[20].bits_q[7]``, ``g_free[21].bits_q[29]`` and ``g_free[22].bits_q[29]``
(slews 0.76 to 1.08 ns), and seven wire repeaters' nets into FS0's write data (0.14 to 0.50 ns of
slack, 164 to 289 fF).

The change
----------

The closure round after detailed routing (flow/flow.mk, eco/eco_round.tcl) runs by default, with
two new steps before its setup repair:

- eco/critical_nets.tcl puts a buffer beside the driver of each such net, which takes over all
  its loads, the cell from buf_4 to buf_16 that gives the best slack at the driver with no load
  over 0.9 of the slew limit. ``repair_design`` limited to those nets did not serve: it judges a
  net by its own Steiner estimate, took ``_19382_`` for 70 fF and left it (the first scratch
  session below). The new nets are timed with the old net's extracted wire capacitance as a
  lumped load until the route after the round.
- eco/capture_clocks.tcl puts a delay cell (clkbuf_1 to clkdlybuf4s25_1) before the clock pins of
  the registers on one clock net that miss setup, where the paths out of them keep 0.3 ns of
  setup slack, their inputs 0.05 ns of hold (or what they had, if less) and registers on port
  paths the 0.5 ns window less 0.1 ns; a net where no cell meets these or gains 20 ps is left.

The round's setup repair is that of the stepping-B rounds (resizing, pin swaps and cloning,
neither buffering nor buffer removal) at 12.6 ns with a 0.1 ns margin, then hold repair; the
changed nets get their global routes with unlimited capacity, and the nets of cells within 3 um
of a changed cell are routed again, as in stepping B.

Scratch sessions
~~~~~~~~~~~~~~~~

The two steps ran on ``n13``'s database before fill (5_route.odb) with sign-off's parasitics of
the final database and the flow constraints at 12.6 ns, the scan controls held, in a session
without the round's setup and hold repair or route. Their figures rest on the lumped loads and
on unwired delay cells:

.. list-table::
   :header-rows: 1

   * - step
     - worst setup slack
     - what it did
   * - before
     - -0.968 ns
     -
   * - ``repair_design`` (10% margins) on the 20 nets only, every other net kept
     - -0.976 ns
     - 13 cells resized, 3 buffers; ``_19382_`` and six other critical nets still over
   * - critical_nets.tcl
     - -0.194 ns
     - 20 buffers (buf_4 to buf_16); ``_19382_``'s driver from -0.853 to +0.122 ns with a buf_12;
       no critical net over a limit on the lumped loads; three nets' driver slack fell by 0.06 to
       0.13 ns, all above 0.32 ns
   * - capture_clocks.tcl
     - -0.040 ns (TNS -0.085 ns)
     - a clkbuf_1 before the failing ``find_bits`` registers on five leaves (2 to 4 each): their
       setup from -0.194 to -0.040 ns at worst; the paths out of them 0.70 ns or more; input hold
       at ff 0.079 to 0.114 ns

Run n14
-------

``n14`` is the committed flow at commit bb6c9ec on run ``n13``'s route: in a copy of ``n13``'s
build folder, ``make flow-final`` found every stage up to the route unchanged (``flow_stamp``),
extracted the routed database at ss and ff (the closure round's parasitics) and ran the round and
its route at the flow's 8 threads, then the final reports and the GDS.

The round
~~~~~~~~~

On its own extraction of ``n13``'s route (eco/corner_timing.tcl, the flow constraints at 12.6 ns
with the scan controls held), the round's steps read:

.. list-table::
   :header-rows: 1

   * - step
     - worst setup slack (round's estimate)
     - what it did
   * - start
     - -0.968 ns
     -
   * - critical_nets.tcl
     - -0.190 ns
     - the same 20 nets as the scratch session, 20 buffers (buf_4 to buf_16; ``_19382_`` with a
       buf_12, its driver from -0.849 to +0.124 ns)
   * - capture_clocks.tcl
     - -0.036 ns
     - five delay cells before 11 ``find_bits`` registers' clock pins: clkbuf_1 on leaves 64, 66
       and 67, clkdlybuf4s18_1 (one register) on leaf 69, clkdlybuf4s15_1 (two) on leaf 70; input
       hold at ff 0.051 to 0.110 ns after them; paths out 0.535 ns or more
   * - setup repair (sizing, 12.6 ns, 0.1 ns margin)
     - +0.101 ns
     - 7 cells resized, 5 pin swaps
   * - hold repair (scan controls free)
     - hold +0.100 ns
     - 40 delay cells: 29 before scan inputs (SCD) of shift paths, 11 on functional paths (four
       register D pins of the CSR and the AQM decision, ``input1168``, ``hold7808``, and the
       inputs of ``_43970_``, ``_44104_``, ``_44118_``, ``_44128_`` and ``_44140_``)
   * - legalization
     -
     - 72 instances touched of 49,690 (0.14%): 65 added, 7 resized, 5 moved; the farthest new cell
       215 um from where it was put
   * - incremental global route
     - +1.117 ns on global-route parasitics for every net (not comparable with extraction)
     - 162 nets with changed pins and 1,613 neighbours' nets to route again

The route's first attempt stopped with DRT-1231 on the ``RESET_B`` pins of two CSR counter
registers (``counter_kind_block[1].counter[11].count_q[2]`` and
``counter_kind_block[2].counter[7].count_q[12]``), cells that the round had not touched; the
second attempt cleared those cells' nets and routed. The router's violations after each of its eleven iterations in the second attempt were
16,506, 7,069, 6,183, 4,247, 3,525, 3,254, 2,981, 2,933, 2,867, 2,806 and 2,629 (``n13``'s own route
ended at 2,665). The route took 3 h 16 min from the round's database to the second attempt's end; the
later iterations ran on about one thread for long stretches.

Sign-off of ``n14``
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/heather_aqm.toml --record`` (6 cores) on ``n14``'s final database, which
renewed the base's rows of runs/signoff.csv. ``make flow-check`` on the final database passed
every item but utilization (48.21% against 44%); ``make scan-sim xsim CHECKS_STAGE=6_final`` and
``make checks-test CHECKS_STAGE=6_final`` passed (8 chains, 10,968 flip-flops shift; reset
simulation passed; the checks' bad inputs were caught).

.. list-table::
   :header-rows: 1

   * -
     - ``n13`` (commit db20050)
     - ``n14`` (commit bb6c9ec)
   * - verdict
     - FAIL, 22 passed (clocks on its stale pending row)
     - FAIL, 22 passed: clocks fails on clock-pin slew
   * - setup at 12.6 ns, ss
     - -0.968 ns, 26 endpoints, 4.1 ns in all
     - -0.105 ns, 11 endpoints, 0.35 ns in all; every one a ``find_bits`` register from
       ``g_free[31].bits_q[8]`` (``find_bits[1]`` worst; ``[0]``, ``[2]``, ``[6]`` and ``[27]`` next)
   * - hold (ss, tt, ff)
     - +0.276, +0.134, +0.071 ns
     - +0.341, +0.117, +0.015 ns
   * - port-register skew, core_clk, ss
     - 0.373 ns
     - 0.372 ns (limit 0.5 ns)
   * - clock-pin slew at tt
     - 130.1 ps
     - 304.4 ps at ``find_bits[3]``, 6 pins over 150 ps: the capture step's clkbuf_1 cells
   * - slew pins at ss (tt, ff); capacitance pins at ss
     - 198 (7, 4); 7, the worst ``_44552_/Y`` at 201 fF
     - 160 (6, 1); 7, all SRAM read-data pins (``_44552_`` no longer over)
   * - router; router check; DRC
     - 2,665; 2,584; 362
     - 2,629; 2,556; 1,495 (869 m1.2, 285 m2.2, 230 m1.7, 59 m3.2, 25 m4.2, 22 m2.7, 4 m3.7,
       1 via3.2), most of the new ones inside FS0
   * - LVS shorts; wires on the macros' inner met1
     - 22; 141 (512x32)
     - 30; 133 (512x32) and 856 (256x32, FS0)
   * - antenna nets
     - 841
     - 845
   * - cell area; power; IR drop
     - 740,181 um2; 153.6 mW; 0.469%
     - 740,968 um2; 153.6 mW; 0.469% (power and IR are estimates on the SRAMs' typical-only data)

Setup came back past ``n10``'s listed -0.326 ns, and the port-register skew stayed within its
limit. Three classes got worse, each from one of the round's steps:

- DRC and LVS: the new DRC markers and FS0's 856 macro-edge wires lie inside FS0 (x 1373 to
  1853 um, y 1266 to 1664 um). Seven of the critical nets were FS0's write data (``din0``), whose
  pins face the outer channel north of the macro, since the north row is mirrored; the round put
  their buffers beside their drivers south of FS0, and the changed nets' global routes, with
  unlimited capacity, took them straight over the macro. The positions were read from the
  reports; the nets on each marker were not traced.
- Clock-pin slew: the capture step's clkbuf_1 cells drive up to three registers; the trial timed
  the new nets without wires and had no bound on the clock pins' slew.
- The remaining setup misses are ``find_bits`` registers that the capture step had not moved, since
  they met setup on the round's estimate (+0.101 ns after its repair), which read about 0.2 ns
  better than sign-off on the same paths; what makes the difference (the flow constraints against
  the functional ones, the lumped loads, the unwired clock cells, the SRAMs' run-time views
  against their typical data) was not separated.


A trial of two mends (not routed)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A scratch checkout ran the same round on the same start with two changes: no buffer on a net
with an SRAM pin (listed instead), and capture delay cells of drive 2 (clkbuf_2 and
clkdlybuf4s15_2 to s25_2) with the touch-up's 0.17 ns bound on the clock pins' slew at ss on the
round's estimate. The round left FS0's seven write-data nets over the slew limit (driver slack
0.143 to 0.499 ns), buffered the other 13, and moved the same 11 ``find_bits`` registers later,
with clkbuf_2 on four leaves and clkdlybuf4s15_2 on one: their setup went from -0.190 to -0.033 ns
at worst, the paths out of them kept 0.54 ns or more, and their input hold at ff 0.091 to 0.110 ns.
It touched 59 instances, and the slack on global-route parasitics after its incremental route
read +1.163 ns. Its route was stopped in its second attempt, to leave the cores to the stepping-B
round on ``n14``; the two changes are not in the committed flow, and whether they bring DRC, LVS
and the clock-pin slew back to ``n13``'s figures is not known.
