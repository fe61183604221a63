=======================================================
Writeback slots and dequeue: a settle of the write port
=======================================================

Two faults of the RTL of 78e7d18. Under the line-rate load of bench test
``wb_line_rate`` (one arrival a cycle round robin over the 256 queues 4i,
requests in turn from cycle 6,000 in the departure timing) the write port
wrote 99,998 of 100,000 blocks over the 200,000 cycles from cycle 9,300, so
a writeback slot was still lost now and then. And the departure hold for
writeback reads that wait, with the read threshold of three staged writes,
took dequeue over the 64 queues 16i asked in turn (first request 6,000,
window from 9,300) to 0.8596 cells a cycle in the plain timing and 0.8461
in the departure timing, against 0.8659 and 0.9454 on the RTL of 1421af9,
before that mend.

Cause
=====

A writeback read that is held back two cycles or more leaves the write
port without a beat in a cycle in which it was due. At line rate the port
carries one beat a cycle, the writeback's own rate, so that cycle is never
made up; the top's late-beat room only kept the ring issuing, and it was
built up only by such losses. The reads are held by departures of their
bank, which take the bank first, and by the bank's staging at four writes
or more. The waits were measured in a copy of the staging mirror with a
trace of each read's wait (a scratch build, not in the tree), over the
1,000,000 cycles of ``wb_line_rate +wbl_window=1000000``:

.. list-table::
   :header-rows: 1

   * - Schedule
     - Reads held 4 cycles or more
     - Longest hold (by departures, by staging)
     - Blocks written of 500,000
   * - 78e7d18 with the schedule of 1421af9 (threshold two writes, no
       hold for waiting reads)
     - 433
     - 8 (8, 8)
     - 499,954
   * - 78e7d18 (threshold three, hold from a read's third cycle)
     - 332
     - 6 (6, 5)
     - 499,998
   * - 78e7d18 without the hold for waiting reads
     - 359
     - 7 (7, 6)
     - 499,977

The 64-queue dequeue of the same load set reads 0.9042 to 0.9329 over the
two timings without the hold, so the hold is what cost dequeue there. No
rule of the schedule
bounds a read's hold: a read waits while departures of its bank come in
consecutive cycles.

Candidate mend, not in the tree
===============================

The mend below was written and run on a branch of 78e7d18 (commit cacff48)
and is not in the tree, because the slice has no scan room for it (section
Scan). The slices' output FIFO starts a block from idle (no beat held, no read
commanded or waiting in the slice) ``SETTLE`` = 7 cycles late, counted from
its cell 0 read command. The write port then runs 7 cycles behind the
issue while the load lasts, and a read held back up to 8 cycles still
reaches the port in time. The top counts those cycles as late beats, so the
room grows to 13 beats in flight at the decide and up to 14. Beats in
flight after an issue go from 12 to 16, the in-flight write FIFO from 6 to
8 blocks, each side of the output FIFO to 8 beats, and each writeback read
queue, in the slices and in the staging mirror, from 4 to 8 reads, so that
reads behind a held one do not stop the issue. The mirror's departure hold
for waiting writeback reads is removed. The slice bank's read threshold is
unchanged.

The settle was chosen from runs of the same RTL with other values (bench
binaries of scratch builds, seed 1):

.. list-table::
   :header-rows: 1

   * - ``SETTLE``
     - ``wb_line_rate`` 200,000 cycles
     - 1,000,000 cycles
     - ``deq_line_rate`` plain, departure
   * - 0
     - 99,995
     - not run
     - 0.9042, 0.9019
   * - 4
     - 100,000
     - not run
     - 0.8972, 0.8714
   * - 6
     - 100,000
     - 499,999
     - 0.9631, 0.8891
   * - 7
     - 100,000
     - 500,000
     - 0.9389, 0.8681
   * - 8
     - 100,000
     - not run
     - 0.8787, 0.8467

Dequeue over 64 queues moves by several hundredths between neighbouring
settles with no trend, as it does between neighbouring first-request
cycles (specification, section Throughput), so 7 is the settle that meets
both tests here, not a bound with margin: the departure timing passes by
0.0031.

Tests
=====

Both tests are in the bench and fail on the RTL of the tree; they stay in
as listed misses (limitation L8, pending rows ``bench/wb_line_rate`` and
``bench/deq_line_rate``). ``wb_line_rate`` now requires exactly 100,000 blocks in its 200,000-cycle
window, with no allowance for the window's ends, since at line rate the
port ends a block in every second cycle; its watchdog follows
``+wbl_window``. New test ``deq_line_rate`` runs the 64-queue load in both
timings and requires 0.865 cells a cycle. With the new bench, on the RTL
of 78e7d18: ``wb_line_rate`` 99,998 blocks, FAIL; ``deq_line_rate`` 0.8596
and 0.8461, FAIL. On cacff48: 100,000 blocks, and 0.9389 and 0.8681, both
PASS, and ``make bench-tests`` (``wb_aged``, ``pair_line_rate``,
``wb_line_rate``, ``deq_line_rate``) passes there.

HBM model (weakness, not changed in the tree)
=============================================

``make bench-throughput`` with a settle of 8 failed one job (line_rate,
256 queues, random set 9, aged) with "read of queue 148 ring index 5,
expected ring index 4". The trace of queue 148: first reads of slots 3 and
4, a rewind's read of slot 3 with tag 7, the rewind's read of slot 4 with
tag 19, which was also the tag of slot 4's first read, then slot 5. The
model took the read of slot 4 for a read again, left its ring order at 4
and failed the read of 5. The RTL's reads were in ring order throughout.
On cacff48 the model counts a read of the queue's next slot as a ring read,
never as a read again, and the same job passes with a settle of 8. The
tree's model is unchanged, and no load of the tree's RTL is known to meet
this case.

Throughput table on the candidate
=================================

``make bench-throughput`` on cacff48 (170 jobs, 8 at a time, 898 s; the
bench was built before the comment and bench-constant edits of that
commit): every job ran to its end with no error other than figures below
the table as it stands. Its lowest figures against those of 1421af9 and of
49c6d01 (the table's):

.. list-table::
   :header-rows: 1

   * - N
     - Dequeue in turn, 1421af9 / 49c6d01 / cacff48
     - Dequeue random, 1421af9 / 49c6d01 / cacff48
     - Writeback fewest blocks, in turn / random
   * - 16
     - 0.603 / 0.607 / 0.606
     - 0.317 / 0.317 / 0.318
     - 10,000 / 10,000
   * - 32
     - 0.761 / 0.759 / 0.759
     - 0.442 / 0.434 / 0.441
     - 10,000 / 10,000
   * - 64
     - 0.827 / 0.831 / 0.822
     - 0.523 / 0.524 / 0.528
     - 9,998 / 10,000
   * - 128
     - 0.983 / 0.976 / 0.982
     - 0.726 / 0.716 / 0.726
     - 9,999 / 9,999
   * - 256
     - 0.977 / 0.975 / 0.977
     - 0.367 / 0.357 / 0.350
     - 9,997 / 10,000

Every writeback window below 10,000 blocks starts in cycle 9,000 or 9,001.
Five dequeue rows of the candidate stay below the figures of 1421af9: 32,
64 and 128 queues in turn by 0.002, 0.005 and 0.001, and 32 and 256 random
queues by 0.001 and 0.017. While the port runs behind, each block reaches
HBM 7 cycles later and its queue becomes eligible for a prefetch of it that
much later; whether that is what takes the 256-queue random row down was
not traced.

Scan
====

The candidate adds 747 flops to the slice: 640 for the output FIFO's five
more entries of 128 bits, 96 for the read queues' four more entries of 12
bits each, and 11 for the settle count, the reads pending and their flag.
The CI dry run of the candidate (``.ci/run`` with an empty HOME,
``CI_CORES=4``, 12 min 33 s) failed the slice's floorplan check::

  FAIL   scan-chains            longest chain 631 flops (at most 600), 15144 of 15144 scan flops on chains

The slice's 24 chains hold 14,397 flops on the tree's RTL (``pass
scan-chains longest chain 600 flops``, CI dry run of 468387d, whose RTL is
that of 78e7d18), so they have
room for 3 more. The requirements allow at most 600 flops a chain, and a
chain more would change the slice's pins. A settle within the slice's
present FIFO of 12 beats allows a lag of 4 cycles at most, which covers
reads held up to 5 cycles; under the schedule of 78e7d18 a read was held 6
cycles once in 1,000,000, and without the departure hold for waiting reads
7 cycles 6 times. A mend therefore needs flops freed in the slice, a read
schedule that holds reads no longer than the lag that its FIFO allows, or
a FIFO that the reads wait for.

The last was tried on a second branch, within the slice's flop count: the
output FIFO kept at 12 beats, a read of a cell taken only while the reads
of that cell chosen before the cycle, less the beats of that cell that the
port accepted before the cycle before, stay below that cell's side (the
staging mirror keeps the same count a cycle ahead), one read queue of 8
blocks with a read pointer for each cell in place of the two queues of 4
reads, the settle of 7 cycles, and no departure hold for waiting reads.
The slice's flops fall by 2. ``wb_line_rate`` wrote 99,999 of 100,000
blocks, and ``deq_line_rate`` read 0.8229 and 0.8968, so both fail: with
reads held back by the FIFO's room, a side of 5 or 6 beats leaves a read
about as little slack as a lag of 4 to 6 cycles. A first form of that
count, with the stage's loads in place of the port's acceptances, let the
mirror run a cycle behind the slices' choices and stopped the load on the
mirror's queue check.

A third branch kept every size and spent the three spare flops on a settle
of 4 cycles, which fills the top's present room of four late beats, with
the mirror's departure hold moved from a read's third cycle of waiting to
its fourth, so that a read that waits only for departures is chosen within
the 5 cycles that the settle covers: ``wb_line_rate`` 99,999 of 100,000,
``deq_line_rate`` 0.8592 and 0.9227, both fail.

The slice's 14,397 flops, counted by name in the synthesized netlist of
468387d (``build/htc_slice/base/synth.v`` of the signed build), are mostly
data:

.. list-table::
   :header-rows: 1

   * - Flops
     - Function
   * - 9,216
     - bank staging entries, 12 banks of 6 entries of 128 bits
   * - 576
     - their rows, 8 bits each
   * - 2,144
     - arrival and fill capture buffers, 8 entries of 128 bits each, with
       their read indices
   * - 1,575
     - output FIFO: 11 entries and the stage of 128 bits, with their
       pointers and selects
   * - 480
     - bank read selects, four copies a bank
   * - 128
     - departure output register
   * - 100
     - writeback read queues, two of 4 reads
   * - 178
     - command registers, staging counts, access and other control

Room for a settle of 7 cycles (747 flops) would come only from these: the
read select copies (120 flops a copy less in every bank), the capture
buffers (256 flops an entry less in both), the staging (1,632 flops an
entry less over the banks) or a 25th chain, which adds slice pins.

Layout
======

The slice of cacff48 was placed (``make slice-place THREADS=4``, the
placement's timing repair included) and read with placement parasitics at
SS: worst -318.4 ps after the repair (-514.2 ps before it, both from the
flow's repair log; -320.8 ps in a separate timing session), endpoint
``u_output_fifo.data[20]``, from bank 0's macro through the writeback
chain to the output stage. The chain ends at 773.8 ps as before; the word
then crosses to an AND-OR gate at x = 103 um and back to the stage at
x = 408 um (a 143 ps wire). The FIFO's cells spread from x = 48.7 to
416.0 um (2,064 cells), where the 1,419 of the signed slice kept between
253.7 and 417.6 um: the east column and the rows above the east banks hold
no more. The run was stopped after placement.

A second placement of the candidate held each side of the FIFO in a region
of the east column, below and above the ready box (flow change on a branch,
not in the tree): the FIFO then stays east, and the worst path reads
-293.9 ps before the placement's repair and -96.9 ps after it, at
``u_output_fifo.data[3]`` (-514.2 and -318.4 ps without the regions; the
flow's repair log). This was not followed further, since the candidate
fails the scan limit.

Top placement of the tree's RTL
===============================

``make top-synth``, ``make top-place top-report THREADS=8`` at 056e528 on
the views of the signed slice of 468387d (estimate: placement parasitics,
ideal clocks, typical-only bank views): setup -232.3 ps and TNS -37.9 ns
at SS, hold +15.8 ps at SS and -4.5 ps (TNS -7.0 ps) at FF. The worst
endpoints are the ring table's write data,
``u_ring.g_pair[1].u_ring_table.g_bank[1]`` ``wd_in[57]`` at -232.3 ps, as
on e4b8de5 (-159.2 ps). The RTL differs from e4b8de5 in the staging
mirror's hold for waiting writeback reads and the slice bank's read
threshold. The top was not taken past placement.

.. image:: images/2026-12-30-top-placed.png
