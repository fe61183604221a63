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

Rules with the threshold
========================

A second series of local builds (not committed), all with the slice and
the mirror taking a writeback read at up to three staged writes, varied
how old a read must be before it holds its bank's departures, and whether
the slice keeps reads off a bank in the cycle after it staged four writes.
No fill is refused for a waiting read in any of them. Each row below is
seed 1 on the bench of 22587ac, with the same probe as above.

.. list-table::
   :header-rows: 1
   :widths: 30 11 12 10 37

   * - Rule
     - Blocks
     - Departures
     - Longest delay
     - Other runs
   * - threshold 3 alone, no hold
     - 99,993
     - 200,867
     - 7
     - hotspot fails (banks 7 and 11, 33 cycles); bench-throughput writes
       9,994 blocks in one window
   * - hold from the read's second cycle
     - 100,000
     - 198,170
     - 3
     - hotspot passes (30); line_rate dequeue 0.9586 against 0.9922;
       bench-throughput dequeue in turn 0.666, 0.762, 0.839, 0.970, 0.968
   * - hold from the fourth cycle
     - 99,999
     - 200,576
     - 5
     - hotspot fails (33)
   * - hold only while the late-beat room is 9 or 10 beats, from the
       second cycle
     - 99,998
     - 198,034
     - 6
     - at line rate the room stays at its limit once used, so the hold is
       on for nearly the whole load and saves no departure
   * - flag kept until two writes, hold from the third cycle
     - 99,995
     - 200,333
     - 7
     - fails: reads wait up to 7 cycles for a staging that stays at three
       or four writes under arrivals and fills
   * - flag one cycle after four, hold from the fourth cycle
     - 99,999
     - 200,843
     - 5
     - hotspot passes (24); sign-off bench passes, but line_rate writes
       0.4994 against 0.4996, after a read that waited 5 cycles for a
       staging of four writes; bench-throughput dequeue in turn 0.666,
       0.791, 0.864, 0.986, 0.983, at random 0.325, 0.447, 0.539, 0.736,
       0.385
   * - flag one cycle after five, hold from the third or fourth cycle
     - 99,999
     - 200,312 and 200,576
     - 5
     - hotspot fails (33), as with no flag
   * - flag one cycle after four, hold from the second cycle
     - 99,999
     - 198,230
     - 5
     - line_rate dequeue 0.9586
   * - flag one cycle after four, hold from the third cycle (the mend)
     - 99,998
     - 200,324
     - 6
     - all checks below pass

Reads that wait for departures alone are chosen within four cycles of
their command under the mend (the probe counts 110 at four and none
longer). The reads at five and six waited for a staging of four writes,
or behind such a read. The threshold of three writes with no flag after
four keeps a hot bank's staging at two writes after its writes stop,
because the reads that waited through the hot spot take the bank at three
writes, one a cycle, and the staging hold then lasts as long as those
reads come. The flag one cycle after four lets the staging drain to one
write first, as the threshold of two did. The hold from the third cycle
was taken over the one from the fourth, which costs fewer departures,
because the sign-off figures of line_rate must not fall.

Mend
====

Commit 49c6d01 changes ``htc_slice_bank`` and the staging mirror.

- A writeback read takes its bank when the staging held at most three
  writes at the start of the cycle and at most three in the cycle before.
- The mirror holds the departures of every bank named by a writeback read
  that is still in its copy of a read queue after the cycle and was stored
  there before the cycle before. In slice cycles a read whose command is
  registered in ``t`` and is not chosen by ``t+2`` holds the departures
  decided in D3 from ``t+2``, so a read that waits only for departures is
  chosen in ``t+4`` at the latest and uses 3 of the 4 beats of the
  late-beat room.

The staging bound of six writes is proved again in the specification
(section Slice bank schedule). A writeback read admitted at three staged
writes leaves at most five after its access, and one admitted in the
cycle of a fill left at most four, so with the arrival of the cycle the
staging holds at most six. The seven of the earlier text does not arise.
A search over every sequence of arrivals, fills and admissions of one
bank under the rules of the specification's table (a local script, not
committed) also ends at six for thresholds of two and three writes, and
reaches seven at four.

The reads that a bank's staging holds back are still bounded only by the
arrivals into the bank. A bank that takes an arrival in every cycle has no
access left for a read under any schedule, and the specification states
this as part of limitation L3.

Results
=======

Checks on the RTL of 49c6d01 (bench of 22587ac):

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Command
     - Result
   * - ``signoff run signoff/htc.toml --only lock,design,bench -j 3``
     - PASS, bench 16 of 16
   * - ``signoff run signoff/htc_slice.toml --only lock,design,bench -j 3``
     - PASS, bench 15 of 15
   * - ``make bench-tests``
     - wb_aged, pair_line_rate and wb_line_rate pass; wb_line_rate
       writes 25,000 blocks in each window of 50,000 cycles but the
       first (24,998), 99,998 in all
   * - ``make ring-cases``
     - good, fills and fills_unasserted ok

The sign-off figures before (4c392b4) and after:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Before
     - After
   * - bench_deq_cells_per_cycle (workload)
     - 0.6664
     - 0.6664
   * - bench_wb_blocks_per_cycle (workload)
     - 0.4998
     - 0.4998
   * - bench_deq_latency_cycles
     - 8
     - 8
   * - bench_line_rate_deq_cells_per_cycle
     - 0.9922
     - 0.9922
   * - bench_line_rate_wb_blocks_per_cycle
     - 0.4996
     - 0.5000
   * - bench_line_rate_pf_blocks_per_cycle
     - 0.4956
     - 0.4966
   * - hotspot, latest end of a hot bank's departures after its last
       arrival (bound 32)
     - 21
     - 27

``make bench-throughput`` on 49c6d01 writes one block every two
cycles in every window (no writeback error in its ten runs, against two
before), but its dequeue and prefetch figures fall below the
specification's table in eight of the ten rows:

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 23 23

   * - N
     - Dequeue in turn, before
     - Dequeue in turn, after
     - Dequeue random, before
     - Dequeue random, after
   * - 16
     - 0.666
     - 0.666
     - 0.327
     - 0.326
   * - 32
     - 0.796
     - 0.787
     - 0.450
     - 0.447
   * - 64
     - 0.865
     - 0.846
     - 0.539
     - 0.538
   * - 128
     - 0.986
     - 0.985
     - 0.742
     - 0.736
   * - 256
     - 0.984
     - 0.983
     - 0.379
     - 0.385

Prefetch follows at half the dequeue rate (0.333, 0.393, 0.423, 0.492 and
0.491 in turn, 0.163, 0.223, 0.269, 0.368 and 0.275 at random), and
writeback reads 0.499 or 0.500 in every row.

The threshold of three writes alone already lowers the rows at 32 queues
in turn and at 16 and 32 at random, and every hold of a departure replays
its request three cycles later with every later request behind it. The
table of the specification is left as it stands, so these rows are open.

Not run
=======

- Seeds other than 1, and ``wb_line_rate`` in the plain request timing.
  The mend passes with 99,998 blocks, the least the test accepts.
- Coverage and gatesim on the mend, and any layout of it. Mutants pass
  on 00396a1 (``signoff run signoff/htc.toml --only mutants -j 3``, 29 of
  30 and 19 of 20 in control logic, the two survivors listed before), but
  no mutant of the draw falls in the new hold or flag. The sign-off bench
  catches a missing flag (run hotspot fails, as with no flag above). A
  missing hold fails ``wb_line_rate`` (99,991 blocks in a local build with
  the flag and no hold, whose hotspot and workload runs pass), a test of
  ``make bench-tests`` and not of the sign-off bench.
- A bound on the staging wait of a writeback read that holds under any
  arrivals, which no schedule can give.
