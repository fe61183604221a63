=====================================================
Throughput table over 238 loads a row
=====================================================

The Throughput table of the specification gave each dequeue and prefetch
figure as the lowest of six runs of bench test ``line_rate``: three queue
sets and two request timings, with the first request and the window at one
cycle each. Its text left out where cycle 0 lies, when the first cell and the
first request are taken, which random sets were run and the order of the
round robin, and loads that fit the text reach less than the table gave. The
bench also carried the round robin's pointer over from one load to the next,
so the first queue to receive a cell depended on the load run before it.

Fix
===

The specification now defines the load cycle by cycle (section Throughput):
cycle 0 is the first cycle with ``enq_ready`` high after the init sweep and
takes the first cell, the first request is taken in cycle R, and the window
runs from cycle W. Random set k is drawn by a stated rule. Test ``line_rate``
runs that load from reset (``line_run``), checks that the first cell and the
first request come in the cycles named, keeps the totals of every cycle and
takes the lowest count over every window start in a range.

``make bench-throughput`` runs 170 jobs, one for each order, queue count and
set (the spread set and random sets 1 to 16). Each job runs both request
timings with R = 5,700 to 6,300 in steps of 100, and every window start W
from 9,000 to 9,600, so a row is the lowest over 238 loads and 143,038
windows. A load inside that spread fails below its row. The sign-off run
``cache+line_rate`` keeps its four loads of 128 queues and its 5,000-cycle
window, 84,997 cycles as before. It takes 8.9 s against 9.3 s for the old
bench on the RTL of 1421af9, and 6.3 s against 7.0 s on the RTL of 933f952
(both runs side by side on this machine each time), and passes on both.

Figures
=======

The table below gives each row before and after, in cells or blocks a
cycle, rounded down. The writeback columns give the fewest blocks in a
20,000-cycle window. The figures after are from the RTL of 933f952, which
holds writeback reads at three staged writes and holds departures for
writeback reads that wait. On the RTL of 1421af9 the same sweep gave
dequeue 0.603, 0.761, 0.827, 0.983, 0.977 in turn and 0.317, 0.442, 0.523,
0.726, 0.367 at random, with writeback down to 9,984 blocks.

.. list-table::
   :header-rows: 1

   * - N
     - Dequeue in turn, before
     - after
     - Prefetch in turn, after
     - Writeback in turn, after
     - Dequeue random, before
     - after
     - Prefetch random, after
     - Writeback random, after
   * - 16
     - 0.666
     - 0.607
     - 0.303
     - 9,999
     - 0.327
     - 0.317
     - 0.159
     - 9,999
   * - 32
     - 0.796
     - 0.759
     - 0.380
     - 9,998
     - 0.450
     - 0.434
     - 0.217
     - 9,999
   * - 64
     - 0.865
     - 0.831
     - 0.416
     - 9,996
     - 0.539
     - 0.524
     - 0.262
     - 9,998
   * - 128
     - 0.986
     - 0.976
     - 0.488
     - 9,998
     - 0.742
     - 0.716
     - 0.358
     - 9,996
   * - 256
     - 0.984
     - 0.975
     - 0.487
     - 9,998
     - 0.379
     - 0.357
     - 0.264
     - 9,998

The prefetch figures before were 0.333, 0.398, 0.434, 0.493, 0.492 in turn
and 0.163, 0.225, 0.269, 0.371, 0.273 at random, and every writeback figure
0.499 (9,980 blocks or more).

The table below gives the load and window start of each lowest count on the
RTL of 933f952.

.. list-table::
   :header-rows: 1

   * - Row
     - Dequeue
     - Prefetch
     - Writeback
   * - 16, in turn
     - 12,155: set 13, plain, R 6,000, W 9,000
     - 6,079: set 13, plain, R 6,000, W 9,002
     - 9,999: spread set, plain, R 5,700, W 9,000
   * - 32, in turn
     - 15,186: set 9, departure, R 6,100, W 9,117
     - 7,600: set 9, departure, R 6,100, W 9,300
     - 9,998: set 1, plain, R 6,000, W 9,000
   * - 64, in turn
     - 16,633: spread set, departure, R 5,700, W 9,588
     - 8,320: spread set, departure, R 5,700, W 9,042
     - 9,996: spread set, plain, R 5,800, W 9,000
   * - 128, in turn
     - 19,538: set 1, plain, R 6,300, W 9,000
     - 9,764: set 1, plain, R 6,300, W 9,498
     - 9,998: set 11, plain, R 6,000, W 9,000
   * - 256, in turn
     - 19,517: set 16, plain, R 5,900, W 9,000
     - 9,755: spread set, plain, R 5,900, W 9,000
     - 9,998: spread set, plain, R 5,700, W 9,000
   * - 16, random
     - 6,357: set 3, plain, R 5,800, W 9,573
     - 3,180: set 3, plain, R 5,800, W 9,582
     - 9,999: spread set, plain, R 5,700, W 9,001
   * - 32, random
     - 8,691: spread set, departure, R 5,900, W 9,091
     - 4,350: spread set, departure, R 5,900, W 9,282
     - 9,999: spread set, plain, R 5,700, W 9,001
   * - 64, random
     - 10,492: spread set, plain, R 6,100, W 9,000
     - 5,244: spread set, plain, R 6,100, W 9,062
     - 9,998: set 7, departure, R 6,200, W 9,000
   * - 128, random
     - 14,339: spread set, plain, R 6,300, W 9,461
     - 7,170: spread set, plain, R 6,300, W 9,474
     - 9,996: set 11, departure, R 6,000, W 9,000
   * - 256, random
     - 7,157: set 3, plain, R 6,200, W 9,600
     - 5,287: set 3, plain, R 6,200, W 9,600
     - 9,998: set 15, departure, R 6,200, W 9,000

The loads of one row differ by far more than the rounding. Over the spread
set of 64 queues in turn with the plain timing, R = 5,900 gives 0.961 and
R = 5,800 gives 0.844, and the row runs from 0.831 to 0.988. Over 16 queues
in turn the spread set and random sets 1, 2 and 9 give 13,328 cells (0.666)
in all 14 of their loads, and set 13 gives 12,155 to 12,371. The spread set
of 32 queues in turn with requests in departure cycles gives 0.792 at its
lowest (R = 5,700). Many lowest windows start at 9,000 or 9,600, an end of
the range.

Runs
====

The figures after come from ``make bench-throughput BENCH_OUT=build/tp-wb``
at 933f952 (stated figures of 1421af9's sweep still in the bench), Verilator
5.046, seed 1, three jobs, 2,092 s after a 5 min build::

  row oldest 64: 238 loads, dequeue 16633 (0.831) at set 0 departure request 5700 window 9588, ...
  135 of 170 jobs passed, 10 rows, 2092 s at 3 jobs
  failures below the stated figures: 152, below one block every two cycles less 4: 0
  THROUGHPUT FAIL: 35 of 170 jobs failed

The 152 failures are loads below the figures of 1421af9, which this table
replaces, and they show the check failing. Every window writes 9,996 blocks
or more. The figures of 1421af9 come from ``make bench-throughput`` at
43d5da7 and at b8631ba, which gave the same counts in all 2,380 loads (2,960
and 2,610 s). At b8631ba no load was below the stated figures and 56 loads
wrote 9,984 to 9,995 blocks, below one block every two cycles less 4. No
cell was dropped in any load, and one cell arrived in every cycle of every
window.

Not run
=======

The whole sweep was not run again after the figures of 933f952 were
entered in the bench (f5ea805). At f5ea805, ``make bench-throughput
THROUGHPUT_QUEUES=16 THROUGHPUT_ORDERS=oldest THROUGHPUT_SETS=0`` passes,
and the 12 jobs that hold each row's lowest counts, run with the same
arguments, pass with the same counts in all 168 of their loads. First
requests between the steps of 100 cycles, window
starts outside 9,000 to 9,600, other seeds, random sets beyond 16, other
HBM latencies and ready patterns, and the final revision were not run.
Since many lowest windows lie at an end of the range, a wider range may
give lower figures.
