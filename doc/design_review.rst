Design review
=============

The plan was reviewed before design work began, by readers who had only the requirements and the
plan, and again later with a second set of cases. Each row gives the failing case, its severity,
the fix (or the reason for none) and the test or run that covers it. Test names are runs of the
top-level testbench (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The classic delay needs the drain rate from FS0, but no FS0 port phase belonged to the
       dequeue, so a PI update at dequeue could not compute it.
     - high
     - The PI update runs in the enqueue pipeline, which reads QS, FS0 and FS1 of the flow: at a
       classic arrival, or at a low-latency arrival while the classic queue is empty (delay zero).
     - ``aqm`` (PI held above and below target, L arrivals with C empty)
   * - DR-2
     - Two same-flow operations in consecutive slots read FS1 or FS0 in the cycle that the other
       port writes it, and lose an update or revert the group.
     - high
     - Same-flow forwarding of the whole FS1 word in the enqueue pipeline, and of FS0 in the fold
       pipeline; the sweep skips a flow that the fold pipeline holds.
     - Murphi slot model; ``workload`` (back-to-back same-flow arrivals), ``rate`` (evictions of one
       flow in consecutive slots)
   * - DR-3
     - 12 bits for the previous delay saturated at a steady 10 ms, so ``p`` climbed without bound.
     - high
     - FS1 keeps ``prev`` in 10 bits of 256 ticks (25 us, up to 25.6 ms).
     - ``aqm`` (steady 10 ms classic delay, ``p`` constant)
   * - DR-4
     - A flow with zero rate (new, or idle for 24 intervals) had no reciprocal.
     - medium
     - The reciprocal is of ``max(R, FLOOR, 1)``, with a per-group floor.
     - ``aqm`` (new-flow floor)
   * - DR-5
     - The rate epoch stamp wrapped for a long-idle flow and the old rate came back.
     - medium
     - The epoch sweep clears a word whose stamp is 24 or more intervals old, once per 512 slots.
     - ``rate`` (flow idle for more than 256 intervals)
   * - DR-6
     - A toggle handshake replayed or invented transfers after one domain's reset.
     - high
     - Four-phase request and acknowledge whose idle state is each side's reset state, unreset
       held fields, core request synchronizers without reset.
     - ``ahb_reset``, ``core_reset`` (each reset at every cycle of the handshake)
   * - DR-7
     - With every descriptor in use and ``drop_ready`` low, the drop FIFO overflowed.
     - high
     - ``enq_ready`` falls while the FIFO's free entries are no more than the undecided arrivals plus
       one; 16 entries.
     - ``full`` (all 1,024 descriptors in use, ``drop_ready`` held low and released)
   * - DR-8
     - ``ahb_readyout`` was low in reset, and a transfer in the first cycle after ``hresetn`` was
       lost.
     - medium
     - ``ahb_readyout`` resets high; ``hresetn`` resets the AHB-facing flops directly and is timed
       against ``hclk``.
     - ``ahb_reset`` (write and read in the first cycle after release)
   * - DR-9
     - The macro rows, gaps and keep-out did not fit the outline.
     - high
     - One gap of about 40 um; the enqueue and AQM logic fill the west halves of the channels.
     - first placement (runs/), floorplan check
   * - DR-10
     - Macro address pins lie on the far edges, and their 0.04 ns slew limit is met by no cell.
     - high
     - The real pin map is stated; a run-time Liberty copy without the limit, the pins under
       ``[[timing.macro_pin]]``, a derived transition in the SDC and a strong driver near each pin.
     - electrical check of the first full pass
   * - DR-11
     - The stored descriptor needed 54 bits against 48.
     - medium
     - An 8-bit tag and 7 reserved bits that are checked.
     - ``format`` (each reserved bit, all-ones tag and length)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A head read of T and the link write of T meet in one cycle on the same DESC word. Only the
       next pointer was forwarded, so the payload half of the LO word came from a read that met a
       write.
     - high
     - The link write is suppressed when it meets the head read of the same descriptor, since T is
       being removed; the new next pointer is forwarded. The SRAM models stop on any such meeting.
     - ``overlap`` (every request offset against an arrival), Murphi slot model
   * - R2-2
     - A register write of a flow's group was undone by the PI write of an arrival in flight.
     - high
     - ``FLOW_GROUP`` and FS1 window writes travel down the enqueue pipeline in a borrowed slot,
       write at the PI-write stage, and the whole FS1 word is forwarded to later arrivals.
     - ``registers``
   * - R2-3
     - After a short ``hresetn``, the acknowledge of a transfer that the core was still finishing
       completed a new transfer.
     - high
     - After ``hresetn`` the AHB side sends a no-op handshake on its own request line before any
       transfer; the core copies the held fields when it sees a request.
     - ``ahb_reset``
   * - R2-4
     - The AHB state machine used the core reset from a synchronizer with asynchronous assertion as
       data.
     - medium
     - The hclk side takes the core reset through a plain two-stage synchronizer; the core's request
       synchronizers have no reset.
     - ``core_reset`` (reset at many offsets against ``hclk``); crossings check
   * - R2-5
     - Early folds from the hot-flow table raised the rate that arrivals read in the same interval
       by up to two times.
     - medium
     - FS0 keeps the completed average and the current interval's bytes apart (13 bits each in
       units of 2\ :sup:`RATE_SHIFT` bytes, 6-bit stamp); arrivals read only the completed average.
     - ``rate``
   * - R2-6
     - The 2-bit PI epoch wrapped, so a flow returning every four PI intervals never updated ``p``.
     - medium
     - A 256-bit map of the flows updated in the current PI interval, cleared at each boundary,
       replaces the epoch.
     - ``aqm`` (one classic arrival every four PI intervals)

Findings of the layout
----------------------

These faults were found by runs of the flow, not by a review. A fix that changes the architecture
gets the same review as the plan before it is built.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L-1
     - The SRAMs' obstructions cover met1 and met2 (99.5%), met3 (96.8%) and met4 (97.8%), so the
       three macro rows leave only their gaps and row ends, about 354 um a row, for every wire
       between channels. About 770 nets cross the middle row and 570 to 790 each other row, against
       about 760 vertical tracks through a row's gaps, and global routing overflows (89,562 tracks
       at 44%, 56,224 with the core grown to 33%).
     - high
     - The floorplan was revised: edge rows with their write ports in outer channels, and QS0 and
       QS1 first as an island in the centre band, then at the band's two ends (L-3,
       doc/plan.rst). The rows' gaps and outer channels are within their routing budget.
     - Global routes of runs ``A``, ``b1``, ``b2`` and ``c0`` (runs/outline_44.rst), of runs
       ``d1`` to ``d6`` (runs/floorplan_revision.rst) and of runs ``e1`` to ``e5``
       (runs/floorplan_ends.rst); the routed runs of the committed flow, ``r2`` (runs/routed.rst),
       whose route ended with 8,277 violations, and ``r3`` (runs/grid_tracks.rst), with the met3
       tracks on the rails and half the met4 stripes, whose global route after the tree
       overflows by 2,810 tracks and whose route still ends with 2,507 (BE-1)
   * - L-2
     - The met1 rail of the row below the keep-out's south edge overlapped the keep-out by 0.08 um,
       so the grid trimmed it and 42 tap VGND pins east of the keep-out edge were unconnected.
     - medium
     - Rows whose top rail would enter the keep-out are shortened at the keep-out's west edge.
     - sign-off grid check
   * - L-3
     - In the revised floorplan a vertical line through the island is crossed by 1,155 to 1,367
       nets, spread over every unit, against about 1,120 met1 and met3 tracks in the two 184 um
       passages above and below the island at the layer shares used. The review of the revision
       expected 130 to 180 nets a passage. Global routing routes the rest over the island and over
       DESC0HI, where the macros leave no capacity.
     - high
     - QS0 and QS1 stand at the west and east ends of the centre band, beside 30 um side
       channels, so that the logic between them is one block as high as the band (about 2,390
       tracks at its middle). Before that, thinner outer channels, a 278 um column between QS0
       and QS1, placement without routability inflation and fences over the narrow gaps had each
       left the overflow within 10% of 40,000 tracks. The first global routes of the placed
       database overflow by 3,947 to 6,196 tracks at the mouths of the north strips, and by 1,208
       with those mouths kept free of logic (run ``e10``); after the clock trees the flow
       overflowed by 5,598 (run ``r1``), and by 4,882 with the south strips' mouths kept free as
       well (run ``x1``, committed). Open (BE-1).
     - Routing budget (``make route-budget``), global routes of runs ``d3`` to ``d6`` and ``e1``
       to ``e5``, and the routed run of the committed flow (runs/routed.rst)

Floorplan revision
------------------

The revised floorplan was reviewed before it was built, and three faults were fixed in the plan.
The runs of the revised floorplan cover them as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Item
     - Covered by
     - Result
   * - FR-1, island macros facing each other's address pins
     - The floorplan check's driver distances on the placed database, runs ``d1`` to ``d6`` and
       ``e1`` to ``e5``
     - With the island (``d1`` to ``d6``) every driver of the 16 facing pins lay within 10 um,
       QS0 and QS1 40.02 um apart. At the band's ends (``e4``) those pins face the centre block
       and the side channels, and the farthest of the 172 SRAM address and mask drivers lies
       7.1 um from its pin.
   * - FR-2, north row against the keep-out
     - The floorplan check's macro and driver items, and the clock report after the tree
     - East-end gap 67.12 um; FS0's port 1 drivers within 10 um; the ``core_clk`` root
       ``clkbuf_16`` stands in the gap under the pin.
   * - FR-3, utilization of the first outline
     - The sign-off goal on ``die_area_um2`` and the floorplan check's utilization
     - Die 2220 x 1708 um (3,791,760 um\ :sup:`2`). Placed utilization 43.6% (``d3``) and 42.6%
       (``d5``) against the band of 43.5% to 44.5%; the figure moves with the repair buffers of
       each placement.
   * - Clock spread across gated branches
     - The project's clock report before and after (runs/floorplan_revision.rst)
     - Late spread 2.90 ns with the stock tree (``d1``), 0.99 to 1.28 ns with gates split by
       group and a root buffer at the pin (``d3``, ``d5``), 0.99 ns on the band-end floorplan
       (``x1``); after routing (``r2``) the port registers' skew is 0.454 ns and the clock-pin slew
       at tt 158.89 ps on 64 pins (158.94 ps on 84 pins on ``r3``, same tree). Open weakness found in ``x1``: the tree builder took clkbuf_16 for every buffer
       (2,253 beside 622 clock gates, since CTS_ARGS replaces the stock buffer list), the late
       insertion delay is 4.0 to 5.0 ns at ss, and 1,338 clock pins are over 150 ps at ss (worst
       402 ps at FS1's clk0; 6 pins over at ff; tt not measured). A tree of clkbuf_4 and
       clkbuf_8 (``x5``) spread 1.93 ns and was not taken.
   * - Shift-mode removal and hold
     - Sign-off timing of ``shift`` (``--only slack``) on the routed database of run ``c0``, and
       the full sign-off of run ``r2``
     - Removal -3.0 ns is no longer timed (the tester holds both resets released), shift hold
       -2.21 to -0.26 ns, equal to func; the rest follows the detoured routes of ``c0``.
       On the committed flow's routed databases hold is met in ``shift`` and ``func`` at every
       corner (worst +0.052 ns at ff on ``r2``, +0.057 ns on ``r3``).

Band ends
---------

Moving QS0 and QS1 to the band's ends changed the architecture, so the changed plan was reviewed
again by a reader who had only the requirements and the plan. Four faults were reported.

.. list-table::
   :header-rows: 1
   :widths: 8 42 8 42

   * - Id
     - Failing case
     - Severity
     - Fix, and what covers it
   * - BE-1
     - The plan's own routing budget fails: QS0's north strip at 550 nets against 562 tracks
       (0.98) and QS1's at 568 against 620 (0.92), over the pass at 0.90, and the first global
       route of ``e4`` overflows by 3,947 tracks. For QS1 no position on the 6.9 um grid passes
       both of its strips, since together they carry 1,059 nets on 1,179 tracks.
     - high
     - Proposed: QS0 three grid steps (20.7 um) south, which puts both its strips under 0.90 at
       the nets of ``e4``, and no logic in the pocket below the keep-out, whose nets all cross
       QS1's north strip under FS0's east end. Run ``e6`` placed that proposal, and the overflow
       rose to 7,259 tracks: the taller north strip took more logic, so 674 nets left it against
       508 in ``e4`` (ratio 1.08), and the logic kept out of the pocket went to QS1's south strip
       (0.95), so it was not adopted. The committed flow keeps the macros of ``e4`` and keeps the
       mouths of the north strips free of logic instead (``e10``, 1,208 tracks placed; 5,598
       after the tree in run ``r1``), and since run ``x1`` the mouths of the south strips as
       well (4,882 tracks after the tree). Open: the committed flow's route, bounded at
       eleven iterations (run ``r2``), ended with 8,277 violations by the sign-off router
       check, 5,400 of the router's 8,626 beside QS0's north-east corner; keeping that corner
       free of cells (``y1``) moved the overflow beside it (runs/routed.rst,
       runs/floorplan_ends.rst). The grid's via stacks had blocked half of the met3 tracks
       unseen by global routing; with the tracks moved and half the stripes (``r3``,
       runs/grid_tracks.rst) the route ends with 2,507, 1,782 of the router's 2,634 still
       beside that corner.
   * - BE-2
     - The plan said the outer channels hold only write-port drivers, but each 512x32 macro has
       two and each 256x32 macro four read-address pins on its outer face, 16 in all, and QS1's
       port 1 address pins lie at its east end, about 600 um from the centre block.
     - low
     - The plan lists those drivers with the outer channels. The floorplan check's driver item
       covers every one (172 pins, farthest 7.1 um in ``e4``); the longest address path
       (about 3 mm) is timed by sign-off.
   * - BE-3
     - The routing-budget table left out the south row's two end gaps and the north row's
       west-end gap, though it said every gap passes.
     - low
     - Added to the table (0.10, 0.05 and 0.16 in ``e4``).
   * - BE-4
     - The clock-tree figures in the plan come from run ``d1`` (island). QS0's ``clk0`` pin faces
       the west side channel, whose fence admits only SRAM drivers and taps, so its clock buffer
       is legalized outside the channel.
     - low
     - The clock report of the committed flow's routed run measures the SRAM clock pins again
       (runs/routed.rst).


Found in the routed runs
------------------------

These were found by reading the routed databases and the router's reports, not by a review.

.. list-table::
   :header-rows: 1
   :widths: 8 42 8 42

   * - Id
     - Failing case
     - Severity
     - Fix, and what covers it
   * - RR-1
     - The grid's via stacks from the met1 rails to the met4 stripes put a 0.33 um met3 pad
       halfway between two met3 tracks, which blocked both at every stripe of the rail's
       supply: a horizontal met3 wire crossing two stripes could use two of every four tracks.
       Global routing counted the pads as taking no track, so its met3 routes did not fit.
     - high
     - The route stage moves the met3 tracks onto the rails (one of four blocked), and each
       supply's met4 stripes stand 54.28 um apart (``flow/pre_detail_route.tcl``,
       ``flow/pdn.tcl``). Run ``r3`` against ``r2``, same placement and tree: global-route
       overflow 2,810 against 4,882 tracks, router check 2,507 against 8,277, IR drop 0.48%
       against 0.43% (runs/grid_tracks.rst). Global routing still does not see the one blocked
       track in four.
   * - RR-2
     - One slot-phase register in ``csr`` drove the phase to all seven units through a tree of
       eleven buffers across the die (6.6 ns at ss after the tree), and set the worst routed
       setup path of ``r3`` (-1.181 ns at 12.6 ns).
     - high
     - ``csr`` keeps one copy of the phase for each unit that reads it (commit acee638). The
       phase no longer appears among the failing paths of runs ``p1`` and ``k1``
       (runs/phase_and_adder.rst).
   * - RR-3
     - The hot-flow table's 24-bit addition with saturation was mapped to a chain of ten
       majority cells (about 7 ns at ss) ahead of the byte counts of all 32 entries, and set 688
       of the 694 failing endpoints after global routing in ``p1``.
     - high
     - The low 14 bits add through a parallel-prefix carry network and the high 10 bits select
       their increment (commit dfbe212, proved equal by SAT). Run ``k1``: -0.806 ns over 219
       endpoints after repair at global route, against -0.969 ns over 1,118, and -1.117 ns at
       sign-off (12.6 ns, ss; -1.181 ns on ``r3``). The bench run ``heavy_flow`` covers the
       carries and the saturation.
   * - RR-4
     - Beside QS0's north-east corner, where most router violations lie, ``csr``'s parameter
       registers, the slew buffers that repair puts beside them and the gated clocks of the
       parameter sets fill 65% to 95% of 50 um bins after the tree, against 55% after global
       placement.
     - high
     - Open. Padding ``csr``'s cells (run ``s1``) left the density and the overflow as they were.
       The routed run ``k1`` left 3,946 violations by the sign-off router check, at this corner
       and at QS1's south-west corner, and its worst clock pins (239 ps at tt) are ``csr``'s
       counter clocks here (runs/phase_and_adder.rst). Blocking the square diagonal to each
       strip corner (run ``n2``) moved the cells next to the squares and overflowed global routing
       by 2,710 tracks against 2,422. The routed run ``n1`` left 3,637 violations, 947 of them in
       one 50 um box at this corner and 706 at QS1's south-west corner (runs/fold_and_corners.rst).
       The routed run ``n4`` (RR-6) left 2,040, 654 and 687 of them in those boxes
       (runs/select_trees.rst).
       Run ``n6``, with the slew margin's buffers at QS1's south-west corner, left 2,637 in all,
       and ``n7b`` 2,715 (runs/pre_route_fixes.rst). Counted by the router's own report in
       200 um squares, ``n7b`` left 955 at this corner and 1,343 at QS1's south-west corner,
       and ``n10``, with the clock gates' branch buffers sized to their loads (RR-13), 870 and
       1,285 of 2,477 (runs/clock_branches.rst).
   * - RR-5
     - The fold's 13-bit saturating additions into FS0 and ``csr``'s counter incrementers were
       chained through maj3 and or4 cells, and set 51 failing endpoints after repair at global
       route in run ``k1``.
     - medium
     - Closed by commit 858a37f (prefix carries, proved equal by SAT). After repair at global route
       run ``n1`` left -0.295 ns at 12.2 ns over 28 endpoints, the worst a clock-gate enable in
       ``dequeue_front``, and setup at sign-off went from -1.117 to -0.431 ns, the worst from
       ``pi_update`` (runs/fold_and_corners.rst). The 28 endpoints were not listed one by one.
   * - RR-6
     - Synthesis buffered high-fanout nets as chains, and the placer's repair lengthened them:
       the group select ``u_pi_update.fs1_group_c4[0]`` reached its 300 mux4 selects through 56
       buffers 16 deep (the worst routed setup path of ``n1``), and 81 nets of 48 to 999 loads
       ran through five or more levels.
     - high
     - ``flow/buffer_trees.tcl`` rebuilds each such tree by bisection after detailed placement
       (commit 44adfa9). Run ``n4``, with ``n1``'s netlist and global placement: global-route
       overflow 1,574 against 2,422 tracks, sign-off router check 2,040 against 3,637, setup
       -0.311 against -0.431 ns at 12.6 ns, no failing path through the group select. Copies of
       the group register in the RTL (run ``n3``) also shortened the path but moved the whole
       placement, and global routing overflowed by 5,819 tracks; that change was reverted
       (runs/select_trees.rst).
   * - RR-7
     - Port buffers stand by their registers, not by their pins: ``output1310`` drives
       ``drop_handle[16]`` on the west edge from x 1434 um. On run ``n4``'s routed database 133
       ports and 1,690 logic inputs (median -0.048 ns) were over the 0.75 ns slew limit at ss, the
       worst 3.26 ns; the flow repaired slew only on the estimate at global route.
     - high
     - Fixed in part. flow/port_buffers.tcl moves each port buffer to its pin after the tree,
       and slew is repaired with a 20% margin after the tree and at global route (run ``n6``,
       runs/pre_route_fixes.rst): at sign-off 288 pins at ss are over (2 at tt, none at ff), no
       port, worst a repair buffer's input at 1.40 ns, against ``n4``'s 2,571; run ``n7b`` has
       191 at ss (5 at tt, 2 at ff), worst 2.39 ns. What is left is open in signoff/pending. Slew repair on the extracted parasitics after detailed routing (runs
       ``n5`` and ``n5a``) had touched 1,676 to 5,701 instances, and the router then stopped
       converging (runs/closure_eco.rst).
   * - RR-8
     - The enqueue ring's clock gates and the first stages' gates put their port registers 0.46 to
       0.71 ns before the mean clock arrival at ss on ``n4``: their branches are two buffers deep
       and the tree builder did not pad them. Port-register skew 0.698 ns against 0.5 ns.
     - high
     - Fixed for the early side. The clock touch-up (eco/clock_balance.tcl) puts a delay cell at the
       centre of each such gate's loads; run ``n6`` runs it after the tree on the placement's
       parasitics (16 gates, each to within 0.1 ns of the mean), and its sign-off reads
       port-register skew 0.588 ns with 10 of 687 port registers over, the worst late, a
       read-capture flip-flop of DESC0LO's port 1 (``n4``: 0.698 ns, 261 over, the worst early);
       ``n7b`` reads 0.585 ns with 3 over, all late read-capture flip-flops of DESC0LO's port 1.
       What is left is open in signoff/pending. After routing (runs ``n5b`` and ``n5c``, runs/closure_eco.rst) the same
       touch-up made hold or setup worse.
   * - RR-9
     - QS1's ``csb1`` is reached from ``u_dequeue_front.deq_flow_c1`` through four ``mux4`` levels
       (5.7 ns at ss) of the per-flow state selection, and missed the flow period by 0.57 ns
       after every repair on ``n4``; the stepping-B round on ``n4`` failed on it. The flow
       constraints also leave ``scan_mode`` free, so the flow repairs a path from it into
       ``u_dequeue_front.u_c4_gate`` that sign-off's modes hold constant.
     - high
     - Fixed in part. flow/repair_modes.tcl repairs setup with ``scan_en`` and ``scan_mode`` held
       at 0 and hold with them free, after the tree and after global routing, and the ECO round
       does the same; the clock touch-up after the tree clocks QS0's and QS1's port 1 later by
       0.18 ns (run ``n6``, runs/pre_route_fixes.rst). Setup at sign-off went from -0.311 to
       -0.167 ns at 12.6 ns, and the worst path is now an enqueue port path. The selection itself
       is not restructured in the RTL; the stepping-B rounds are in runs/stepping_b.rst.
   * - RR-10
     - The clock touch-up after the tree, in run ``n6``, put a clkbuf_8 in front of the sinks
       within 150 um of each slow leaf's slowest pin, in two passes. The first pass took whole
       leaves, and the second took the first's new leaves again, so that 323 clock pins hung on a
       clkbuf_8 with one load feeding a clkbuf_8 with 8 to 15 sinks: 200.5 ps at tt against
       150 ps (read on ``n6``'s routed database at tt).
     - high
     - Closed. eco/clock_balance.tcl splits a slow leaf by a copy of its buffer that takes the far
       half of its sinks, which adds no level. Run ``n7b`` (70 leaves split at 0.17 ns on the
       placement's estimate) reads 125.8 ps at tt with no clock pin over the limit in sign-off's
       clocks check (runs/pre_route_fixes.rst). Run ``n7``, split at 0.13 ns from a misread
       ratio, made 312 splits and overflowed global routing by 244 more tracks; it was not routed.
   * - RR-11
     - An ECO round whose detailed route stopped with DRT-1231 (a pin without access point, on
       a net that the round had not changed) ran ``detailed_route`` again in the same session,
       and that session began the next attempt with the violations of the one before: the
       stepping-B rounds on ``n6`` and ``n7b`` did not converge (15,790 router violations after
       eleven iterations; 40,274 after four), while every round that routed at its first attempt
       ended at or below its base.
     - high
     - Closed. eco/eco_round.tcl writes the round's database before the route, and
       eco/route_attempts.sh runs each attempt of eco/eco_route.tcl in a fresh session, clearing
       the nets of the pins without access point found so far. The stepping-B round on ``n7b``
       routed at its fourth attempt and converged to 2,737 router violations (run ``n8b``), and
       the closure round at its third to 2,411 (run ``n8c``), against ``n7b``'s own 2,817
       (runs/eco_route.rst).
   * - RR-12
     - The ECO round's incremental global route routed each changed net against the capacity
       that every other net's guides leave, and in the crowded strips found room only round the
       macro rows: a net with three pins within 100 um in the south strip went by the south outer
       channel and the east edge (572 fF). The closure round ``n8c`` read -5.07 ns at 12.6 ns at
       sign-off against +0.105 ns on its estimate, with 287 slew pins at ss.
     - high
     - Fixed for stepping B, open for the closure round. With ``-infinite_cap`` on the
       incremental global routes a scratch session of the same round read +0.374 ns on
       global-route parasitics after the incremental route, against -1.935 ns. The stepping-B
       round on ``n7b`` then read -0.333 ns at 12.207 ns at sign-off (run ``n9b``, against
       -0.434 ns in ``n8b``), but the closure round's changed nets went over the SRAMs (run
       ``n9c``: 3,781 wires on the macros' inner met1 against 406, DRC 745 against 338). The
       round takes unlimited capacity for stepping B only (``ECO_GRT_INFINITE_CAP``), and the
       closure stage stays off (runs/eco_route.rst).
   * - RR-13
     - The tree builder put clkbuf_16 at every level of every clock gate's branch, however few its
       sinks: on ``n7b``'s final database 2,489 clkbuf_16 (62,285 um2, 8% of the cell area), and
       the branches of csr's parameter-set gates were about 6,000 of the 7,800 um2 that the tree
       and the repairs added after placement in the 200 x 250 um east of QS0's north-east
       corner, where the route leaves its violations.
     - medium
     - Fixed for the area. flow/clock_resize.tcl sizes each branch buffer to the smallest
       clkbuf whose loads stay within 0.16 ns at ss on the placement's estimate, before the
       touch-up, and raises what the touch-up's splits overload after it. Run ``n10``: branch
       buffers 30,213 um2 against 49,967, that window 71.6% full after the tree against 76.2%,
       the same skew, touch-up counts and hold buffers (909 against 905); global-route overflow
       2,128 tracks against 2,114, so the route's cause stays open (runs/clock_branches.rst).
   * - RR-14
     - After the branch sizing the free registers (no clock gate above them) came 0.33 ns after the
       gated ones on the estimate at ss, since the tree builder had balanced their tree with
       delay buffers against the unsized branches, and the touch-up delayed early port branches
       only. The late port registers were free ones (DESC0LO's read capture, 0.694 ns after the
       mean at sign-off on ``n10``) and two gated groups of the dequeue stage.
     - medium
     - Changed in the flow (commit db20050): flow/clock_heads.tcl moves the free tree's head up its
       delay chain to the stage that brings the two means nearest, and the touch-up moves the
       clock pin of a gate whose port registers come more than 0.3 ns late up the tree, before
       routing only. On the estimate of run ``n13`` the port registers came within -0.253 to
       +0.260 ns of the mean against -0.273 to +0.440 ns, hold repair took 713 buffers against
       909, and the global route's setup (-0.224 ns over 25 endpoints) and overflow (2,114) were
       those of the base. Routed and signed off: port-register skew 0.372 ns at ss against 0.5 ns
       (run ``n14``; ``n10``: 0.694 ns). The free registers' earlier clock costs setup on the free
       list's search into them, which the closure round of RR-15 takes back where the paths out
       of them allow (runs/clock_heads.rst, runs/closure_critical.rst).
   * - RR-15
     - The flow repaired slew, capacitance and setup only on the global-route estimate. Its setup
       repair there took the repeater out of a 372 um net of the free list's search
       (``_19382_``), the router sent the bare net round a crowded channel (890 um, 201 fF), and
       the mux2i_4 driving it gave 1.94 ns of run ``n13``'s worst path (-0.968 ns at 12.6 ns). The
       same search's captures are free registers, which the head step of RR-14 had brought about
       0.2 ns earlier, and about 30 of them missed setup by up to 0.295 ns while the paths out of
       them kept 0.6 ns or more.
     - high
     - Changed in the flow (commits bb6c9ec and 109aff8): the closure round after detailed routing
       runs by default. It buffers each net over a slew or capacitance limit whose driver has
       under 0.5 ns of setup slack, at its driver, but for nets with an SRAM pin
       (eco/critical_nets.tcl); delays the clock pins of registers within 0.25 ns of a setup miss
       on its estimate where the paths out of them, their input hold, the port window and the
       clock pins' slew allow, with cells of drive 2 or more (eco/capture_clocks.tcl); and
       repairs setup by sizing and hold, as the stepping-B rounds do. Its incremental global
       route, and the stepping-B rounds', gets no capacity over the SRAMs, and a net routed again
       that reaches into one stops the round (eco/macro_crossing.tcl).
       On run ``n16`` (90 instances touched) sign-off read setup -0.018 ns at ss over two endpoints
       (``n13``: -0.968 ns; ``n14``, before the macro keep-out and the capture margin: -0.105 ns),
       clock-pin slew 130.1 ps at tt, port-register skew 0.375 ns, DRC 277, no wire on FS0's
       inner met1; FS0's seven write-data nets stay over the slew limit, listed
       (runs/closure_critical.rst, runs/closure_mends.rst).
