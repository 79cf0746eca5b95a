Slot-phase copies and the hot-flow adder
========================================

The build folder of this machine started empty, so the flow of run ``r3`` (commit adc472c) was
first rebuilt by ``make`` as run ``r3c``. Its global route after the tree overflowed by 2,810
tracks, as ``r3``'s did, with the same placed and tree figures (216 hold buffers). The flow
repeats on a new machine.

Setup
-----

The sign-off of ``r3`` failed setup by 1.181 ns at ss, worst from ``u_csr.phase_d`` to the enable
of ``u_pi_update.u_offset_gate``. The timing of ``r3c`` after the tree (placement parasitics,
propagated clocks) showed why: the one slot-phase register drove its loads in all seven units
through eleven buffers across the die, 6.6 ns at ss from its clock pin to the last buffer::

   u_csr.phase_d$_DFF_PN0_/Q (sdfrbp_2)      3.630
   wire5603 ... _32255_ (10 buffers)        10.269
   load_slew3100/X (buf_12)                 10.269

``csr`` now keeps seven copies of the phase, one for each unit that reads it, reset and toggled
together (commit acee638). Run ``p1`` built that commit. Its global route after the tree
overflowed by 2,559 tracks, but repair after global routing left -0.969 ns at 12.2 ns over 1,118
endpoints, and 688 of the 694 endpoints that the resizer's estimate found failing began at
``u_drain_rate.len_t3`` and ended at the byte counts of the 32 hot-flow entries. The worst path::

   u_drain_rate.len_t3[0]$_DFF_P_/Q (sdfxtp_4)     3.393
   _31178_ (a32o_2), then 9 x maj3_4               10.375
   _31187_ ... _35252_ (and, nor, buffers)          13.910  (entry 9, bit 5)

The 24-bit addition with saturation had been mapped to a chain of ten majority cells, about 7 ns
at ss. The low 14 bits are now added through a Kogge-Stone carry network, and the high 10 bits
select their increment by its carry out (commit dfbe212, the same function: a SAT proof in Yosys
compared the new expression with the old one, and fails on a changed saturation constant). Run
``k1`` built it.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed, 12.2 ns
     - After the tree
     - Hold buffers
     - Overflow after the tree
     - After repair at global route
   * - r3c (= r3)
     - -0.182 ns (2)
     - -0.212 ns
     - 216
     - 2,810
     - not run (r3: -0.584 ns)
   * - p1, phase copies
     - -0.239 ns (891)
     - -0.772 ns
     - 848
     - 2,559
     - -0.969 ns (1,118), TNS -410.0 ns
   * - s1, p1 with csr padded
     - -0.279 ns (1,177)
     - -0.594 ns
     - 617
     - 2,896
     - stopped
   * - k1, phase copies and prefix adder
     - -0.127 ns (482)
     - -0.657 ns
     - 1,178
     - 3,017
     - -0.806 ns (219), TNS -56.1 ns

Endpoint counts are in parentheses. The resizer's own estimate after global routing of ``k1``
(placement parasitics, 52 endpoints) names the two classes that are left: 36 endpoints from
``u_drain_rate.fold_use_last`` to the fold's last word and FS0's write data, and 15 from
``u_csr.select_group`` through each counter kind's 16-to-1 multiplexer and incrementer to the
counters. Both have the shape of the hot-flow adder, a shared read, modify and write fanned out to
many registers in one cycle.

The tree's outcome changes from run to run with the placement: with the same scripts the spread of
``core_clk`` over all registers was 0.99 ns in ``r3c``, 0.88 ns in ``p1`` and 1.26 ns in ``k1``,
and hold repair after the tree put in 216, 848 and 1,178 buffers. One run therefore judges a netlist
change only roughly: setup after the tree moved between these runs by more than the two changes
would explain alone.

Density beside QS0's north-east corner
---------------------------------------

Most of ``r3``'s router violations lay within 300 x 200 um east of QS0's north-east corner. In
``r3c`` the cells there fill 55% of 50 um bins after global placement, which is the density asked
(0.56; the least feasible is 0.55), and 65% to 95% after placement repair and the tree. Half of
the cell area in x 750 to 1100 um and y 950 to 1200 um belongs to ``csr``'s parameter registers,
a further 13% to clock buffers of their gated branches and 12% to repair buffers (``wire``,
``load_slew``): repair upsizes the registers that drive the parameter buses across the die and
puts slew buffers beside them, and the tree adds the parameter sets' gated clocks there.

Run ``s1`` padded ``csr``'s cells by two sites each side in every legalization. The density in
the bins did not change (the padding takes the free sites inside them), and the global route
overflowed by 2,896 tracks against 2,559 for ``p1``, so ``s1`` was not routed and the padding was
not committed. The tile at the corner overflowed by 160 to 167 tracks in ``r3c``, ``p1`` and ``s1``
alike.

Synthesis script
----------------

The two classes left after ``k1`` ran through the same kind of chain as the hot-flow adder: nine
to eleven majority cells in the fold's 13-bit saturating addition ahead of FS0's write data, and an
or4 chain (about 1 ns a cell at ss) in each counter kind's incrementer. The platform's speed script
(``ABC_AREA = 0``) maps with ``&nf`` after ``&syn2`` and ``&dch``, and left those chains; its
delay target (``-D``) changed nothing (7.5 and 9.0 ns gave the same netlist). The script that ORFS
names for area maps with ``map``, which optimizes delay first. Synthesized alone and timed before
placement (no wires, ideal clocks, ss, 12.2 ns), the worst path from each start point read:

.. list-table::
   :header-rows: 1

   * - Settings
     - Cells
     - Area with macros (mm2)
     - ``fold_use_last``
     - ``select_group``
     - ``len_t3``
   * - k1 (``ABC_AREA = 0``)
     - 38,043
     - 2.5547
     - +0.613 ns
     - -0.236 ns
     - +1.089 ns
   * - ``SYNTH_ARGS = -noabc``
     - 38,767
     - 2.5533
     - +1.018 ns
     - +0.277 ns
     - +1.739 ns
   * - ``-noabc`` and ``ABC_AREA = 1`` (committed)
     - 53,339
     - 2.5566
     - +4.479 ns
     - +3.534 ns
     - +5.787 ns

Run ``k3`` built the flow with both (commit 818e6cd). Placement ended at -0.041 ns at 12.2 ns
(1 endpoint) and setup after the tree at -0.097 ns (1 endpoint; 982 hold buffers), against
-0.657 ns for ``k1``. But global placement needed a density of 0.57 (0.55 before), and the
global route after the tree overflowed by 18,309 tracks against 3,017 (met1 6,071, met2 6,769,
met3 4,569, met4 900; met1 and met2 69% and 70% used, against 58% and 61%): the extra 15,000
cells are small, and their nets and pins crowd the same area. ``k3`` was stopped there, the
synthesis settings went back to those of ``k1``, and ``k1`` was routed. A mapping that speeds up
only the failing additions, rather than the whole netlist, is left open.

Routed run ``k1``
-----------------

``k1`` was routed at 14 threads in 1 h 40 min: 77,215, 44,708, 43,437, 19,695, 11,850, 8,565,
7,230, 6,559, 5,612, 5,004 and 4,048 violations after its eleven iterations (``r3``: 80,542 to
2,634). ``make signoff SIGNOFF_ARGS=--record`` then ran the floorplan check, both simulations and
the sign-off on it (the flow inputs of commit 6371eee are those of dfbe212, so make rebuilt
nothing)::

   SIGNOFF FAIL heather_aqm (not signed off): 22 passed; failed: record; open: routing, antenna,
   drc, lvs, slack, clocks, electrical

The record class failed only because the run renewed runs/signoff.csv and the pending row for the
old record still stood; the row is removed.

.. list-table::
   :header-rows: 1

   * - Check
     - ``r3``
     - ``k1``
   * - setup, func, ss, 12.6 ns
     - -1.181 ns (263 endpoints), from ``u_csr.phase_d``
     - -1.117 ns (233 endpoints), from ``u_descriptor_store.g_free[19].bits_q[8]`` to
       ``find_bits[27]``
   * - hold, both modes
     - +0.057 ns at ff
     - +0.062 ns at ff
   * - routing (sign-off router check)
     - 2,507
     - 3,946 (1,326 met2 and 1,234 met1 shorts, 595 met3 shorts)
   * - drc (the kit's deck)
     - 668
     - 1,408 (1,013 m2.2, 227 m1.2)
   * - lvs
     - 104 shorts, 1,357 macro-edge wires
     - 59 shorts, 3,132 macro-edge wires (at QS1's south-west corner)
   * - antenna
     - 859 nets
     - 880 nets
   * - electrical, slew at ss
     - 2,335 pins
     - 2,308 pins (worst ``drop_handle[7]``, 3.84 ns)
   * - clock-pin slew at tt
     - 158.94 ps on 84 pins
     - 239 ps on 183 pins
   * - port-register skew, core_clk, ss
     - 0.476 ns
     - 0.618 ns (17 of 687 registers over 0.5 ns)
   * - static IR drop
     - 0.48%
     - 0.47% (8.5 mV) at 156.5 mW (estimate)

Setup improved a little, while the route, the clock-pin slew and the port skew got worse. The
router's leftovers now lie at QS1's south-west corner as well as at QS0's north-east corner, and
the worst clock pins are ``csr``'s counter clocks at QS0's corner, under 110 ps at tt with
placement parasitics after the tree. The RTL changes moved the placement, and with it where the
congestion falls. ``make scan-sim`` (8 chains, 10,968 flip-flops) and ``make xsim`` (6 of 6
control outputs known) passed on the routed netlist, and ``make checks-test`` missed none of its
bad inputs. The floorplan check on the final database fails only utilization, which counts the
tree and repair buffers there (49.1%); on the placed database it reads 42.3%.

``make views-base`` then built the base revision's hand-off views of ``k1`` in 3 minutes (GDS,
LEF abstract, netlist, Liberty and SPEF at ss, tt and ff, each corner in its own session, and the
SDC of each mode).

Not run in this session: an antenna repair, and the fold and counter
changes, which were written, proved equal to the old additions by SAT and passed bench and
coverage, but left a new mutant survivor in the rolled rate and were not built.

runs/place.png (``make picture``) and runs/routed.png (``make picture-routed``) are drawn from
``k1``'s placed database and GDS.
