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
window, 84,997 cycles as before, in 8.9 s against 9.3 s for the old bench
(both runs side by side on this machine).

Figures
=======

The table below gives each row before and after, in cells or blocks a
cycle, rounded down. The writeback columns give the fewest blocks in a
20,000-cycle window. All figures are from the RTL of 1421af9.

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
     - 0.603
     - 0.301
     - 9,996
     - 0.327
     - 0.317
     - 0.159
     - 9,997
   * - 32
     - 0.796
     - 0.761
     - 0.380
     - 9,992
     - 0.450
     - 0.442
     - 0.221
     - 9,997
   * - 64
     - 0.865
     - 0.827
     - 0.414
     - 9,984
     - 0.539
     - 0.523
     - 0.262
     - 9,997
   * - 128
     - 0.986
     - 0.983
     - 0.491
     - 9,993
     - 0.742
     - 0.726
     - 0.363
     - 9,996
   * - 256
     - 0.984
     - 0.977
     - 0.489
     - 9,994
     - 0.379
     - 0.367
     - 0.267
     - 9,996

The prefetch figures before were 0.333, 0.398, 0.434, 0.493, 0.492 in turn
and 0.163, 0.225, 0.269, 0.371, 0.273 at random, and every writeback figure
0.499 (9,980 blocks or more).

The table below gives the load and window start of each lowest count.

.. list-table::
   :header-rows: 1

   * - Row
     - Dequeue
     - Prefetch
     - Writeback
   * - 16, in turn
     - 12,079: set 13, plain, R 6,300, W 9,568
     - 6,038: set 13, plain, R 6,300, W 9,594
     - 9,996: set 3, plain, R 6,200, W 9,000
   * - 32, in turn
     - 15,221: set 9, plain, R 6,300, W 9,600
     - 7,611: set 9, plain, R 5,700, W 9,394
     - 9,992: set 1, plain, R 5,900, W 9,001
   * - 64, in turn
     - 16,553: spread set, plain, R 6,200, W 9,413
     - 8,286: spread set, plain, R 6,200, W 9,490
     - 9,984: spread set, departure, R 5,700, W 9,001
   * - 128, in turn
     - 19,661: set 4, plain, R 6,300, W 9,243
     - 9,835: set 4, plain, R 6,300, W 9,600
     - 9,993: set 11, plain, R 6,000, W 9,000
   * - 256, in turn
     - 19,556: set 9, plain, R 5,900, W 9,423
     - 9,781: set 9, plain, R 5,900, W 9,140
     - 9,994: set 14, plain, R 5,900, W 9,001
   * - 16, random
     - 6,357: set 3, plain, R 5,800, W 9,573
     - 3,180: set 3, plain, R 5,800, W 9,582
     - 9,997: set 15, departure, R 5,700, W 9,001
   * - 32, random
     - 8,843: spread set, departure, R 6,000, W 9,517
     - 4,424: spread set, departure, R 6,000, W 9,560
     - 9,997: spread set, departure, R 6,300, W 9,001
   * - 64, random
     - 10,478: spread set, departure, R 6,300, W 9,578
     - 5,254: spread set, departure, R 6,300, W 9,600
     - 9,997: set 13, plain, R 5,800, W 9,000
   * - 128, random
     - 14,531: spread set, plain, R 5,800, W 9,000
     - 7,279: spread set, plain, R 5,800, W 9,064
     - 9,996: set 4, plain, R 5,700, W 9,001
   * - 256, random
     - 7,346: set 7, plain, R 5,900, W 9,352
     - 5,353: set 16, plain, R 5,700, W 9,238
     - 9,996: set 3, plain, R 5,800, W 9,000

The loads of one row differ by far more than the rounding. Over the spread
set of 64 queues in turn, R = 6,100 gives 0.940 and R = 6,200 gives 0.827,
and the row runs from 0.827 to 0.993. Over 16 queues in turn the spread set
and random sets 1 and 2 give 13,328 cells (0.666) in all 14 of their loads,
and set 13 gives 12,079 to 12,251. The spread set of 32 queues in turn with
requests in departure cycles gives 0.804 at its lowest (R = 5,700). Many
lowest windows start at 9,000 or 9,600, an end of the range.

Runs
====

The figures come from ``make bench-throughput BENCH_OUT=build/tp-main`` at
43d5da7 (bench with the new load, stated figures still the old ones) and
from ``make bench-throughput BENCH_OUT=build/tp-main2`` at b8631ba (stated
figures of this table), both on the RTL of 1421af9, Verilator 5.046, seed 1,
three jobs. The two runs give the same counts in all 2,380 loads. The first
took 2,960 s after a 5 min build and failed 677 loads below the old stated
figures, which shows the check failing. The second took 2,610 s::

  row oldest 64: 238 loads, dequeue 16553 (0.827) at set 0 plain request 6200 window 9413, ...
  148 of 170 jobs passed, 10 rows, 2610 s at 3 jobs
  failures below the stated figures: 0, below one block every two cycles less 4: 56
  THROUGHPUT FAIL: 22 of 170 jobs failed

The 56 loads below one block every two cycles less 4 write 9,984 to 9,995
blocks in their lowest window, in 22 jobs. No cell was dropped in any load,
and one cell arrived in every cycle of every window.

Not run
=======

First requests between the steps of 100 cycles, window starts outside 9,000
to 9,600, other seeds, random sets beyond 16, other HBM latencies and ready
patterns, and the final revision were not run. Since many lowest windows lie
at an end of the range, a wider range may give lower figures. The writeback
stays short of one block every two cycles in 56 loads, so ``make
bench-throughput`` fails on that check. Every figure is for the RTL of
1421af9, and a change to the RTL that holds departures or writeback slots
calls for the sweep to be run again and the table restated.
