Heather-AQM design plan
=======================

Heather-AQM is the downstream queue manager of the remote MAC-PHY node. It is one flat block,
``heather_aqm``, in sky130hd with eight SRAM macros. The base revision is signed off at 79.36 MHz
(12.6 ns). Stepping B reaches 81.92 MHz (12.2 ns) by timing ECO on the routed base database, so the
base is placed and repaired against 12.2 ns. What you see at the ports and registers is specified in
``interface.rst``. This document gives the structure behind it: the slot schedule, the pipelines and
their bypasses, the memories, the units, the clocks, the floorplan and the budgets.

Slot schedule
-------------

Every operation runs in a two-cycle slot of phase E and phase D. The phase flop starts in E after
``core_rst_n`` is released. Each SRAM port has one fixed owner in each phase, so no port is ever
arbitrated. An access "in cycle n" presents its address in cycle n, the macro latches it at the
edge that ends cycle n, and read data is captured at the edge that ends cycle n + 1.

.. list-table::
   :header-rows: 1

   * - Memory
     - Port 1 (read), phase E
     - Port 1, phase D
     - Port 0 (read/write), phase E
     - Port 0, phase D
   * - QS0, QS1
     - enqueue read
     - dequeue read
     - enqueue write-back
     - dequeue write-back
   * - DESC bank
     - window read
     - head read
     - descriptor write, window write
     - link write (next lanes only)
   * - FS0
     - enqueue read
     - fold read
     - sweep read or write, window write, init write
     - fold write
   * - FS1
     - enqueue read
     - unused
     - unused
     - PI write, window write, group write, init write

A port-1 read and a port-0 write of the same word in one cycle can return a corrupt word in silicon,
although the behavioural model returns the old one. Every such meeting is either avoided or
replaced whole by forwarded data:

* QS, enqueue read against enqueue write-back (both phase E), and dequeue read against dequeue
  write-back (both phase D): the read result is discarded and the write's word is forwarded.
* DESC, head read of T against the link write of T (both phase D): the link write is suppressed.
  T is being removed, so only its new next pointer matters, and that is forwarded to the dequeue.
* DESC, window read against a descriptor write of the same word: the written word is forwarded.
* FS0, enqueue read against a sweep, window or init write: the written word is forwarded.
* FS0, fold read against a fold write: the written word is forwarded.

Pipelines
---------

Cycle numbers count from the acceptance edge, so cycle c1 of an arrival accepted at edge ``t`` is
cycle ``t + 1``. Arrivals start in phase E and requests in phase D.

Enqueue pipeline
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Phase
     - Work
   * - c0
     - D
     - accept, format check, sample timestamp, epoch, PI interval count and AQM random state
   * - c1
     - E
     - read QS (queue ``2 * flow + ll``), FS0 (flow) and FS1 (flow)
   * - c3
     - E
     - read data registered, merged with forwarded writes
   * - c4
     - D
     - FS1 view (group, ``p``, ``prev``, PI due) and rolled rate ``R``; parameter lookup
   * - c5
     - E
     - AQM view of the queue (count, bytes, C queue empty)
   * - c5 to c8
     - 
     - reciprocal, multiply, shift: delay in ticks
   * - c9 to c11
     - 
     - classic delay unit, PI update, coupling, ramp, draw
   * - c12
     - D
     - decision registered: drop (limit or AQM), mark
   * - c13
     - E
     - descriptor check and join: QS write-back, descriptor write, non-empty bit, drop FIFO push,
       counters
   * - c14
     - D
     - link write of the old tail, FS1 write

Register accesses (window reads and writes, ``FLOW_GROUP`` writes) and the initialization writes
enter this pipeline in place of an arrival. They read at c1, return read data at c4 (an FS1 read at
c11, when the PI updates of the arrivals ahead of it are final), and write at
the stage where an arrival writes that memory (QS and DESC at c13, FS1 at c14, FS0 at c13 in the
sweep's phase-E slot, which the sweep then skips).

Dequeue pipeline
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Phase
     - Work
   * - c0
     - E
     - accept; register, for each group of four channels, the group of the channel with the
       request's low two channel bits; compare the pick draw with all sixteen weights
   * - c1
     - D
     - select the group by the high four channel bits and its registered compare; pick the queue
       from the non-empty bits, corrected for dequeues in flight; read QS
   * - c3
     - D
     - QS word merged with forwarded writes; head index; read the head descriptor; clear the
       non-empty bit when the count reaches zero
   * - c5
     - D
     - descriptor registered; new head from its next pointer (forwarded); QS write-back;
       response register; free the descriptor; bytes to the drain-rate table
   * - c6
     - E
     - response on the ports

Three SRAM accesses are decided by logic in the cycle that uses them rather than by a flop: the QS
read of the dequeue at c1, whose queue is the pick of that cycle, the head read at c3, whose index
comes from the same-queue bypass, and the link write at c14, which the head read of that cycle can
suppress (hazard 5). Every other address and enable comes from flops through the phase multiplexer
and at most a few gates.

Fold and sweep
~~~~~~~~~~~~~~

Every descriptor response adds its length to the hot-flow table, whose ``HOT_FLOWS`` entries hold a
flow, an epoch tag and a 24-bit byte count that saturates. A response that hits an entry of its own
epoch adds to it, and a miss takes a free entry. A hit on an entry of another epoch folds that entry
and reuses it, and a miss with the table full folds a victim: an entry of an older epoch if there
is one, else the round-robin victim. In a slot whose response folds nothing, the first entry of an
older epoch is flushed. After an epoch change every slot therefore folds one old entry until none is
left, and a response never waits. The table takes a response in phase E and issues its fold in the
following phase D.

The fold pipeline reads FS0 on port 1 in phase D and writes it on port 0 in phase D of the next
slot. A fold takes the word of the fold of the same flow one slot ahead (its read is then not
issued), and any window or init write of its flow that falls between its read and its write.

The sweep reads FS0 on port 0 in phase E and writes it back in phase E of the next slot, one
flow per two slots, so a pass over 256 flows takes 512 slots. It writes back every word it reads,
restamped when the word is 24 or more intervals old. It skips the write-back of a flow that a fold
reads or writes in the phase-D cycle between, because that fold writes the flow anyway. A window or
init write takes the sweep's phase-E slot, and the sweep then reads the same flow again.

Hazards and bypasses
--------------------

Each of these is designed for and is checked by the Murphi models (``make model``) and by a
testbench run.

1. Same-queue dequeue in the next slot. The second dequeue's c3 is the first one's c5. The second
   takes the head from the first one's next pointer (with link forwarding), and its count and byte
   count from the first one's result. The flow compare, the 24-bit byte subtraction and the select
   fit in one cycle, in front of the DESC port-1 address.
2. Pick against an emptying dequeue. The pick at c1 uses the registered non-empty bits, corrected
   by the dequeue at c3 (which knows whether its count reaches zero) and by arrivals that join in
   the cycle before. A dequeue's count at c3 includes every join since its read, so the pick needs no separate term for arrivals.
3. Arrival and dequeue of one queue in flight, in either order. QS write-backs merge at write time:
   each write-back takes the newest word written to its queue since its own read and applies its
   own change (tail and count for a join, head, count and bytes for a dequeue).
4. An arrival into a queue that a dequeue empties. If the arrival joins after the dequeue's
   write-back, it sees count zero and becomes head. If it joins before, it links behind the old
   head, and the dequeue takes the link (forwarded or in the same cycle) as the new head. An arrival
   never links to a descriptor that has been freed.
5. Link write to T and head read of T in one window. The head read takes the new next pointer by
   forwarding. In the same cycle the link write is suppressed. The link and the head read meet
   exactly when the link comes from a join into the dequeue's own queue and one descriptor was left
   before that join, so the suppression is decided from the queue and the count without comparing
   the two addresses behind the bypass.
6. Two arrivals of one flow in consecutive slots. The second takes ``p``, ``prev`` and the PI
   interval state from the first's result in flight. A window or group write in between is ordered
   the same way, with the whole FS1 word, group included.
7. Two folds, or a fold and the sweep, of one flow in flight. The later one takes the earlier one's
   FS0 result, and the sweep skips a flow that the fold pipeline holds.
8. The sweep writes a flow's FS0 word in the cycle that an arrival reads it on the other port. The
   arrival takes the sweep's word.
9. Register access against traffic: a window access is an operation of the enqueue pipeline and
   meets traffic as an arrival would.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Instance
     - Use
     - Word
   * - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - QS0, QS1
     - queue state of 512 queues, index ``2 * flow + ll``
     - QS0 head 10, tail 10, count 11; QS1 bytes 24
   * - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - DESC0LO, DESC0HI, DESC1LO, DESC1HI
     - 1,024 descriptors, bank by index bit 9
     - LO next 16 (10 used), ecn 2, length 14; HI handle 24, tag 8
   * - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - FS0
     - flow rate word
     - avg 13, cur 13, stamp 6
   * - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - FS1
     - flow AQM word
     - ``p`` 16, group 4, ``prev`` 10, 2 unused

The next pointer takes byte lanes 0 and 1 of the LO word, so a link write is a masked write of those
lanes alone. The stored 48 bits of a descriptor are ``enq_desc[63:16]``, lanes 2 and 3 of LO and all
of HI.

FS0 keeps the completed-interval average and the current interval's bytes apart, so that a fold
that the hot-flow table makes early in an interval doesn't raise the rate that arrivals read in
that interval. Both fit in 13 bits because they are in units of 2\ :sup:`RATE_SHIFT` bytes, and the
stamp needs only 6 bits because the sweep keeps every stamp within 24 intervals plus one pass
(below). FS1 has no PI epoch: a 256-bit flip-flop map of the flows that have had their PI update in
the current PI interval is cleared at each PI boundary, so a sparse flow can't skip updates by
returning in the same interval modulo a small epoch. The map keeps the 4-bit count of its interval
and is cleared by the first arrival of a later one. It also lapses after two boundaries without
such an arrival, so the count can't alias after 16 quiet intervals. This needs PI intervals longer
than four core cycles, which every ``PI_LOG2`` gives at the DOCSIS tick rate.

Initialization needs only FS0 and FS1. The non-empty map (512 bits) and the free map (1,024 bits)
are flip-flops that reset, so QS and DESC words of unused queues and descriptors are never read.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - enqueue front
     - ``enqueue_front``
     - accept, format check, slot sequencing of arrivals and register operations, stage registers,
       join, drop FIFO and ``drop_`` port
   * - queue state
     - ``queue_state``
     - QS0 and QS1, write-time merge for both pipelines, non-empty map, AQM view
   * - descriptor store
     - ``descriptor_store``
     - DESC banks, free map and allocator, in-use count, descriptor and link writes, head read with
       forwarding
   * - AQM
     - ``aqm_decide``
     - rate floor, reciprocal, delay, ramp, coupling, random sequence, draw, drop or mark
   * - PI controller
     - ``pi_update``
     - FS1, PI map, same-flow forwarding, the PI arithmetic
   * - drain rate
     - ``drain_rate``
     - FS0, hot-flow table, fold pipeline, interval flush, sweep, rate roll for arrivals
   * - dequeue front
     - ``dequeue_front``
     - accept, pick sequence and weighted pick, response assembly
   * - registers
     - ``csr``
     - slot phase, timestamp register, parameter sets, channel map, counters, register operations,
       initialization, core side of the crossing
   * - AHB slave
     - ``ahb_slave``
     - hclk front end and the hclk side of the crossing
   * - wrappers
     - ``sram_512x32``, ``sram_256x32``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - kit macros and cells

Unit interfaces
~~~~~~~~~~~~~~~

Signals between units have these names at the top level. A signal marked cN is valid in cycle cN of
the operation that it belongs to.

Operation fields (``enqueue_front`` to the other units). The c1 fields are flops loaded at the
acceptance edge and held through c2. The c13 fields are loaded at the end of c12 and held through c14.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``op_valid_c0``, ``op_flow_c0``
     - 1, 8
     - the operation that enters c1 at the next edge (combinational, high only in phase-D cycles)
   * - ``op_valid_c1``
     - 1
     - an operation is in c1
   * - ``op_kind_c1``
     - 3
     - 0 arrival, 1 window read, 2 window write, 3 group write, 4 init write
   * - ``op_mem_c1``
     - 3
     - window macro (as address bits 14:12)
   * - ``op_flow_c1``, ``op_ll_c1``
     - 8, 1
     - flow and queue of an arrival; for a register operation, bits 7:0 of its word index and 0
   * - ``op_index_c1``
     - 9
     - QS index ``2 * flow + ll`` of an arrival, or the word index of a register operation
   * - ``op_wdata_c1``
     - 32
     - window write data; for a group write, bits 3:0 are the group
   * - ``op_malformed_c1``
     - 1
     - arrival breaks the format
   * - ``op_ecn_c1``
     - 2
     - ECN of an arrival
   * - ``op_epoch_c1``, ``op_pi_count_c1``
     - 6, 4
     - rate epoch and PI interval count of the acceptance edge (csr's outputs during c1, valid in
       c1 only)
   * - ``qs_read_c1``, ``desc_read_c1``, ``desc_hold_c1``
     - 1, 4, 4
     - QS and DESC port-1 reads of the c1 operation, decided in c0 against the writes of the
       operation then in c12; a held read is not issued and takes the c13 write's word
   * - ``op_valid_c13``, ``op_kind_c13``, ``op_mem_c13``, ``op_index_c13``
     - 1, 3, 3, 9
     - the operation in c13 (``op_valid_c13`` only in c13)
   * - ``op_data_c13``
     - 48
     - an arrival's stored part (``enq_desc[63:16]``, ECN 11 when marked), or the write data of a
       register operation in bits 31:0
   * - ``join_c13``
     - 1
     - the arrival in c13 joins its queue (after the descriptor check)

Every unit keeps its own stage registers for the fields that it needs later.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``view_count_c5``, ``view_bytes_c5``, ``view_c_empty_c5``
     - ``queue_state`` to ``aqm_decide``, ``pi_update``
     - AQM view (11, 24, 1 bits)
   * - ``fs1_group_c4``
     - ``pi_update`` to ``aqm_decide``
     - group after forwarding, held through c5
   * - ``rate_c4``
     - ``drain_rate`` to ``aqm_decide``
     - ``R``, 13 bits
   * - ``pi_dc_c9``
     - ``aqm_decide`` to ``pi_update``
     - classic delay unit of the arrival's own queue (``pi_update`` uses 0 for an L arrival)
   * - ``pi_p_c11``
     - ``pi_update`` to ``aqm_decide``
     - ``p`` after the update, or unchanged when none is due
   * - ``dec_drop_c12``, ``dec_mark_c12``, ``dec_group_c12``
     - ``aqm_decide`` to ``enqueue_front``
     - decision and group
   * - ``alloc_ok_c13``, ``alloc_index_c13``
     - ``descriptor_store`` to ``enqueue_front``, ``queue_state``
     - a descriptor is free, and its index; both stable from c12 to the end of c13
   * - ``deq_flow_c1``, ``deq_pick_valid_c1``, ``deq_pick_ll_c1``
     - ``dequeue_front`` to ``queue_state``
     - the request's flow and the queue picked in c1 (combinational)
   * - ``deq_ne_l_c1``, ``deq_ne_c_c1``
     - ``queue_state`` to ``dequeue_front``
     - non-empty bits of the flow's queues, corrected for the dequeue at c3
   * - ``head_valid_c3``, ``head_index_c3``, ``head_takes_link_c3``
     - ``queue_state`` to ``descriptor_store``
     - head read at dequeue c3 (the index through the same-queue bypass), and whether it takes
       the link write of this cycle
   * - ``link_valid_c14``, ``link_tail_c14``, ``link_to_head_c5``
     - ``queue_state`` to ``descriptor_store``
     - link write of the old tail at c14, and whether it targets the head of the dequeue at c5
   * - ``desc_next_c5``, ``head_data_c5``
     - ``descriptor_store`` to ``queue_state``, ``dequeue_front``
     - next pointer (forwarded) and stored part of the head descriptor at dequeue c5
   * - ``deq_fold_valid``, ``deq_fold_flow``, ``deq_fold_len``, ``deq_fold_epoch``
     - ``dequeue_front`` to ``drain_rate``
     - bytes of a descriptor response (c5)
   * - ``win_rvalid_c4``, ``win_rdata_c4``
     - each memory owner to ``csr`` (ORed)
     - window read data, in c4 (FS1 in c11, from the ``pi_update`` ports ``win_rvalid_c11`` and
       ``win_rdata_c11``); zero when not valid
   * - ``op_req``, ``op_ack``, ``op_kind``, ``op_mem``, ``op_index``, ``op_wdata``
     - ``csr`` to and from ``enqueue_front``
     - a register operation waits for a slot; ``op_ack`` pulses when it takes one
   * - ``phase_d``, ``core_run``
     - ``csr`` to all
     - phase D cycle, one register for each unit that reads it (all reset and toggled together, so
       that no single register drives the phase across the die); out of reset and initialization
   * - ``rate_epoch``, ``pi_count``
     - ``csr`` to fronts, ``drain_rate``, ``pi_update``
     - rate epoch and PI interval count of the registered timestamp
   * - parameter buses
     - ``csr`` to users
     - ``grp_*`` of 16 groups packed, ``channel_group`` of 64 channels packed, ``rate_log2``,
       ``pi_log2``, ``rate_shift``
   * - seeds
     - ``csr`` to ``aqm_decide``, ``dequeue_front``
     - ``aqm_seed_write``, ``pick_seed_write``, ``seed_value``; states back for reads
   * - ``weight_write``
     - ``csr`` to ``dequeue_front``
     - one bit for each group, high in the cycle that writes the group's weight from
       ``seed_value``, so that the registered compare takes the new weight at once
   * - counter events
     - fronts to ``csr``
     - ``cnt_enq_*`` at c13, ``cnt_deq_*`` at c5

Drop FIFO depth
~~~~~~~~~~~~~~~

An arrival is decided at c13, so up to seven accepted arrivals are undecided at any time, one per
slot. ``enq_ready`` is registered, which costs one more. The reserve is therefore eight entries.
With ``drop_ready`` high the FIFO drains one handle per cycle and receives at most one per slot, so
it never holds more than one. Sixteen entries keep the reserve with eight entries of slack for
``drop_ready`` stalls before ``enq_ready`` falls.

Cell count
~~~~~~~~~~

``HOT_FLOWS`` is 32, the RTL default, because at 32 the design comes nearest the planned 36,000
logic cells. The first synthesis of the full design (RTL of commit 8ebed14) was run at 16, 32 and
64 entries. The planned size counts logic cells as the sign-off size check does, without buffers
and tie cells, because the repair steps of the flow remove and add buffers.

.. list-table::
   :header-rows: 1

   * - ``HOT_FLOWS``
     - Cells
     - Buffers and ties
     - Logic cells
     - Flip-flops
     - Against 36,000
   * - 16
     - 36,328
     - 2,517
     - 33,811
     - 10,261
     - -6.1%
   * - 32
     - 38,905
     - 2,783
     - 36,122
     - 10,889
     - +0.3%
   * - 64
     - 43,870
     - 3,311
     - 40,559
     - 12,141
     - +12.7%

These are flat counts of standard cells, without the eight macros. They come from the flow's own
synthesis (ORFS ``do-yosys`` with ``flow/config.mk`` and the slow-corner libraries, as
``flow-synth`` runs it), with the size set by ``VERILOG_TOP_PARAMS="HOT_FLOWS 16"`` in the
environment. At 32 the netlist matches the flow's own synthesis cell for cell. The logic cells,
buffers and flip-flops are the figures that ``signoff run signoff/heather_aqm.toml --only size``
gives for each netlist. Note that with its buffers counted, the design at 16 entries would be the
nearest (36,328 cells).

The counts by unit come from ``make -f flow/flow.mk flow-units``, which maps each unit on its own
without flattening. For 16 and 64 entries the same script was run with ``-G HOT_FLOWS=16`` (or 64)
added to its ``read_slang`` line. Each count includes the unit's clock gates, synchronizers and
SRAM wrappers and leaves out the macros. The unit lines that ``flow-units`` prints leave out a
unit's submodules, so the table adds up the module counts of its report
(``build/flow/reports/units_base.txt``).

.. list-table::
   :header-rows: 1

   * - Unit
     - 16
     - 32
     - 64
   * - ``enqueue_front``
     - 2,539
     - 2,531
     - 2,530
   * - ``queue_state``
     - 6,164
     - 6,066
     - 6,164
   * - ``descriptor_store``
     - 5,535
     - 5,541
     - 5,535
   * - ``aqm_decide``
     - 3,976
     - 3,976
     - 3,976
   * - ``pi_update``
     - 3,792
     - 3,792
     - 3,792
   * - ``drain_rate``
     - 4,817
     - 7,825
     - 13,364
   * - ``dequeue_front``
     - 547
     - 547
     - 547
   * - ``csr``
     - 8,414
     - 8,420
     - 8,444
   * - ``ahb_slave``
     - 142
     - 142
     - 142
   * - ``reset_sync`` of ``core_rst_n``
     - 3
     - 3
     - 3
   * - ``heather_aqm`` itself
     - 33
     - 33
     - 33
   * - Total
     - 35,962
     - 38,876
     - 44,530

Only ``drain_rate`` follows the table size, by about 180 cells an entry. The other units move by
up to 100 cells between runs because ABC maps them differently. The sum by unit is above the flat
logic-cell count because the flat synthesis optimizes across unit boundaries, and because
``flow-units`` maps without the flow's list of cells not to use (393 of its cells at 32 are
``sky130_fd_sc_hd__lpflow_isobufsrc_1``).

Clocks, resets and test
-----------------------

``core_clk`` enters at the north edge next to the PLL keep-out. ``hclk`` is asynchronous to it.
``ahb_slave`` captures a transfer and hands it to ``csr`` by a four-phase request and acknowledge,
each through ``sync_2ff``. The held address, data and direction flops have no reset and are stable
while the request is high. ``csr`` copies them when it sees the request. A separate no-op request
has its own acknowledge. After ``hresetn`` the AHB side sends one no-op handshake before any
transfer, and ``csr`` answers it only once it has finished the transfer it was serving. The no-op
needs its own acknowledge because the core drops the acknowledge of that transfer one cycle after
raising it (its request is already low), and the AHB side could take that pulse for the no-op's
acknowledge and then the no-op's acknowledge for the next transfer's.

``core_rst_n`` is released through ``reset_sync`` in the core domain. The hclk side needs to know
that the core is in reset, and it takes that as data from a plain ``sync_2ff`` on ``hclk``, because
a reset synchronizer's asynchronous assertion, used as data, could be seen differently by
different flip-flops of the AHB state machine. The core's synchronizers of the request and the
no-op request have no reset, so that a request that is still high doesn't look low for two cycles
after a core reset and then look new. After its own reset the core ignores a request until it has
seen it low once. ``hresetn`` is released synchronously to ``hclk`` and resets the AHB-facing flops
directly, timed against ``hclk`` for recovery and removal.

Crossing paths carry ``set_max_delay -ignore_clock_latency`` of 12.0 ns with ``set_false_path
-hold``.

Scan is full scan with eight chains, shifted at 25 MHz in mode ``shift``: seven chains on
``core_clk`` and one on ``hclk``. No chain crosses a domain or ends on a synchronizer's first stage.
``scan_mode`` enables every clock gate, takes each reset directly from its port, and holds every
SRAM deselected. Clock gates are ``sky130_fd_sc_hd__sdlclkp`` behind ``clock_gate``, on register
groups with a common enable: parameter sets, hot-flow table entries, map words and counters.
While shifting, the tester holds ``scan_mode`` and ``scan_en`` high and both resets released
(``core_rst_n`` and ``hresetn`` high), because in scan mode either reset clears its chains
directly. Since no chain crosses a domain, the two shift clocks need no fixed phase. Mode
``shift`` times neither reset and keeps the crossing bounds of the functional mode.

Clock tree
~~~~~~~~~~

Each clock starts at a ``sky130_fd_sc_hd__clkbuf_16`` root buffer in the rows under its pin, so the
port drives no trunk. ``core_clk``'s root stands in the north row's east-end gap beside the keep-out.
Before the tree is built, the registers of each clock gate are split into groups that lie within
300 um of each other, and each group gets its own ``sky130_fd_sc_hd__sdlclkp_4`` at the centre of
its registers (``flow/pre_cts_clock.tcl``). The synthesized gates stood a mean 222 um and up to
1.7 mm from their registers, and the part of a gated branch below its gate then took 1.0 to 4.6 ns
at ss, which the tree builder padded into a spread of 2.9 ns. With gates beside their registers
that part takes 0.8 to 1.1 ns in every branch. After the tree, each SRAM clock pin is brought to
within about 0.1 ns of the capture flip-flops of its half-period read data, and clock pins over
0.22 ns at ss (150 ps at tt) get a buffer of their own (``flow/post_cts_clock.tcl``).

Hold repair after the tree, at a 0.1 ns margin at both corners, absorbs a clock spread of about
0.4 ns at ff (1.1 ns of late arrivals at ss) for about 570 delay buffers, 0.2% of the cell area.
The stock tree's 1.0 ns at ff (2.9 ns at ss) took 2,964 buffers (1.0%) and still missed hold by
14 ps. Most of these paths are scan links (Q to SCD) between branches, so the tree is kept within
about 0.4 ns at ff, beyond which each further short path between branches costs about one hold
buffer. These figures come from the first placement of the revised floorplan (run ``d1``), with
the stock tree and with this one, on placement parasitics. With QS0 and QS1 at the band's ends
(run ``r1``) the tree spreads 1.06 ns late over all registers, every port register lies within
0.43 ns of its clock's mean, and hold repair took 827 buffers; with the south strips' mouths kept
free as well (run ``x1``, the committed flow) the figures are 0.99 ns, 0.39 ns and 216 buffers.

The tree is not yet what the block needs. The builder takes clkbuf_16 for every buffer (2,253 in
``x1``), the late insertion delay at ss is 4.0 to 5.0 ns, 1,338 clock pins are over 150 ps at ss,
and the clock nets take about 3,600 of the 4,882 tracks by which the global route after the tree
overflows (runs/floorplan_ends.rst). Nearly all of that wire lies below the 622 clock gates, in
branches whose registers are spread over the strips beside QS0 and QS1 (about 280 of about 294 mm
of clock-net half-perimeter); the trunk to the gates takes about 16 mm. Splitting the groups
within 150 or 100 um by cloning gates met the clock slew on all but about 280 pins but raised the
overflow to 8,456 and 22,529 tracks through the clones' enable nets (runs ``x9``, ``x10``), so the
next change has to place each gate's registers closer to it.

First, flow/clock_resize.tcl (in flow/post_cts.tcl) takes each buffer below a clock gate down to the
smallest of clkbuf_2, 4, 8 and 16 whose loads stay within 0.16 ns at ss on the placement's estimate
(or within 5 ps of their slew before), and after the touch-up raises what the touch-up's splits
overload. On run ``n10`` the 2,089 branch buffers went from 49,967 to 30,213 um2, the clock report
before repair read the same skew as ``n7b``'s (0.990 against 0.996 ns over all registers), and
the router left 2,581 violations against 2,817 (review item RR-13, runs/clock_branches.rst).

Right after the tree, flow/post_cts.tcl runs the clock touch-up of eco/clock_balance.tcl on the
placement's parasitics, ahead of the repairs and the router (runs/pre_route_fixes.rst). It mends
three things that the builder leaves: a delay cell, at the centre of the gate's loads, on the
output of each clock gate whose port registers come more than 0.3 ns before the mean arrival (the
enqueue ring's gates came 0.46 to 0.71 ns early on run ``n4``; in run ``n6`` 16 gates went from
-0.38 to -0.63 ns to within 0.1 ns of the mean); a split of each leaf whose register clock pins are
over 0.17 ns at ss on that estimate, by a copy of its buffer that takes the far half of the sinks
(0.17 ns stands for about 0.235 ns routed, 1.05 to 1.37 times the estimate on ``n4``, and so for
about 143 ps at tt; 70 leaves in ``n7b``, mostly the CSR counters', which left no clock pin over
150 ps at tt, 125.8 ps at the worst); and a later clock on an SRAM port whose inputs miss setup
while its read data and its inputs' hold have slack, by no more than either less 0.3 ns (QS0 and
QS1 port 1 by 0.18 ns in ``n6`` and ``n7b``). Run ``n6`` had put a clkbuf_8 in front of the
slowest sinks instead, in two passes, and the second pass stacked a buffer on the first's: 323
pins over 150 ps (runs/pre_route_fixes.rst). The closure round after routing does not run it:
there, in runs ``n5b`` and ``n5c``, it and the round's repairs made hold, setup or slew worse
than ``n4``'s (runs/closure_eco.rst).

Two steps bring the late port registers to the mean. The tree builder gives the registers behind
no clock gate a tree of their own and balances it against the gated branches with a chain of
single-load clock buffers above its head; after the branch sizing those free registers came 0.33 ns
after the gated ones on the estimate at ss (4.845 against 4.510 ns). flow/clock_heads.tcl, right
after the sizing, moves the head's input up that chain to the stage that brings the two means
nearest, and takes the stages below out (one stage in run ``n13``: 4.635 against 4.480 ns). Then,
before routing only, the touch-up moves the clock pin of each gate whose port registers come more
than 0.3 ns after the mean up the tree by whole clock buffers (three gates in ``n13``, the dequeue
stage's request and response registers among them). On the estimate the port registers went from
-0.273 to +0.440 ns of the mean to -0.253 to +0.260 ns, and hold repair took 713 buffers against 909;
routed, the port-register skew at ss is 0.372 ns (run ``n14``; ``n10``: 0.694 ns; review item RR-14,
runs/clock_heads.rst).

After detailed routing the closure round (eco/eco_round.tcl) works on the routed database's own
extraction at ss and ff with the flow constraints at 12.6 ns. The setup repair at global route
may take out a repeater whose net the router then sends round a crowded channel, and the head
step takes the free registers' clock earlier than some paths into them allow; both show only on
the routed database. The round buffers each net over a slew or capacitance limit whose driver
has under 0.5 ns of setup slack, at its driver, but for nets with an SRAM pin, which it lists
(eco/critical_nets.tcl). It puts a delay cell of drive 2 or more before the clock pins of
registers on one clock net that are within 0.25 ns of a setup miss on its estimate, where the
paths out of them keep 0.3 ns, their inputs 0.03 ns of hold, port registers the skew window less
0.1 ns and the clock pins 0.2 ns of slew at ss with the new net's estimated wire
(eco/capture_clocks.tcl). Then it repairs setup by sizing, pin swaps and cloning, and hold, as
the stepping-B rounds do. Only the changed nets and the nets within 3 um of a changed cell are
routed again; their global routes take unlimited capacity but none over an SRAM, whose LEF leaves
li1 open, and a net routed again that still reaches into a macro stops the round
(eco/macro_crossing.tcl; review item RR-15).
On ``n13``'s route (run ``n16``) it touched 90 instances, moved the clocks of 30 ``find_bits``
registers on six leaves, and sign-off read setup -0.018 ns at ss over two endpoints, the
clock-pin slew at 130.1 ps at tt and the port-register skew at 0.375 ns, with no wire on FS0's
inner met1 (runs/closure_mends.rst).

Floorplan
---------

The core is 2200 x 1688 um, 10 um inside a die of 2220 x 1708 um. The 512x32 macro is 683.1 x
416.54 um and the 256x32 macro 479.78 x 397.5 um. Macros keep R0 or MX, because their supply pins
run north-south on met4 and the met5 straps cross them. Their obstructions cover met1 to met4, and
signals use only met1 to met4, so no signal crosses a macro. Six macros therefore stand in two edge
rows, and QS0 and QS1 stand at the two ends of the centre band between the rows. The logic forms one
connected region: a centre block as high as the band between QS0 and QS1, four strips above and
below them, and the gaps of the rows.

.. list-table::
   :header-rows: 1

   * - Row
     - Macros, west to east
     - Orientation
     - Port 0 (write) faces
     - Port 1 read data faces
   * - south
     - DESC0LO, DESC0HI, DESC1LO
     - R0
     - the south outer channel
     - the centre band
   * - band ends
     - QS0 (west end), QS1 (east end)
     - R0
     - the south strips
     - the north strips
   * - north
     - FS1, DESC1HI, FS0
     - MX
     - the north outer channel
     - the centre band

Only FS0 reads on port 0 (the sweep), so every edge-row write port faces outward and every read port
faces the logic. The sweep read data of FS0 is captured in the north outer channel at its pins. The
QS macros are read and written by both pipelines in every slot, so both their ports face the logic.
QS0's port 1 address pins (east edge) and QS1's port 0 control pins (west edge) face the centre
block. QS0's port 0 control pins and QS1's port 1 address pins face side channels of 30 um at the
west and east core edges, whose tapped rows hold the drivers of those 16 pins. The north row ends at
least 30 um west of the keep-out, so that FS0's port 1 address drivers and the ``core_clk`` root
buffer have tapped rows there.

QS0 and QS1 first stood side by side as an island in the middle of the band. Any vertical line
through the island was then crossed by 1,150 to 1,370 nets, which could only pass in the two 184 um
passages above and below it (about 1,120 met1 and met3 tracks), and every global route overflowed
by 37,000 to 43,000 tracks (runs ``d1`` to ``d6``, runs/floorplan_revision.rst). At the band's ends
the same nets cross the centre block over the whole band height (about 2,390 tracks), and only the
nets of the logic beside each macro pass its strips. The first global route of this arrangement
overflowed by 4,709 tracks (run ``e1``, runs/floorplan_ends.rst).

The macro placement script (``flow/macro_place.tcl``) finds the macros by name and places them from
the settings in ``flow/config.mk``. It sets each macro's top edge 0.8 um above a multiple of 6.9 um,
where the macro pins fall on the routing tracks, rounding the south row and the band's ends up and
the north row down.

The keep-out is a placement and routing blockage on every layer, the power grid included, 300 x
300 um at the north-east corner of the die.

Pins: ``enq_`` and ``drop_`` on the west edge and ``deq_req_`` and ``deq_rsp_`` on the east edge
of the centre band, ``ahb_``, ``hclk``, ``hresetn`` and ``ts_count`` on the north edge west of the
keep-out, ``core_clk`` on the north edge over the north row's east-end gap, and ``scan_`` and
``core_rst_n`` on the south edge. On the west and east edges the two descriptor buses (``enq_`` and
``deq_rsp_``) enter the south strips, nearer the three descriptor macros of the south row, and the
narrow buses (``drop_`` and ``deq_req_``) the north strips, where FS1 and FS0 read into the AQM and
drain-rate logic. With the descriptor buses in the north strips the first global route overflowed
by 4,709 tracks, and with them in the south strips by 3,947 (runs ``e1`` and ``e4``). Signals use
met1 to met4, and the power grid met4 stripes outside the macros and met5 straps over everything.

Rows and channels
~~~~~~~~~~~~~~~~~

The widths fix which macros stand in the rows. The south row holds three 512x32 macros (2,049 um of
2,200). West of the keep-out the north row has 1,910 um, which holds one 512x32 and two 256x32
macros (1,643 um). Two 512x32 macros therefore stand in the centre band.

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - um
   * - south row gaps (west end, two between, east end)
     - (2200 - 3 x 683.1) / 4, on the 0.46 um site grid
     - 37.26
   * - north row gaps, the east-end gap included
     - (1910 - 683.1 - 2 x 479.78) / 4, on the site grid
     - 66.70
   * - south outer channel
     - south row bottom (46.56) less the core edge, at least 30
     - 35.7
   * - north outer channel
     - core edge less the north row top (1663.70), at least 30
     - 33.6
   * - centre band
     - from the south row top (463.10) to the DESC1HI bottom (1247.16)
     - 784.1
   * - side channels, west and east
     - 30 from the core edge, on the site grid
     - 29.9 each
   * - centre block
     - QS1's west edge (1496.84) less QS0's east edge (723.12)
     - 773.7
   * - strips below and above QS0 and QS1
     - at least 180 below, top on the 6.9 um grid, and the rest above
     - 183.8 each

The strips are as high as the band allows on both sides. With a south strip of 140 um and a north
strip of 225 um the overflow did not fall at the north strips' mouths and rose at the south strips'
(6,196 tracks, run ``e2``). The north row stays in the order FS1, DESC1HI, FS0: with DESC1HI in the
west, its gap to FS1 opened at the mouth of QS0's north strip and the overflow rose to 13,394 tracks
(run ``e5``).

The outer channels hold the write-port drivers, the drivers of the read-address pins that the
macros have on their outer faces (two on each 512x32 and four on each 256x32 macro, 16 in all) and
repair buffers, so they are 30 um high.
At 50 um the routing budget found them at 35% and 58% of their tracks, and the 20 um taken from
each goes to the band.

The logic of each strip leaves it through its mouth, so global placement keeps the last 100 um of
the north strips free (at QS0's mouth and under FS0's east end) and a 60 x 100 um area of the centre
block beside QS0's north-east corner, leaving their tracks to the nets that pass. That took the
overflow of the first global route from 3,947 to 1,208 tracks (runs ``e4`` and ``e10``). After the
clock trees and hold repair the overflow then sat mostly in the south strips beside QS0's east end
and QS1's west end, on met1 and met2, so the last 100 um of the south strips there and a 60 x 100 um
area beside each of those two macro corners are kept free as well. That took the global route
after the tree from 5,598 to 4,882 tracks, and setup after repair at global route from -0.444 to
-0.222 ns at 12.2 ns (runs ``r1`` and ``x1``); the hottest tiles moved about 100 um further into
QS1's south strip rather than going away.

The detailed router resolves the south strips but not QS0's north-east corner: in the committed
flow's routed run ``r2`` 5,400 of the 8,626 violations left after eleven iterations lie within
300 x 200 um east of that corner, where the nets of QS0's north strip and of the north row's west
gap (FS1's read data, the AHB bus, ``hclk``) turn into the centre block, and where the trees of the
CSR parameter-set clock gates stand together. Keeping the corner and the mouths free of every
cell from detailed placement on (run ``y1``) moved the overflow into the centre block beside them
and raised it to 7,767 tracks, so the corner carries through-traffic that the floorplan has to
spread, not cells that can be moved. This is open (review item BE-1); the route stage is bounded
at eleven iterations so that it ends within a session.

Global placement is kept out of the outer channels, the row gaps, the side channels and the column
between FS0 and the keep-out by soft blockages, and after it an exclusive region over the row gaps
and the side channels (``flow/gap_fences.tcl``) keeps every later cell but the SRAM drivers and
taps out of them, so that the repair buffers of long nets are not legalized into a gap. The pocket
below the keep-out stays open.

Routing budget
~~~~~~~~~~~~~~

``make route-budget`` counts, from the placed database, the nets that must cross each gap, side
channel, strip and outer channel and the middle of the centre block, against the tracks there at
the global-route layer adjustments (met1 0.25, met2 0.2, met3 and met4 0.05). A passage passes at up
to 90% of its tracks. On the placement of run ``e4`` (runs/floorplan_ends.rst) every gap, channel
and the centre block pass, and the two north strips are just over:

.. list-table::
   :header-rows: 1

   * - Passage
     - Tracks at the shares
     - Nets at the worst cut
     - Ratio
   * - south row gaps, between macros
     - 97 and 98
     - 74 and 62
     - 0.76 and 0.63
   * - north row gaps, between macros
     - 171 and 172
     - 85 and 151
     - 0.50 and 0.88
   * - south row end gaps, west and east
     - 125 and 128
     - 12 and 7
     - 0.10 and 0.05
   * - north row west-end gap
     - 202
     - 33
     - 0.16
   * - north row east-end gap
     - 172
     - 31
     - 0.18
   * - side channels, west and east
     - 102 and 105
     - 14 and 16
     - 0.14 and 0.15
   * - QS0 strips, north and south
     - 562 and 559
     - 550 and 390
     - 0.98 and 0.70
   * - QS1 strips, north and south
     - 620 and 559
     - 568 and 491
     - 0.92 and 0.88
   * - centre block, at its middle
     - 2,392
     - 1,162
     - 0.49
   * - outer channels, south and north
     - 145 and 138
     - 93 and 97
     - 0.64 and 0.70

The north strips are fullest where they meet the centre block (QS0) and under the east end of FS0
(QS1), where the global route of ``e4`` also overflowed.

Power grid and routing tracks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid (``flow/pdn.tcl``) has met1 rails along the rows, met4 stripes outside the macros and met5
straps over everything, fed at the straps' ends. Each rail meets every met4 stripe of its supply in
a via stack, whose met2 pad (1.54 x 0.37 um) and met3 pad (1.58 x 0.33 um) lie at the rail's height.
That costs the signal layers more than the stripes' own width:

- met2: each stack blocks the four vertical tracks under its stripe.
- met3: the platform's horizontal met3 tracks lie at 0.34 + 0.68 k um, and the rails, every
  2.72 um from 10.88 um, lie half a pitch between two of them. A wire on either track beside a rail
  passes the pad at 0.025 um against met3's 0.3 um spacing, so both are blocked at every stripe of
  the rail's supply. With stripes of both supplies, a horizontal met3 wire that crosses two
  stripes can use only two of every four tracks. Global routing counts the pads as taking no
  track (its met3 capacity was 315,167 tracks with the platform's tracks and 315,089 with the
  tracks moved), so its routes planned on met3 capacity that detailed routing did not have.

Two changes follow. The route stage puts the met3 tracks on the rails' rows before detailed
routing (``flow/pre_detail_route.tcl``): a pad then lies on one track, and the tracks beside it keep
0.365 um, so one of every four is blocked. met1, met2 and met4 keep the platform's tracks, which
already lie best against the rails and stripes (on a rail or a stripe's axis each would lose one
more track). The met4 stripes of each supply stand 54.28 um apart (27.14 um before), so that a
stripe of either supply comes every 27.14 um: the grid dropped 0.43% at sign-off against the 3%
limit (run ``r2``), and a global route of ``r2``'s database after the tree, with the grid rebuilt at
the new pitch, overflowed by 2,894 tracks against 5,057, with 9% more met2 and met4 capacity. The
grid's own drop analysis on the same two databases (tt, the straps as feed) rose from 1.03% to
1.29% on VDD and from 1.13% to 1.24% on VSS. runs/grid_tracks.rst records both changes.

Outline
~~~~~~~

Utilization is the placed standard-cell area (with scan and repair, without taps, fill and decap)
over the core area less the macros and the part of the keep-out inside the core. The outline is
derived at RTL freeze (commit d75ac34), where the placement measured 678,316 um\ :sup:`2` of
standard cells (run ``c0`` in runs/outline_44.rst).

.. list-table::
   :header-rows: 1

   * - Area
     - Arithmetic
     - um\ :sup:`2`
   * - macros
     - 6 x 683.1 x 416.54 + 2 x 479.78 x 397.5
     - 2,088,656
   * - keep-out inside the core
     - 290 x 290, because the core lies 10 um inside the die
     - 84,100
   * - free area at 44%
     - 678,316 / 0.44
     - 1,541,627
   * - core
     - 1,541,627 + 2,088,656 + 84,100
     - 3,714,383

With the core 2200 um wide, that area gives a height of 1,688.4 um, so the core is 2200 x 1688 um
(3,713,600 um\ :sup:`2`, 1.30:1 for the die) and the die 2220 x 1708 um (3,791,760 um\ :sup:`2`,
under the 3,795,000 um\ :sup:`2` goal). The same cells fill 678,316 / (3,713,600 - 2,088,656 -
84,100) = 44.02% of it. The rows and sites trim the core to 2199.72 x 1686.4 um and the keep-out's
share to 289.84 x 288.16 um, so the free area is about 1,537,400 um\ :sup:`2` and the cells fill 44.1%.
The floorplan check (``make -f flow/flow.mk flow-check``) reports the placed figure. The first
outline, 2200 x 1700 um, gave 43.4% and was replaced.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - SRAM read, falling edge to capture (ss)
     - 4.90 ns at 12.6 ns and 4.71 ns at 12.2 ns for wire, clock skew and one multiplexer
       (estimates)
   * - SRAM address and mask pin transition
     - 75 ps
   * - same-queue dequeue loop
     - compare, 24-bit subtraction and select in one 12.2 ns cycle
   * - crossing bound
     - 12.0 ns
   * - IR drop
     - 3% of 1.8 V (54 mV) per rail, with 10 mW per 512x32 and 6 mW per 256x32 macro (estimates)
   * - macro power
     - 72 mW (estimate)

SRAM read
~~~~~~~~~

A macro's read data leaves after the falling edge of its clock and is captured at the next rising
edge by the flip-flop in its wrapper, so every read has half a period. The macros have a typical
Liberty view only, which every corner reads, so these figures are estimates.

.. list-table::
   :header-rows: 1

   * - Term (ns)
     - 12.6 ns
     - 12.2 ns
   * - half period
     - 6.30
     - 6.10
   * - read data after the falling edge, 0.53 plus the 10% macro derate
     - 0.58
     - 0.58
   * - setup uncertainty, 3% of the period
     - 0.38
     - 0.37
   * - setup of the capturing scan flip-flop (``sky130_fd_sc_hd__sdfxtp_1`` at ss)
     - 0.44
     - 0.44
   * - left for wire, clock skew and one multiplexer
     - 4.90
     - 4.71

The 0.53 ns is the 512x32 macro's figure at the largest load in its table (27.6 fF). A flip-flop
beside the pins and its wire load it with about 5 fF, which gives about 0.40 ns, and the 256x32
macro is 0.04 ns faster. The macro's own 0.103 ns setup time applies to its inputs at the rising
edge, not to this path.

SRAM pin transition
~~~~~~~~~~~~~~~~~~~

The macros' Liberty limits the transition at the address and mask pins (``addr0``, ``addr1``,
``wmask0``) to 0.04 ns. No kit buffer meets that at ss, even into the 6.9 fF pin alone, where a
``sky130_fd_sc_hd__buf_8`` gives 45 ps. These pins are held to 75 ps instead. A ``buf_8`` at ss
that drives the pin through 10 um of met2 or met3 (8 to 9 fF in all) gives 48 to 59 ps for input
transitions of 0.1 to 0.6 ns, and a ``buf_12`` gives 46 to 55 ps. The placement puts a ``buf_8``
within about 10 um of each of these 172 pins, so 75 ps leaves at least 16 ps for extraction. A
``buf_8`` reaches 75 ps at about 20 fF, which is about 60 um of met3 or 95 um of met2, so a
distant driver fails.

An SDC can set a transition limit only on a design, a port or a clock, so the 75 ps is carried
by the copy of the macros' Liberty that the flow reads (written by ``scripts/flow_views.py``).
``constraints/heather_aqm_func.sdc`` holds every net, these included, to 0.75 ns.

Verification
------------

The Murphi models in ``model/murphi`` check the queue protocol and the slot pipeline at two flows
and four descriptors. The reference model in ``model/`` computes the expected results from this
specification. The testbench in ``tb/`` is self-checking, and its run ``test=workload`` keeps an
arrival and a request in every slot and prints the throughput and latency figures.
