DRC of the SRAMs' areas (make macro-drc)
========================================

Why the check is there
----------------------

signoff's drc runs the kit's sky130A_mr.drc on the GDS with the kit's SRAMs as black boxes, their
pins and metal (its help, section 'decks'). A fault between a shape of the layout and one of a
macro's own shapes that the black box leaves out, such as a via next to one of the macro's own
vias, is therefore not in its report. The base GDS of a ``make signoff`` of commit febc2a6 from a
clean checkout, on another machine, breaks two rules that way when the area is cut out of the
GDS, pin and fill shapes are counted as metal and the kit's deck runs on it:

- via.2 (via spacing 0.17 um) at (1651.773, 748.852) um, inside QS1, 154.9 um east and 102.0 um
  north of its south-west corner, where its LEF obstructs met1 and met2 over the whole macro;
- via3.2 (via3 spacing 0.2 um) at (1501.845, 653.325) um, on QS1's vccd1 ring corner, where the
  ring's met3 and met4 cross.

Run ``n16``'s sign-off, on the same flow, has no via rule among its 277 DRC markers.
signoff/pending keeps this as the ``tool:`` row ``macro_drc``, and ``make macro-drc`` stands in.

The check
---------

scripts/macro_drc.py reads the GDS with KLayout's Python module and, for each instance of a
``sky130_sram_*`` cell in the top cell, writes a cut of the instance's box with a 5 um margin:

- the macro whole, as a copy of its own cell tree, so that the deck's exclusions for the kit's
  SRAMs, which go by cell name (nwell.6, nsd and psd rules), hold as in a full run;
- every other shape in the box (cells, wiring, power grid) flat and clipped;
- pin (datatype 16) and fill (datatype 28) shapes on poly, li1 and met1 to met5 moved to the
  drawn datatype, the macro's own too.

It runs the kit's deck (front and back end) on each cut, two cuts at a time, carries each marker
to the cut's top cell through the report's cell references (the deck reports a marker in the cell
where it finds it, in that cell's coordinates), counts a marker given in a cell and its variant
once, and leaves out the markers within 1.5 um of the cut's edge, where clipping makes cells'
shapes narrow. Any other marker fails the check, as do a GDS without an SRAM, a deck run that
fails or leaves no report, and a report cell without a path to the top.

What was seen while it was written, each on this machine:

- The kit's 32x512 macro placed alone in a top cell: no marker (2 min at 4 threads). Cut flat,
  the same macro gave 14 front-end markers (nsdm.2, nwell.6, psdm.1 and psdm.2) of the rules
  that the deck leaves out in cells named ``*sky130_sram_*kbyte_*``; hence the copy of the
  cell tree.
- The placed database of run ``n17`` (below), streamed to GDS in a scratch folder: 24 nwell.2a
  markers, all in the first row above the south row's macros, where the gaps between cells'
  nwells are not yet closed by fill cells. The check is for a filled layout.
- ``make macro-drc-test`` (tests/cases/macro_drc_case.py, in CI): the kit's 32x256 macro alone
  passes; with a via3 placed 0.1 um from the macro's own via3 at its ring corner it fails with
  via3.2; with a met3 pin shape (datatype 16) 0.16 um below its outer ring it fails with m3.2.
  Two mutated copies of the check, one without the pin mapping and one that took every marker
  for an edge marker, passed on the bad cases, which the test would list as misses.

Run n17: the committed flow rebuilt, its route
----------------------------------------------

``n17`` is ``make flow-route`` (at commit febc2a6) and then ``make flow-final`` (at commit 2f5b6cd;
the commits between change no stage's input) in a clean build folder; its stages up to the route
have the inputs of run ``n13``'s. The detailed route at 14
threads gave the same eleven counts as ``n13``'s (71,602, 39,971, ... 3,102 and 2,665), in 2 h
10 min. The closure round then touched 90 of 49,690 instances (87 added, 3 resized), as on
``n16``, with none of its 1,893 rerouted nets reaching into an SRAM, and its route ended, at its
second attempt after DRT-1231 as on ``n16``, with ``n16``'s 2,433 router violations (its second attempt 1 h 44 min at
8 threads), and the flow wrote 6_final.gds from its database.

The route's database (5_route.odb, with fill cells) was written as DEF and streamed with the
flow's def2stream.py and LEFs in a scratch folder, and ``make macro-drc`` with that GDS found 161
markers in 8 cuts (16,191 edge markers left out), in about 8 minutes at two cuts of 3 threads:

===========  =====  =====  =====  =====  =====  =====  =====  =======
Macro         m1.2   m1.7   m2.2   m2.7   m3.2   m3.7   m4.2   via3.2
===========  =====  =====  =====  =====  =====  =====  =====  =======
QS1             54     13     20      7     24      1     23        1
QS0              0     10      1      0      4      0      0        0
DESC0HI          1      0      0      0      2      0      0        0
===========  =====  =====  =====  =====  =====  =====  =====  =======

- 85 markers lie more than 2 um inside a macro (80 in QS1), where its LEF obstructs met1 to
  met4: the router's leftover wires through the obstructions (signoff/pending,
  ``heather_aqm:routing:*`` and ``heather_aqm:lvs:*``). 25 lie inside QS1 within 2 um of its
  edge, and 51 outside QS1 and QS0 within 6 um of their edges. Whether each metal marker is
  also among the markers of signoff's drc, which checks spacing to the macros' metal, was not
  compared.
- The via3.2 marker is the one found in febc2a6's base GDS: the router's via3 of net8570 (the
  net of the slew buffer ``load_slew8579``, into ``u_descriptor_store.in_use[10]``'s scan input
  and three gates) at (1501.8, 653.38) um stands 0.11 um from QS1's own via3 at (1501.69,
  653.07) um. The net's met4 wire from there to y = 668.1 um lies on QS1's vccd1 ring on met4,
  and its met3 wire east along y = 653.48 um overlaps the ring's met3 by 0.03 um: a short to
  the supply that the bounded route left, of the kind that the LVS row lists.
- The via.2 fault of febc2a6's base GDS is not on this route.

The closure round's database (closure_1/eco.odb, from which the flow makes 6_final), streamed in
the same way, gives 99 markers (16,190 edge markers left out), with both faults of febc2a6's base
GDS:

===========  =====  =====  =====  =====  =====  =====  =====  =====  =======
Macro         m1.2   m1.7   m2.2   m2.7   m3.2   m3.7   m4.2   via.2  via3.2
===========  =====  =====  =====  =====  =====  =====  =====  =====  =======
QS1             22      9      8      6     19      1     17      1        1
QS0              0     10      1      0      4      0      0      0        0
===========  =====  =====  =====  =====  =====  =====  =====  =====  =======

- 40 markers lie more than 2 um inside QS1 or QS0, 19 inside QS1 within 2 um of its edge, and 40
  outside within 6 um of an edge.
- The via.2 fault is the router's via1 of net1391 (QS1's write-data pin ``din0[22]``, driven by
  the wire repeater ``wire1400``) at (1651.63, 748.85) um, 0.135 um from a via of QS1's bit-cell
  array; the net runs on met2 from y = 711.2 um up to it and on met1 west to x = 1629.0 um, 64
  to 102 um inside the macro, through its obstructions.
- The via3.2 fault is net8570's, as on the route before the round.
- 9 nets have a wire or via more than 2 um inside an SRAM: the list above but ``net2465``.

``make macro-drc`` on ``n17``'s 6_final.gds, as the flow's GDS step wrote it, lists the same 99
markers (9 min at two cuts of 4 threads).

Nets inside the macros
----------------------

A scan of the route's DEF (each wire segment's ends and middle, each via) finds 10 nets with a
wire or via more than 2 um inside an SRAM's box: 8 in QS1 (on met1 to met4), one in QS0 and one
in DESC0HI: ``_15654_``, ``chain_tree_net6189``, ``chain_tree_net6197``, ``fanout_tree_net896``,
``net1391``, ``net1747``, ``net2049``, ``net2465``, ``net8570`` and
``u_queue_state.qs_p1_addr[7]``. Within 0.3 um of the boxes' edges 575 nets have wires, nearly all
on met4 at the macros' pins. Whether these 10 nets' global routes cross the macros was not read.

What is not done
----------------

The faults are not mended: they are the route's leftovers at QS1's south-west corner and QS0's
north-east corner, which the routing row of signoff/pending describes, and no run has routed
those corners clean. Routing these nets again with no capacity over the SRAMs, as the ECO rounds
do for the nets that they change (eco/macro_crossing.tcl), was not tried: the incremental global
router does not route again a net whose pins did not change, and a detailed route of a round
takes two to three hours here. ``make macro-drc`` has not run on a stepping-B GDS, and the base's sign-off has not run on
``n17``.
