Stepping B on run r3
====================

``make eco-b ECO_BASE_VARIANT=r3 ECO_BASE_SIGNOFF=build/signoff/r3`` (14 threads) ran round 1 of the
timing ECO at 12.207 ns on the routed database of run ``r3`` (runs/grid_tracks.rst), with the
parasitics of its sign-off run. At the start the round read setup -1.574 ns (TNS -1,620.6 ns,
4,844 endpoints) at ss and hold +0.057 ns.

.. list-table::
   :header-rows: 1

   * - Try
     - Setting
     - Result
   * - 1
     - as committed before (setup repair with buffering and buffer removal)
     - repair_timing stopped with RSZ-0074 (net ``_21269_``: its global route reached 1 of 6 pins)
   * - 2
     - ``-skip_buffering``
     - RSZ-0074 on the same net
   * - 3
     - a fresh global route of every net before the repair
     - RSZ-0074 on the same net
   * - 4
     - the platform's met3 tracks during global routing and repair
     - RSZ-0074 on the same net
   * - 5
     - ``-skip_buffer_removal``
     - RSZ-0074 on ``u_queue_state.u_qs0.p0_wdata[3]``
   * - 6
     - ``-skip_buffering -skip_buffer_removal`` (committed)
     - repair ended: setup -1.218 ns and TNS -457.3 ns on estimated parasitics, hold +0.100 ns;
       383 of 49,568 instances touched (0.77%: 143 added, 240 resized, 168 moved, 116 of the added
       being clones and 3 hold buffers), 651 nets to route again; the detailed route then stopped
       in its first iteration with DRT-1231 (no access point on the reset pin of
       ``u_queue_state.g_map[11].bits_q[31]``, a net the round had not changed)
   * - 7
     - as 6, with every signal net of a cell within 3 um of a changed cell routed again (6,353 more
       nets; committed as ``ECO_NEIGHBOUR_UM``)
     - the detailed route passed its first iteration and was still running at
       the end of the writing: 51,044, 18,526, 15,844, 9,414, 7,088, 6,140, 5,387, 4,832, 4,463,
       3,877 and 2,778 violations after its eleven iterations, with fill, extraction and
       sign-off still to run

Tries 3 and 4 were not kept in the script. No round database, extraction or sign-off under
signoff/heather_aqm_b.toml exists from this session, so stepping B stays open in
signoff/pending. The repair's figures are the round's own estimates, not sign-off's.

Round 1 on run ``k1``
---------------------

``make signoff`` went on from the sign-off of run ``k1`` (runs/phase_and_adder.rst) to
``make eco-b``, which ran round 1 on its routed database with its sign-off parasitics, at 8
threads. At 12.207 ns the round read setup -1.510 ns (TNS -581.5 ns) at the start, with 2,975
clock nets and 2,370 clock buffers left as they were. Resizing, pin swaps and cloning took the
estimate to -1.066 ns (TNS -108.6 ns) with hold at +0.100 ns, and touched 583 of 49,211 instances
(1.18%: 91 added, 492 resized, 348 moved). The round routed 1,475 changed nets and 8,138 nets of
neighbouring cells again. Its detailed route had not ended when this record was written, so the
round has no database, extraction or sign-off, and stepping B stays open.
