=======================================================
Design faults at the ports: four mended, two still open
=======================================================

Six faults were found at the ports of ``htc`` under legal input (one under
input from a faulty HBM controller). Each has a test of its own in the
top's bench, written from the interface and the specification, which was
run on the RTL before and after its mend. Four are mended on the RTL of
commit 212abf5. Its slice was routed, repaired and signed with slack
open, and its top placed and given its tree (section Layout on this RTL
and the list of open items).

Tests before and after
======================

The tests are in tb/htc_tb.sv. Each one was first run alone on the RTL of
fb87d1e (``make bench-tests``, seed 1), and the mended ones now run in the
design description's runs (signoff 1.6d bench, commit 212abf5, 16 of 16
items passed).

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Test (run)
     - Before the mend
     - After the mend
   * - ``drop_latency`` (``drops``)
     - 589 of 659 drops not reported 5 cycles after their ``enq_valid``
       (94 at 3 cycles, 495 at 4, 70 at 5)
     - passes; every run now holds each drop to exactly 5 cycles
   * - ``deadlock`` (``closes``)
     - request for queue 600 accepted at cycle 4,003 not served after
       3,000 cycles, 16 requests outstanding (part ``cap``); part
       ``defers`` stops at cycle 6,220; both stay stopped with a wait of
       30,000 cycles
     - passes, all three parts (26,901 cycles)
   * - ``stray_beats`` (``latency``)
     - assertion ``a_done_for_busy_tag`` for d = 1 to 3; with assertions
       off, cell 0 departs with the stray data for d = 1 to 4 and
       ``ERROR[3]`` stays clear for d = 1 to 3
     - passes for d = 1 to 8, seeds 1 to 5
   * - ``line_rate`` (``cache``)
     - 2,417 blocks written in 5,000 cycles over 128 queues (0.4834 a
       cycle)
     - passes: 0.4996 a cycle in the same window
   * - ``pair_fills``
     - assertion ``mirror_staging_full``; with assertions off ``ERROR[0]``
       and 24 cells with wrong data
     - not mended (limitation L3), still fails
   * - ``tails_under_load``
     - the request for queue 202 is the oldest for 300 cycles with 4
       requests outstanding
     - not mended (limitation L4), still fails

Mends
=====

The drop of an arrival that waited ``w`` cycles in the enqueue skid now
passes through ``2 - w`` more registers after E3, so every ``enq_drop``
comes 5 cycles after its ``enq_valid`` (22 flops; 813ea57).

The prefetch matches a response beat against a flag per tag that is set
at issue and cleared by the tag's last beat (``response_due``), in place
of ``tag_busy``, which the slices' ``fill_done`` releases several cycles
later (64 flops; 68782b0).

The deadlock was a cycle of waits: the writeback FIFO's head waited on the
defer store, on ``RELINK_CAP`` or on a retry that took its slot, each of
which waited on departures, and departures waited in request order behind
a request whose cell was in the FIFO. Every deferred half block came from
a close made while a completed block of its queue still waited for
writeback. The close check now sends the ring write index with each close,
and the enqueue makes a half block only while the queue's reservation count
shows no such block; a refused close is sent again once a block of the
queue reaches the new-first-block buffer. The defer store, its retries,
``RELINK_CAP`` and the third ring-table read candidate are gone (432 flops
removed, 60 added; 6a846ec), and limitations L5 and L6 with them. The
message model was changed to match (e52487a): ``make model`` passes its six
runs in 6 min 16 s and ``make model-faults`` catches all 8 faults. The
model before it had one defer entry, no ``RELINK_CAP`` and no retry
priority, and could not reach the deadlock.

The writeback lost a slot whenever a departure read held a writeback read
back and the issue found 6 beats in flight. The top now counts late beats,
and each lets one more beat be in flight, up to 4; the in-flight write FIFO
has 6 entries and the slice's output FIFO holds 5 beats of cell 0 and 6 of
cell 1 (2527ff8, d885c28, ad4b64d). The slice's flops rose from 14,014 to
14,397 in its synthesis, exactly 600 on each of its 24 scan chains, so one
more slice flop needs a 25th chain and new pins at both levels.

Figures
=======

The workload run now measures one arrival a cycle over 16 queues in turn
(5,000 cycles from cycle 3,000) and fails below 0.66 cells, 0.499 blocks
written and 0.33 blocks fetched a cycle::

    figures: bench_enq_cells_per_cycle=1 bench_deq_cells_per_cycle=0.6664
      bench_wb_blocks_per_cycle=0.4998 bench_pf_blocks_per_cycle=0.333
      bench_line_rate_deq_cells_per_cycle=0.9976
      bench_line_rate_wb_blocks_per_cycle=0.4996
      bench_line_rate_pf_blocks_per_cycle=0.4956

Over 20,000 cycles from cycle 9,300 (local build of the bench at 212abf5,
seed 1), in turn and to random queues whose next cell is at least 1,000
cycles old:

.. list-table::
   :header-rows: 1

   * - Queues
     - Dequeue, in turn
     - Writeback, in turn
     - Prefetch, in turn
     - Dequeue, random
     - Writeback, random
   * - 16
     - 0.6664
     - 0.5000
     - 0.3335
     - 0.3263
     - 0.5000
   * - 32
     - 0.8371
     - 0.5000
     - 0.4183
     - 0.4420
     - 0.4999
   * - 64
     - 0.9049
     - 0.4999
     - 0.4536
     - 0.5427
     - 0.5000
   * - 128
     - 0.9973
     - 0.4999
     - 0.4980
     - 0.7336
     - 0.4999
   * - 256
     - 0.9867
     - 0.4999
     - 0.4926
     - 0.4236
     - 0.4900

Against the same load at fb87d1e (runs/2026-12-27-line-rate.rst) the
dequeue rose at 32 and 64 queues (0.7922 and 0.8569 before) and the
writeback from 0.4855 to 0.4942 up to 0.4999 to 0.5000. The twelve runs
take 16.2 s together.

Mutant draws at 212abf5 (signoff 1.6d mutants): the top 28 of 30 and 19 of
20 in control logic (680 s at -j 5), the slice 28 of 30 and 20 of 20 (282 s
at -j 3). Coverage passes at both levels.

What is still open
==================

- ``pair_fills`` and ``tails_under_load`` fail (limitations L3 and L4).
  L3 needs a free list per bank pair with a cap on reads outstanding per
  pair; L4 needs a second copy of the open tails' block numbers in two
  more 128x64 register files with a per-queue flag in flops. Both change
  the plan's memories or free list, and neither was started.
- The write port still idles 1 to 3 cycles in 20,000 at line rate when a
  late beat comes, and that cycle is not made up (0.4998 in the workload
  window). With requests to random queues at 256 queues the writeback
  falls to 0.4900, because a reclaim locks the queue at the FIFO head.
- The top's control survivor, ``link_rf_next == op_head_tail`` held at 1,
  needs a reclaim probe of a list longer than two, which the base
  revision does not build.
- The slice of this RTL is not signed (section Layout on this RTL). The
  top placed on that slice's tree views reads -482.0 ps
  at SS (-57.1 ns) and +3.8 ps hold at FF, and -491.7 ps after its tree
  (``make top-cts-again``) with hold +18.6 ps at SS and +2.4 ps at FF,
  against -364.2 ps at placement for the RTL
  of e98f651 with the same flow (runs/2026-12-27-top-corners.rst); its
  worst path runs from a head-table read through a chain of 22 slew
  buffers into ``u_dequeue.d3_linkvalid``, and the cause of the 118 ps
  was not traced (estimates). The placement density after that tree is
  runs/images/2026-12-27-top-rtl-faults-cts.png (``make top-image
  TOP_IMAGE_STAGE=cts``).

Layout on this RTL
==================

The slice was built from an empty folder (``make slice-route THREADS=6``,
commit 434384e, the same RTL): -26.8 ps after its tree and -21.9 ps at its
global route with no overflow, against -9.0 and -20.7 ps for the slice RTL
before it. The detailed route went 41,301, 10,471, 9,005, 408, 13, 6, 6
and 0 violations (42 min, 14.5 GB). ``make slice-finish SLICE_ECO=1``
repaired it by sizing and 151 hold buffers, and its route, started again
once after DRT-1231, went 51, 2, 2 and 0::

    ECO setup_wns_slow_ps           -25.4        -11.1
    ECO setup_tns_ps                -97.8        -50.0
    ECO setup_failing                   9            6
    ECO hold_wns_fast_ps            -10.3         10.0
    ECO hold_failing                   39            0

The whole sign-off run (``signoff run signoff/htc_slice.toml -j 8
--record``, signoff 1.6d, commit 434384e) leaves slack alone open::

    fail setup/func/SS: -0.012448 ns (at least 0), wb_ready to
      u_output_fifo.g_cell[1].read_select[4]$_DFF_P_/D; 7 of 31195
      endpoints miss, by 0.05877 ns in all

Every other check passes, gatesim (24 of 24), DRC and LVS among them, in
18 min 22 s at -j 8 (SIGNOFF OPEN, 26 passed; open: slack).
``wb_ready`` arrives 840 ps into the cycle, and its net now loads the read
selects of the output FIFO's 5 and 6 entries through three buffers (75 ps
on the last), into a register clocked 44 ps ahead of the port's
reference. The picture is runs/images/2026-12-27-slice-rtl-faults-eco.png.

Weaknesses found and not mended
===============================

- A stray beat that comes after its tag has been issued again, but before
  the HBM has accepted that read, is still taken into the new block, since
  ``response_due`` is set at issue and not at acceptance.
- No bench run fills the slice output FIFO's cell-1 side to 6 beats with
  ``wb_ready`` low; the runs reach 12 beats in flight.
- Run ``deadlock``'s random part (the traffic that first showed the
  deadlock) passed on the RTL before the mend; only its directed parts
  failed there.
- A refused close is sent again later, and no test bounds that wait,
  because the interface specification gives a head miss no bound.
- The reclaim op's branch for a list longer than two is not reached by any
  run (the top's control survivor above).
- ``hbm_credit_return`` has no handshake, so a credit returned while the
  logic behind it is still in reset is lost; the interface specification
  asks the controller to return none in the first 8 cycles.
- The reset synchronizer's flops carry start values in the RTL, so the
  Icarus four-state check cannot see them unknown before their first
  clock edge.
