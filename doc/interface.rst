Heather-AQM interface
=====================

Heather-AQM keeps a low-latency (L) and a classic (C) descriptor queue for each of 256 service
flows, decides drop and mark for every arrival with a coupled dual-queue AQM, and answers the
channel schedulers' dequeue requests. This document gives what you see at the ports and registers,
with every number that a testbench needs to predict the block. Internal structure is in
``plan.rst``.

Clocks and slots
----------------

``core_clk`` runs the queue core, at 12.6 ns (79.36 MHz) in the base revision and 12.2 ns
(81.92 MHz) in stepping B. ``hclk`` runs the AHB front end at 20 ns and is asynchronous to
``core_clk``. Every signal of a port is sampled and driven on the rising edge of the clock in its
table below.

The core works in two-cycle slots. The first cycle of a slot is phase E (enqueue) and the second is
phase D (dequeue). ``enq_ready`` can be high only in phase-D cycles and ``deq_req_ready`` only in
phase-E cycles, so each port accepts at most one transfer per slot and the two ports never accept on
the same edge. You can see the phase from either ready, but you don't need it: hold ``valid`` and
wait for ``ready``.

In the rules below, ``t`` is the rising edge at which an enqueue is accepted (``enq_valid`` and
``enq_ready`` both high), ``u`` the edge at which a dequeue request is accepted, and "cycle n" is
the cycle that begins at edge n. Edge and cycle numbers count ``core_clk`` periods.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low, asynchronous assertion, released through a synchronizer
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock
   * - ``hresetn``
     - in
     - 1
     - hclk
     - AHB reset, active low, must be released synchronously to ``hclk``
   * - ``enq_valid``, ``enq_ready``, ``enq_desc``
     - in, out, in
     - 1, 1, 64
     - core_clk
     - arrivals from the classifier
   * - ``drop_valid``, ``drop_ready``, ``drop_handle``
     - out, in, out
     - 1, 1, 24
     - core_clk
     - buffer handles of dropped arrivals
   * - ``deq_req_valid``, ``deq_req_ready``, ``deq_req_channel``, ``deq_req_flow``
     - in, out, in, in
     - 1, 1, 6, 8
     - core_clk
     - dequeue requests from the channel schedulers
   * - ``deq_rsp_valid``, ``deq_rsp_tag``, ``deq_rsp_empty``, ``deq_rsp_desc``
     - out
     - 1, 6, 1, 64
     - core_clk
     - one response per request, no back-pressure
   * - ``ts_count``
     - in
     - 32
     - core_clk
     - DOCSIS timestamp, counts 10.24 MHz ticks
   * - ``ahb_sel``, ``ahb_addr``, ``ahb_trans``, ``ahb_write``, ``ahb_size``, ``ahb_wdata``, ``ahb_ready``
     - in
     - 1, 16, 2, 1, 3, 32, 1
     - hclk
     - AHB-Lite slave inputs (HSEL, HADDR, HTRANS, HWRITE, HSIZE, HWDATA, HREADY)
   * - ``ahb_readyout``, ``ahb_resp``, ``ahb_rdata``
     - out
     - 1, 1, 32
     - hclk
     - AHB-Lite slave outputs (HREADYOUT, HRESP, HRDATA)
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - both
     - scan; tie ``scan_en`` and ``scan_mode`` low in functional use

Every input bit is read except ``ahb_trans[0]``. The ready outputs and every other output come
straight from flip-flops.

Descriptor format
-----------------

``enq_desc`` and ``deq_rsp_desc`` use one layout. Bits 63 to 16 are the stored part, which the block
keeps unchanged except for a CE mark.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 7:0
     - flow
     - service flow, 0 to 255
   * - 8
     - ll
     - 1 for the low-latency queue, 0 for the classic queue
   * - 15:9
     - reserved
     - must be zero at enqueue, zero at dequeue
   * - 17:16
     - ecn
     - 00 Not-ECT, 01 ECT(1), 10 ECT(0), 11 CE
   * - 31:18
     - length
     - packet length in bytes, 1 to 16383
   * - 55:32
     - handle
     - buffer handle
   * - 63:56
     - tag
     - opaque, returned unchanged

An arrival with a reserved bit set or a length of zero breaks the format. It is dropped (its handle
is returned) and counted in ``FORMAT_DROPS``, and it changes nothing else, although it still
advances the AQM random sequence.

Enqueue
-------

An arrival is accepted at edge ``t`` and then passes these steps in order. The first one that drops
it ends the list.

1. Format check, as above.
2. Queue limit: the arrival is dropped when its queue's descriptor count in the AQM view (below) is
   at least the group's ``LIMIT``.
3. AQM: the arrival is dropped or CE-marked with the probability given under `AQM arithmetic`_.
   When the AQM hits an arrival whose ``ecn`` is not 00, the arrival is marked (``ecn`` becomes 11)
   and goes on; when ``ecn`` is 00, it is dropped.
4. Descriptor: the arrival is dropped when every one of the 1,024 descriptors is in use at cycle
   ``t + 13``.
5. Join: the arrival joins the tail of its queue at cycle ``t + 13``.

A dropped arrival's handle enters the drop FIFO at edge ``t + 13``; into an empty FIFO it is driven
on the drop port from that edge, so you sample it at edge ``t + 14``. Handles leave on the drop
port in the order in which their arrivals were accepted. ``drop_valid`` stays high until
``drop_ready`` is high at a rising edge.

The group of an arrival is the bonding group stored for its flow in FS1, as the arrival sees it
(see `Where requests meet`_). It selects the AQM parameters and the counters.

``enq_ready`` is low in a slot while any of these holds:

* the core is in reset or initializing (see `Resets`_),
* a register access borrows the slot (see `SRAM window`_),
* the drop FIFO (16 entries) has no more free entries than the accepted arrivals not yet decided,
  plus one.

A register access takes its slot whatever the drop FIFO holds.

While ``drop_ready`` stays high, the drop FIFO never holds ``enq_ready`` low, so one arrival is
accepted in every slot. No handle is ever lost.

Dequeue
-------

A request names a channel and a flow and is accepted at edge ``u``. It takes effect at cycle
``u + 1``, where the block picks a queue of the flow:

* Only one queue holds descriptors: that queue.
* Both hold descriptors: the L queue when the draw is less than ``W``, the group's ``WEIGHT``,
  else the C queue. The group is the channel's, from ``CHANNEL_MAP``. The draw is bits 7:0 of the
  pick sequence, which then advances by eight steps. A ``W`` of 256 or more always picks L. The
  sequence advances on every pick with both queues non-empty, whatever ``W``.
* Neither holds descriptors: the response has ``deq_rsp_empty`` set.

The head descriptor of the picked queue is removed and returned. The response is driven from edge
``u + 5``, so you sample it at edge ``u + 6``: the dequeue latency is 6 cycles, counted from the
acceptance edge to the edge at which the response is sampled.

.. list-table::
   :header-rows: 1

   * - Output
     - Descriptor response
     - Empty response
   * - ``deq_rsp_valid``
     - 1 for one cycle
     - 1 for one cycle
   * - ``deq_rsp_tag``
     - ``deq_req_channel``
     - ``deq_req_channel``
   * - ``deq_rsp_empty``
     - 0
     - 1
   * - ``deq_rsp_desc``
     - flow, ll of the picked queue, reserved bits zero, stored part as enqueued (with ``ecn`` 11 if marked)
     - flow in bits 7:0, all other bits zero

Responses leave in the order of their requests, one per request. The outputs hold their last values
while ``deq_rsp_valid`` is low.

Order and visibility
~~~~~~~~~~~~~~~~~~~~

Every queue change has a fixed cycle: an arrival joins at cycle ``t + 13`` and a dequeue takes effect
at cycle ``u + 1``. The two never fall on the same cycle, so the changes to one queue form one
sequence, and each dequeue sees exactly the arrivals that joined before it. **A dequeue accepted at
edge u sees an arrival accepted at edge t when u is at least t + 13.**

A dequeue takes the queue's head as it stands at cycle ``u + 1``, whatever operations are still in
flight inside the block. Back-to-back requests for one flow from different channels are served in
order with no gap: each sees the previous one's removal.

Drain rate
----------

Every descriptor response adds its length to its flow's dequeued bytes for the interval of the
timestamp at the request's acceptance. The block folds these bytes into a per-flow moving average
once per interval. The rate that an arrival uses is defined in `AQM arithmetic`_. The bytes of a
response reach the flow's FS0 word at a time that depends on the hot-flow table, whose number of
entries is ``HOT_FLOWS``, a parameter of ``heather_aqm`` (32, accepted from 16 to 64). The order
between a fold and a later arrival's rate read is free, except that every byte of an interval is
in FS0 before ``HOT_FLOWS`` + 32 slots have passed, counted from the edge at which the registered
timestamp enters the next interval. With ``RATE_SHIFT`` at 0 the rate ``R`` of the FS0 word after
the traffic stops is exact and independent of the table. The word itself can differ: when the sweep
restamps a word before its flow's bytes of the interval before are folded, the fold adds them to
``avg`` (``m >= 32``), which gives the same ``R``.

Timestamp and intervals
~~~~~~~~~~~~~~~~~~~~~~~

The block registers ``ts_count`` at every edge. An operation uses the value registered at its
acceptance edge. The rate epoch of an operation is bits ``I + 5`` down to ``I`` of that value,
with ``I`` = ``TIMING.RATE_LOG2``, so an interval is 2\ :sup:`I` ticks. The PI interval number of
an arrival increases by one whenever bit ``P`` (``TIMING.PI_LOG2``) of the registered timestamp
changes from one edge to the next, so a PI interval is 2\ :sup:`P` ticks. A change of
``PI_LOG2`` is no change of bit ``P``: the next PI interval begins when the new bit ``P`` changes.
A ``RATE_LOG2`` write leaves every FS0 word as it is, read under the new value. Write it with
traffic stopped, and wait 512 slots for the sweep before traffic resumes.

AQM arithmetic
--------------

All values are unsigned integers unless marked signed. ``floor`` rounds toward minus infinity.

AQM view
~~~~~~~~

An arrival accepted at edge ``t`` uses the descriptor count and byte count of its queue, and for an
L arrival whether its flow's C queue is empty, after every arrival that joined at cycle ``t + 1`` or
earlier and every dequeue that took effect at cycle ``t + 1`` or earlier. Arrivals still in flight
are not counted.

Rate
~~~~

FS0 holds the flow's rate word: ``stamp`` (6 bits), ``avg`` and ``cur`` (13 bits each), in units of
2\ :sup:`S` bytes with ``S`` = ``TIMING.RATE_SHIFT``. ``avg`` is the average up to the end of the
interval before ``stamp``, and ``cur`` the bytes folded for interval ``stamp``. For an arrival in
epoch ``e``, with ``n = (e - stamp) mod 64``:

* ``n = 0``: ``R = avg``
* ``n >= 1``: ``R = min(8191, floor(avg / 2) + cur) >> (n - 1)``

The steady value of ``R`` is twice the flow's bytes per interval. A fold of ``B`` dequeued bytes of
epoch ``t`` adds ``v = min(8191, floor((min(B, 2^24 - 1) + h) / 2^S))``, with ``h = 2^(S-1)`` for
``S > 0`` and 0 for ``S = 0``, to the word as follows, with ``m = (t - stamp) mod 64``. The hot-flow
table counts ``B`` in 24 bits, so a flow's bytes in one fold saturate at ``2^24 - 1``.

* ``m = 0``: ``cur = min(8191, cur + v)``
* ``1 <= m < 32``: the word first becomes ``avg = R`` as computed above for epoch ``t``,
  ``cur = 0`` and ``stamp = t``; then ``cur = v``
* ``m >= 32`` (bytes of an interval before ``stamp``): ``avg = min(8191, avg + v)``

The epoch sweep visits every flow once per 512 slots. Each FS0 window or init write delays it by up
to two slots, and a flow whose word a fold has read and not yet written is skipped at its visit,
because the fold writes it anyway. A word whose ``(e - stamp) mod 64`` is 24 or more becomes
``stamp = e``, ``avg = cur = 0``. Its ``R`` was already zero, so the sweep changes no arrival's
rate. Keep ``RATE_LOG2`` from 5 to 26: above 26 the epoch's bits run past bit 31 of ``ts_count``.
From 5 on, a pass takes less than five intervals, so no stamp falls 32 intervals behind, and a fold
never takes bytes of its own interval for bytes of an interval before the stamp.

Delay
~~~~~

Let ``Rf = max(R, FLOOR, 1)``, with ``FLOOR`` the group's, ``L`` the position of its leading one
(0 to 12), ``m = floor(Rf * 32 / 2^L) - 32`` (the five bits below the leading one) and
``T = floor(131072 / (32 + m))``. The queue delay in ticks of a backlog of ``b`` bytes is::

   delay(b) = min(2^24 - 1, floor(b * T * 2^(I + 1) / 2^(12 + L + S)))

An arrival uses ``b``, the byte count of its own queue in the AQM view. The classic delay in PI
units is ``dc = min(1023, floor(delay / 256))`` for a C arrival, and 0 for an L arrival whose C
queue is empty.

PI controller
~~~~~~~~~~~~~

FS1 holds the flow's base probability ``p`` (16 bits, 65535 is about 1), its group and the previous
classic delay ``prev`` (10 bits, in units of 256 ticks). An arrival performs a PI update when both
hold:

* it is a C arrival, or an L arrival whose C queue is empty in the AQM view,
* no earlier arrival of its flow in the same PI interval performed one.

An update computes, with ``e`` and ``de`` signed::

   e     = dc - TARGET
   de    = dc - prev
   delta = floor((ALPHA * e + BETA * de) / 16)
   p     = min(65535, max(0, p + delta))
   prev  = dc

While the C queue drains with only L arrivals, ``p`` holds its value. Malformed arrivals never
update. An update happens whatever the arrival's later outcome: an arrival dropped at the queue
limit still performs its update.

Probabilities and draw
~~~~~~~~~~~~~~~~~~~~~~

After the update, with ``K``, ``RAMP_MIN`` and ``RAMP_LOG2`` of the group and ``dl`` the delay of
an L arrival's own queue::

   coupled = min(65535, floor(p * K / 2))
   ramp    = 0                              if dl < RAMP_MIN
             65535                          if dl - RAMP_MIN >= 2^RAMP_LOG2
             (dl - RAMP_MIN) << (16 - RAMP_LOG2)   otherwise
   pl      = max(ramp, coupled)

The AQM random sequence is a 32-bit Galois LFSR: each step shifts the state right by one and, when
the bit shifted out was 1, XORs it with ``0x80200003``. An arrival takes ``r1`` = bits 15:0 and
``r2`` = bits 31:16 of the state at its acceptance, and the state then advances 32 steps. Every
accepted arrival advances it, malformed ones included. It resets to 1.

* An L arrival is hit when ``r1 < pl``.
* A C arrival is hit when ``r1 < p`` and ``r2 < p``, which has probability ``p^2``.

The pick sequence of the dequeue side is a 16-bit Galois LFSR with ``0xB400``, shifted right the same
way, reset to ``0xACE1``.

Descriptors in use
~~~~~~~~~~~~~~~~~~

A descriptor is in use from the cycle its arrival joins until cycle ``u + 9``, where ``u`` is the
acceptance edge of the dequeue that removed it. An arrival that would join at cycle ``t + 13`` is
dropped at step 4 when 1,024 descriptors are in use then.


Counters
--------

Every counter is 32 bits, wraps, and is cleared by ``core_rst_n``. A write sets it to the written
value, and wins over an event in the same cycle. An event during the write's transfer may be
counted before the write or after it.

.. list-table::
   :header-rows: 1

   * - Counter
     - Counts
   * - ``QUEUED[g]``
     - arrivals of group g that joined a queue
   * - ``MARKED[g]``
     - arrivals of group g that joined with a CE mark from the AQM
   * - ``DROPPED[g]``
     - arrivals of group g dropped at steps 2, 3 or 4
   * - ``DEQUEUED[g]``
     - descriptor responses to channels of group g
   * - ``FORMAT_DROPS``
     - arrivals dropped at step 1
   * - ``EMPTY_RESPONSES``
     - empty responses

Registers
---------

The registers are reached through the AHB-Lite slave. Every transfer must be a 32-bit word
(``ahb_size`` = 010) at an aligned address. Any other size or alignment, an address that is not in
the map, or an access while the core is in reset ends with an ERROR response. Reserved bits read as
zero and ignore writes, and a write to a read-only register is ignored. Values in brackets are reset
values.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x48510001
   * - 0x0004
     - ``STATUS``
     - RO
     - [0] initialization running
   * - 0x0008
     - ``TIMING``
     - RW
     - [4:0] ``RATE_LOG2`` (12), [12:8] ``PI_LOG2`` (17), [19:16] ``RATE_SHIFT`` (4)
   * - 0x000C
     - ``AQM_SEED``
     - RW
     - [31:0] AQM sequence state (1); a read returns the state at that time
   * - 0x0010
     - ``PICK_SEED``
     - RW
     - [15:0] pick sequence state (0xACE1)
   * - 0x0014
     - ``FLOW_GROUP``
     - RW
     - [7:0] flow, [11:8] group (0); a write moves the flow to the group, and a read returns the
       last value written
   * - 0x0018
     - ``FORMAT_DROPS``
     - RW
     - counter
   * - 0x001C
     - ``EMPTY_RESPONSES``
     - RW
     - counter
   * - 0x0040 + 4i, i = 0..7
     - ``CHANNEL_MAP[i]``
     - RW
     - group of channel 8i + j in bits 4j+3:4j (0)
   * - 0x0100 + 0x20g + 0x00
     - ``RAMP[g]``
     - RW
     - [15:0] ``RAMP_MIN`` in ticks (8192), [19:16] ``RAMP_LOG2`` (12)
   * - 0x0100 + 0x20g + 0x04
     - ``PI_TARGET[g]``
     - RW
     - [9:0] ``TARGET`` in units of 256 ticks (600)
   * - 0x0100 + 0x20g + 0x08
     - ``PI_GAIN[g]``
     - RW
     - [7:0] ``ALPHA`` (4), [15:8] ``BETA`` (84)
   * - 0x0100 + 0x20g + 0x0C
     - ``COUPLING[g]``
     - RW
     - [3:0] ``K`` in halves (4)
   * - 0x0100 + 0x20g + 0x10
     - ``WEIGHT[g]``
     - RW
     - [8:0] ``W`` (240)
   * - 0x0100 + 0x20g + 0x14
     - ``LIMIT[g]``
     - RW
     - [10:0] descriptors per queue (1024)
   * - 0x0100 + 0x20g + 0x18
     - ``FLOOR[g]``
     - RW
     - [12:0] rate floor in FS0 units (16)
   * - 0x0300 + 0x10g + 0x0, 0x4, 0x8, 0xC
     - ``QUEUED[g]``, ``MARKED[g]``, ``DROPPED[g]``, ``DEQUEUED[g]``
     - RW
     - counters
   * - 0x8000 to 0xFFFC
     - SRAM window
     - RW
     - see below

The reset values give the defaults of RFC 9332 (DualQ Coupled AQM) in the block's units: a ramp from
800 us over 400 us, a 15 ms classic target, and a coupling factor of 2. ``ALPHA`` and ``BETA`` are
the RFC's gains of 0.16 and 3.2 per second of delay error, expressed in sixteenths of one LSB of
``p`` per 25 us delay unit.

SRAM window
~~~~~~~~~~~

Address bits 14:12 select a macro and bits 11:2 the word.

.. list-table::
   :header-rows: 1

   * - Bits 14:12
     - Macro
     - Words
     - Word layout
   * - 0, 1
     - QS0, QS1
     - 512, index ``2 * flow + ll``
     - QS0: [9:0] head, [19:10] tail, [30:20] count; QS1: [23:0] bytes
   * - 2, 3
     - DESC0LO, DESC0HI
     - 512, descriptors 0 to 511
     - LO: [9:0] next, [17:16] ecn, [31:18] length; HI: [23:0] handle, [31:24] tag
   * - 4, 5
     - DESC1LO, DESC1HI
     - 512, descriptors 512 to 1023
     - as above
   * - 6
     - FS0
     - 256, index flow
     - [12:0] avg, [25:13] cur, [31:26] stamp
   * - 7
     - FS1
     - 256, index flow
     - [15:0] p, [19:16] group, [29:20] prev

A word index past the end of its macro (512 or more for QS and DESC, 256 or more for FS0 and FS1)
gives ERROR. The queue-state words of an empty queue (the
block keeps emptiness apart from QS) hold stale values. Unused bits are written as zero, except
bits 15:10 of a DESC LO word, which keep what a window write gave them until the block writes that
word's next pointer.

Each window access, and each ``FLOW_GROUP`` write, borrows one enqueue slot (one that ends with
ERROR borrows none): ``enq_ready`` is low in that slot, and the access passes down the enqueue
pipeline in its place. An FS1 window read returns the word as an arrival accepted in that slot would
use it, with every update of an earlier slot. A QS or FS0 window read returns the stored word after
every write that reached the macro by the read's second cycle, so on a queue or flow with operations
in flight it can miss the last few slots' updates, and the order is free: read them when the queue
or flow is quiet. A ``FLOW_GROUP`` write or an FS1 window write is ordered with the arrivals by
slot: arrivals accepted earlier keep the old word for their own decision and never write the old
group back, and arrivals accepted later see the new word. A window write to QS, DESC or FS0 while
traffic uses that word leaves the word's final value free: stop the flow first. On a quiet queue the
written QS and DESC words take effect: later arrivals and dequeues use them as written. Window
accesses wait while the core initializes.

AHB transfer timing
~~~~~~~~~~~~~~~~~~~

An IDLE or BUSY transfer gets a zero-wait OKAY. Every other transfer is wait-stated while the
request crosses to ``core_clk`` and back, so expect a data phase of 6 to 12 ``hclk`` cycles per
transfer, more for a window access. A write takes ``ahb_wdata`` in its data phase, which begins in
the cycle after the address phase, so hold it until ``ahb_readyout`` is high, as AHB requires. An
ERROR response takes two cycles: ``ahb_resp`` high with ``ahb_readyout`` low, then both high.
``ahb_readyout`` is high during and after ``hresetn``.

Resets
------

``core_rst_n`` alone
  While it is low, ``enq_ready``, ``deq_req_ready``, ``drop_valid`` and ``deq_rsp_valid`` are low,
  every queue is emptied and the handles that the queues and the drop FIFO held are not returned.
  Registers, counters and both random sequences return to their reset values. The AHB side keeps
  running: a transfer waiting on the core ends with ERROR, and every new transfer gets ERROR until
  the release has passed the AHB side's synchronizer, two to three ``hclk`` cycles after
  ``core_rst_n`` rises. Hold ``core_rst_n`` low for at least two ``hclk`` cycles, so that the AHB
  side sees every core reset. After the release the core initializes every FS0 and FS1 word (FS0 to
  ``stamp`` = current epoch and zero, FS1 to zero). Both request ports stay not ready until it
  ends, and ``STATUS[0]`` is high meanwhile: ``deq_req_ready`` is first high in cycle ``r + 515``,
  where ``r`` is the first ``core_clk`` edge at which ``core_rst_n`` is high. The first request is
  accepted in the first slot after it, and so is the first arrival, unless a window access that
  waited takes that slot.

``hresetn`` alone
  The core keeps running and every register keeps its value. The AHB side returns to idle with
  ``ahb_readyout`` high. A transfer that the core has already started completes there. Any other
  transfer in progress is discarded. After the release, the AHB side first completes one no-op
  handshake with the core, which consumes the acknowledge of a transfer that the core was still
  finishing, and only then passes on a transfer. A transfer in the first cycle after the release is
  accepted and wait-stated until then, and completes normally: a register access other than a
  ``FLOW_GROUP`` write has a data phase of at most 23 ``hclk`` cycles. A window access or
  ``FLOW_GROUP`` write that the core was still finishing makes it longer by less than that access's
  own data phase, and one that waits for initialization holds it until initialization ends.

Both resets together act as each alone.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - Arrival and dequeue of one queue
     - ordered by their fixed cycles (join at ``t + 13``, dequeue at ``u + 1``)
   * - Two dequeues of one queue in consecutive slots
     - the second takes the next descriptor; both see each other's order exactly
   * - Dequeue of the last descriptor while an arrival for that queue is in flight
     - the dequeue returns it; the arrival becomes the head and only descriptor
   * - Two arrivals of one flow in consecutive slots
     - the second sees the first's PI update (``p``, ``prev``) and its PI-interval state
   * - A dequeue of a flow and an arrival's rate read
     - the order is free (see `Drain rate`_)
   * - ``FLOW_GROUP`` or FS1 window write and arrivals of that flow
     - ordered by slot, as under `SRAM window`_
   * - QS, DESC or FS0 window write and traffic on that word
     - free; stop the flow first
   * - Window read and traffic
     - FS1: the word as an arrival in that slot uses it; QS and FS0: free while operations are in
       flight
   * - Counter write and an event in the same cycle
     - the write wins
   * - ``AQM_SEED`` or ``PICK_SEED`` write and traffic
     - operations accepted after the write completes on AHB use the new state; one accepted while
       the write is performed may use either
   * - Parameter write and traffic
     - arrivals and requests accepted after the write completes use the new value; one in flight may
       use either value of each field, and the new value takes effect in acceptance order
   * - Arrival when every descriptor is in use
     - dropped at step 4 (see `Descriptors in use`_)
   * - Each reset and traffic
     - as under `Resets`_
