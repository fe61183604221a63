=========================================================
Writeback slots and dequeue: the settle of the write port
=========================================================

The mend of the two faults of runs/2026-12-30-writeback-settle.rst: the
write port lost a writeback slot now and then under the line-rate load of
bench test ``wb_line_rate`` (99,998 of 100,000 blocks), and the departure
hold for waiting writeback reads took dequeue over the 64 queues 16i in
turn to 0.8596 and 0.8461 cells a cycle (test ``deq_line_rate``, at least
0.865). The RTL is that of f354dcc (cebcd11 only writes the slice's
capture count without a localparam).

Change
======

* The slices' output FIFO starts a block from idle ``SETTLE`` = 7 cycles
  late. Idle means no beat in the FIFO or its stage, no writeback read in
  either read queue and none in a bank's access stage. At line rate the
  write port then runs 7 cycles behind the issue and a read held back up
  to 8 cycles still reaches the stage in time.
* The top counts the settle as late beats: ``SLICE_BEATS`` 16, the
  in-flight write FIFO 8 blocks, the room up to 14 beats at the decide
  (6, the settle's 7 and one late beat). The output FIFO's sides hold 7
  beats of cell 0 and 8 of cell 1, and the writeback read queues, in the
  slices and in the staging mirror, 6 reads.
* The staging mirror's departure hold for waiting writeback reads starts
  a cycle later (``WAIT_OLD`` 2): a read that waits only for departures is
  chosen within 5 cycles of its command reaching the slice command
  register, where it was 4.
* The arrival and fill capture buffers go from 8 to 5 entries, with
  counts of 0 to 4 in the slices, the enqueue and the prefetch. An
  arrival's command reaches the slice 4 cycles after its data and a fill's
  2, and the slice reads the entry in the cycle after the command. This
  frees the 768 flops that the FIFO and the queues need within the slice's
  scan chains.
* The bench's HBM model takes a read of a queue's next ring slot as a ring
  read, never as a read again. A rewind's read of the next slot that reuses
  that slot's last tag had been taken for a read again (the weakness of
  the earlier record); on this RTL it failed job aged-256-5 of the sweep
  with "read of queue 928 ring index 6, expected ring index 5".

Choice of settle and hold
=========================

Bench binaries of scratch builds of the tree, seed 1 (``wb_line_rate``
over 200,000 cycles and with ``+wbl_window=1000000``, ``deq_line_rate``
plain and departure timing). The hold column is the wait, in cycles of the
mirror's age count, from which a waiting read holds its bank's departures
(1 is the RTL of 78e7d18, none is no hold).

.. list-table::
   :header-rows: 1

   * - Settle, hold
     - 200,000 cycles
     - 1,000,000 cycles
     - ``deq_line_rate``
   * - 6, 1
     - 100,000
     - not run
     - 0.8286, 0.8904
   * - 6, 2
     - 100,000
     - 500,000
     - 0.8672, 0.8520
   * - 6, 3
     - 100,000
     - 499,999
     - 0.9199, 0.8845
   * - 6, none
     - 100,000
     - not run
     - 0.8245, 0.8983
   * - 7, 2
     - 100,000
     - 500,000
     - 0.9002, 0.8861
   * - 7, 3
     - 100,000
     - 500,000
     - 0.9002, 0.8881
   * - 7, none
     - 100,000
     - 500,000
     - 0.9389, 0.8681

The settle of 6 ran with output FIFO sides of 7 and 7 and 6 capture
entries; with hold 3 it ran again with sides of 6 and 7 and 5 capture
entries, and gave the same three figures.
The settle of 7 with no hold gives the figures of the branch candidate
cacff48 to the last digit.

``make bench-throughput`` (170 jobs, 2,380 loads) ran on the settle of 6
with hold 3 and on the settle of 7 with holds 3 and 2. Each ended below
the Throughput table as stated on some rows (lowest figures):

.. list-table::
   :header-rows: 1

   * - Row
     - Stated
     - 6, hold 3
     - 7, hold 3
     - 7, hold 2 (tree)
   * - dequeue, 16 in turn
     - 0.607
     - 0.604
     - 0.606
     - 0.6067
   * - dequeue, 64 in turn
     - 0.831
     - 0.820
     - 0.816
     - 0.831
   * - prefetch, 32 in turn
     - 0.380
     - 0.380
     - 0.379
     - 0.3797
   * - prefetch, 64 in turn
     - 0.416
     - 0.410
     - 0.408
     - 0.4159
   * - dequeue, 256 random
     - 0.357
     - 0.356
     - 0.350
     - 0.3505
   * - prefetch, 256 random
     - 0.264
     - 0.264
     - 0.262
     - 0.2626

The tree takes the settle of 7, whose hold bound leaves three cycles for a
wait on the bank's staging where the settle of 6 leaves two (and lost one
block in 1,000,000 cycles with hold 3), and hold 2, which kept the
64-queue row. The other rows of the tree's sweep: dequeue 0.759, 0.979 and
0.976 over 32, 128 and 256 queues in turn and 0.318, 0.438, 0.528 and
0.720 to 16 to 128 random queues; prefetch 0.303, 0.489 and 0.488 in turn
and 0.159, 0.219, 0.264 and 0.360 at random; the fewest blocks written in
a window 9,999 (1,317 s at 5 jobs, 165 of 170 jobs pass). The five jobs
that fail are listed in limitation L8 and pending row
``bench/throughput``. What lowers them was not traced.

Function
========

On the tree's RTL: ``make bench-tests`` passes all four tests
(``wb_aged``, ``pair_line_rate``, ``wb_line_rate`` 100,000 of 100,000,
``deq_line_rate`` 0.9002 and 0.8861); ``signoff run --only
lock,design,bench`` passes at both levels (slice 15 of 15 bench items, top
16 of 16), with the workload run at 0.6664 cells, 0.5 blocks written and
0.3336 blocks fetched a cycle (0.4998 and 0.3330 before).

Scan
====

The slice holds 14,199 scan flops (14,397 before) on 24 chains of at most
592 (``make slice-place``, ``Scan chains 24, longest 592 flops (limit
600)``).

Slice layout
============

Built from an empty folder on a new machine with ``make slice-place
slice-final THREADS=8`` (the default of ``make signoff`` is 4 threads, so
a build at the default can differ), then ``make slice-views THREADS=4``.
Figures are the flow's own at SS unless named; the bank views are typical
only, so every slack is an estimate.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Other
   * - placement, after its repair
     - -48.7 ps (-190.2 ps before), u_output_fifo.data[11]
     - 16 min 13 s to here from synthesis
   * - tree, after its repair
     - -82.4 ps, 30 endpoints
     - hold repaired to +5.6 ps
   * - global route
     - -67.5 ps, 49 endpoints
     - 336 hold buffers
   * - detailed route
     - 
     - 40,863, 10,089, 8,515, 353, 2 and 0 violations, 35 min 27 s
   * - before the ECO
     - -85.9 ps, 16 endpoints, bank 0's macro through the writeback chain
       to u_output_fifo.data[11]
     - hold +0.1 ps at FF
   * - after the ECO
     - +11.7 ps, no endpoint failing
     - hold +9.9 ps at FF, route 0 violations; 92 cells resized (91 by
       threshold voltage), 148 hold buffers

``make slice-final`` took 1 h 22 min on 8 threads.

.. image:: images/2026-12-31-slice-settle.png

Sign-off
========

``signoff run signoff/htc_slice.toml -j 8 -D variant=base --record``
(signoff 1.6d, RTL of cebcd11, the slice bench before c092d67) on that
build::

    SIGNOFF PASS htc_slice-base: 27 passed; not applicable: frozen, antenna,
      rebuilt, levels, goals, faults, record
    pass setup/func/SS: 0.011745 ns (at least 0), g_bank[0].u_bank/g_read[1].select_entry[3]$_DFF_P_/QN to u_output_fifo.data[50]$_DFF_P_/D
    pass hold/func/FF: 0.009 ns (at least 0), arr_data[44] to u_arrival_buffer.g_entry[0].value[44]$_DFF_P_/D
    pass slew/func/TT: 37.211 ps (at most 60), g_bank[9].u_bank/g_entry[0].shift_data[30]$_DFF_P_/CLK; 0 of 14199 pins over
    pass all (mutants): 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
    pass control (mutants): 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

It wrote runs/signoff.csv: 57,300 synthesized cells (60,181 before),
setup +11.7 ps, hold +9.0 ps, 11,784.4 um2 of cells, 757,677 um of wire
and 84.38 mW. The two control survivors were the settle's own logic
(``settle_left[2]`` stuck at 0, and ``~writeback_went`` stuck at 1 in the
idle test), because the slice bench sent no writeback read. c092d67 adds
writeback reads to the slice bench with each beat expected in its cycle;
both mutants, built by hand into copies of the RTL, fail it, and
``signoff run signoff/htc_slice.toml -j 6 --only mutants`` at c092d67
reads 28 of 30 and 20 of 20 (162 s).

The project's own checks on the same database::

    FIGURE insertion_min_slow                 280.9        ps
    FIGURE insertion_max_slow                 356.4        ps
    pass   skew_slow                          75.6 ps within the slice (at most 80)
    pass   skew_fast                          79.7 ps within the slice (at most 80)
    pass   slvt_cells_pct                     3.26% of 64917 cells of htc_slice are SLVT (at most 25%)
    FAIL   utilization_pct                    55.47% of the core less macros and halos (45% to 55%, base)
    pass   utilization_pct                    50.61% of the core less macros and halos (45% to 55%, base)   (placed)
    SCAN SHIFT PASS: 24 chains, 1216 shift cycles, icarus

The routed utilization misses the 55% bound as the slice of 98f8848 did
(55.96%); it stays open in ``signoff/pending``.

Top
===

The top's synthesized netlist holds 13,894 flops (13,771 at e4b8de5; the
in-flight write FIFO's two more entries and the mirror's deeper read
queues), and its 24 chains hold at most 599 of 600 flops
(``make top-place``, ``Scan chains 24, longest 599 flops (limit 600)``).

``make top-synth top-place top-report THREADS=4`` ran twice on cebcd11
(estimates: placement parasitics, ideal clocks, typical-only bank views):

.. list-table::
   :header-rows: 1

   * - Slice views
     - Setup at SS
     - Hold
     - Worst path
   * - placed slice of this build
     - -213.1 ps, TNS -37.5 ns
     - +8.1 ps at SS, -1.1 ps at FF
     - the ring table's read-modify-write, macro to macro
   * - routed slice of this build
     - -262.3 ps, TNS -51.6 ns
     - +15.1 ps at SS, -1.1 ps at FF
     - the same, ``u_ring.g_pair[0].u_ring_table.g_bank[0]`` to
       ``g_pair[1]...g_bank[1]``

The second placement's bounded SLVT swap ends with 5,997 of 94,665 cells
SLVT (6.33%). Placements of one RTL have differed by 100 ps or more in
these paths (runs/2026-12-28-top-paths.rst), as these two do.

.. image:: images/2026-12-31-top-placed.png

``make top-cts top-tree-report top-grt THREADS=4`` on the second
placement (the tree took 36 min 23 s; estimates, placement parasitics at
the tree and global-route parasitics after it):

* tree: -269.6 ps and -76.5 ns at SS, hold +8.1 ps at SS and -8.2 ps at
  FF; every clk sink at 464.0 to 557.2 ps at SS (spread 93.1 ps), the
  slice pins at 206.9 to 210.6 ps, clock pin slew at most 28.0 ps on clk;
* global route: total overflow 0; -269.0 ps and -89.9 ns at SS, worst the
  enables of clock gate copies (``_159807__copy1/ENA``), hold -3.5 ps at
  SS and -25.8 ps at FF (TNS -1.27 ns).

The top was not routed in detail: its timing misses by 269 ps, and a
detailed route of an earlier top ran about two hours for its first
iteration alone. The last top taken to GDS is that of
runs/2026-12-26-top-route-5.rst.

After a7bd09d moved the settle count's declaration ahead of its use (so
that ``make icarus-check`` compiles, which it did not on 368b185 either),
``signoff run signoff/htc_slice.toml -D variant=base --only rtl,equiv``
passes on the signed build against that RTL (6 of 6 and 6 of 6), and the
bench binary of a7bd09d gives the same ``wb_line_rate`` and
``deq_line_rate`` figures. The CI dry run of a7bd09d passed in 13 min 55 s.

Not done
========

* The top's detailed route, DRC and whole sign-off on this RTL.
* Four Throughput rows below their stated figures (limitation L8,
  pending row ``bench/throughput``).
* The top's mutant draw in the CI dry run of 1ee20a7 (``.ci/run``, 13 min
  9 s, passed) keeps 29 of 30 and 18 of 20 in control logic; its new
  control survivor is ``slack_base >= -6'sd1`` read as ``>= -2`` in
  ``space_held`` (htc_writeback.sv:193), which offers a waiting head for
  the next cycle one beat too early while the write port is stalled. By
  reading htc_ring.sv (not run), the ring then gives that writeback slot
  to no reclaim or close op, which have only what the prefetch slots leave
  them. No test catches it yet (pending row
  ``mutants/htc/survivors``).
