==============================================
Writeback slots lost to held writeback reads
==============================================

Under one arrival a cycle round robin over the 256 queues ``4i`` in 8-cell
packets, with one request in every cycle that rules T2 and T3 allow for the
queue whose next cell is oldest, HBM latency 40, both HBM ports always
ready and 64 credits, every writeback slot has a block waiting from cycle
9,300 of the load. The write port must then write one block every two
cycles. Bench test ``wb_line_rate`` runs that load over 200,000 cycles and
needs 99,998 blocks. On the RTL of 1421af9 it writes 99,992 (``make
bench-tests BENCH_TESTS=wb_line_rate``, bench of 4c392b4, seed 1)::

    writeback in every slot at line rate, cycles 0 to 50000 of the window: 24998 blocks written
    writeback in every slot at line rate, cycles 50000 to 100000 of the window: 24999 blocks written
    writeback in every slot at line rate, cycles 100000 to 150000 of the window: 24997 blocks written
    writeback in every slot at line rate, cycles 150000 to 200000 of the window: 24998 blocks written
    BENCH FAIL cycle 210762: 1 deferred errors, first: cycle 210012: writeback in every slot at
    line rate: 99992 blocks written in 200000 cycles, below 99998

No cell was dropped. The RTL is unchanged by this record, so the test
stays a listed miss.

Cause
=====

A local build of the bench with a probe on slice 0 (not committed) followed
every writeback read from the cycle its command reaches the slice command
register to the cycle its bank read is chosen, and counted each cycle that
it waited by what held it. Over the whole run of the test on 1421af9,
209,030 reads gave the delays below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Delay (cycles)
     - Reads
   * - 0
     - 188,551
   * - 1
     - 16,469
   * - 2
     - 3,179
   * - 3
     - 631
   * - 4
     - 146
   * - 5
     - 44
   * - 6 and 7
     - 10

Of the 4,010 reads held two cycles or more, 2,588 waited only for
departure reads of their bank, 66 only for a staging of three writes or
more, 704 only behind an earlier read of their queue, and 652 for a mix.
Over those reads the waits were 6,457 cycles for departures, 221 for the
staging and 2,437 behind an earlier read. The write port had 18 late-beat
cycles, 14 of them with the late-beat room at its limit of 10 beats. These
14 came in 12 events, each led by a read that had waited for four to seven
departures of its bank (six events), for the staging for four to seven
cycles (four), or for both (two).

A read held back for one cycle still reaches the output stage in time.
Beyond that, each cycle that a beat is late puts the write port a cycle
behind, and the room lets one more beat be in flight for it, up to four.
Once the room is at its limit, a later late cycle leaves the issue without
room and a slot is lost. The lost slot lets the port catch up two cycles,
while the room stays at 10, so from then on a read held for four or five
cycles costs another slot. No slot is lost only while no writeback read
is held more than about five cycles over the whole load.

Top-only rules
==============

The staging mirror can hold a departure of a bank (D3 replays the
request) and clear a bank's fill room flag (the prefetch refuses the fill
and reads the block again). Three rules were built on a local copy of the
RTL of 1421af9 with the bench of 4c392b4 (not committed).

- A: while a writeback read of the bank waits in a read queue after the
  cycle (the mirror's next state), its departures are held and its fills
  refused. A read then meets a departure only in its first two cycles.
- B: as A, from the read's second cycle in its queue.
- A with the departure hold alone, plus a hold of the cell 1 bank in the
  cycle of every cell 0 read command.

Each rule bounds what the departures add, but none bounds the staging
part. The slice takes a writeback read only while its bank stages at most
two writes, and a read can find six. With departures held and fills
refused the staging falls by one write in every cycle without an arrival
into the bank, and arrivals are never held, so the wait depends on the
arrivals alone. Under rule A reads were still held up to 6 cycles, five
of them by a staging of four to six writes, and the test failed.

Slice threshold
===============

The same rules were then run with the slice and the mirror taking a
writeback read at up to three staged writes (``staging_high`` at four
writes in ``htc_slice_bank`` and in the mirror's copy), again as a local
build. Rule C holds departures only from a read's third cycle in its
queue and refuses no fill. The staging assertions (``mirror_staging_full``,
``staging_full``) held in every run below.

.. list-table::
   :header-rows: 1
   :widths: 22 13 17 12 36

   * - RTL
     - Blocks
     - Departures
     - Longest delay
     - Other runs
   * - 1421af9
     - 99,992
     - 201,248
     - 7
     - sign-off lock, design and bench pass on 4c392b4 (bench 16 of 16);
       wb_aged, pair_line_rate and ``make ring-cases`` pass;
       bench-throughput fails 2 of 10 runs on writeback (64 queues, spread
       set, requests in departure cycles, 9,994 of 10,000 blocks; 128
       queues, random set 1, 9,995)
   * - rule A
     - 99,994
     - 190,076
     - 6
     -
   * - rule B
     - 99,996
     - 198,176
     - 8
     -
   * - rule A, cell 1 hold, no fill refusal
     - 99,997
     - 170,033
     - 6
     -
   * - rule A, threshold 3
     - 99,999
     - 190,445
     - 3
     - pair_line_rate passes
   * - rule B, threshold 3
     - 99,999
     - 197,978
     - 5
     - workload fails (dequeue 0.6592 against 0.66); the other eleven
       sign-off runs pass; bench-throughput writes one block every two
       cycles in every window, dequeue 0.656 to 0.973 in turn
   * - rule C, threshold 3
     - 99,999
     - 200,312
     - 5
     - hotspot fails (case 6, departures of hot banks 5 and 7 end 33
       cycles after the last arrival against 10); the other eleven
       sign-off runs, pair_line_rate and wb_aged pass; bench-throughput
       writes one block every two cycles in every window

Blocks are those of the test's window, and departures count from reset to
the window's end (cycle 210,012). Every figure comes from seed 1. The
bench-throughput rows of 1421af9 (``make bench-throughput``, dequeue,
prefetch and writeback, in turn then random) are:

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 15 15 15 15

   * - N
     - Dequeue
     - Prefetch
     - Writeback
     - Dequeue, random
     - Prefetch, random
     - Writeback, random
   * - 16
     - 0.666
     - 0.333
     - 0.499
     - 0.327
     - 0.163
     - 0.499
   * - 32
     - 0.796
     - 0.398
     - 0.499
     - 0.450
     - 0.225
     - 0.499
   * - 64
     - 0.865
     - 0.434
     - 0.499
     - 0.539
     - 0.269
     - 0.499
   * - 128
     - 0.986
     - 0.493
     - 0.499
     - 0.742
     - 0.371
     - 0.499
   * - 256
     - 0.984
     - 0.492
     - 0.499
     - 0.379
     - 0.273
     - 0.499

With rule C and threshold 3 they are 0.666, 0.787, 0.859, 0.985 and 0.983
dequeue in turn (prefetch 0.333, 0.393, 0.429, 0.492, 0.491), and 0.326,
0.447, 0.538, 0.749 and 0.383 at random (prefetch 0.163, 0.223, 0.269,
0.374, 0.274), writeback 0.499 or 0.500.

Outcome
=======

No change to the top alone keeps the writeback reads within the room,
because the staging wait is set by arrivals and by the slice's threshold
of two staged writes. Taking reads at three staged writes in the slice,
with a departure hold for waiting reads in the mirror, passed the test in
every variant tried, but it changes the slice, needs the staging bound of
section Slice bank schedule proved again for the new threshold, and each
hold rule tried costs departures or the hot-spot release bound of the
interface specification. It is not in the RTL.

Not run
=======

- The slice change and any hold rule in the committed RTL, so no proof of
  the new staging bound and no layout.
- Seeds other than 1, and the test in the plain request timing.
- Mutants, coverage and gatesim on any variant.
- A bound that holds under any arrivals: a bank that takes an arrival in
  every cycle has no access left for a read under any schedule, so every
  variant above still waits on such a run.
