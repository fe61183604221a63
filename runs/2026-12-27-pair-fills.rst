===================================================================
Test pair_fills: the staging bound of a bank pair, and a fetch gate
===================================================================

Test ``pair_fills`` of the top's bench (limitation L3) fails on the RTL of
931bd7d. A fetch gate by bank pair in the staging mirror was built to mend
it (5e0c806) and was reverted (5287685), because it holds too few reads in
flight. The RTL is unchanged. Local runs used a Verilator build of ``tb/``
and ``rtl/`` with the flags of ``make bench-tests``, seed 1. Sign-off runs
were ``signoff run signoff/htc.toml -j 2 --only lock,design,bench``
(signoff 1.6d).

The failure
===========

``make bench-tests`` at 931bd7d prints::

    pair_fills: [4019000] %Error: htc_staging_mirror.sv:173: Assertion failed in
        htc_tb.dut.u_staging_mirror.mirror_staging_full: 'assert' failed.

In the last stage of the test each of 150 arrivals, one a cycle, opens a
block of pair 0 and writes bank 0, while the fetches of the same queues
take pair 0 blocks from the free list, and their cell 0 beats write bank 0
every other cycle. Bank 0 takes 1.5 writes a cycle and drains one, so its
staging passes six entries after about twelve cycles.

The bound
=========

A bank that is not read drains one staged write a cycle, so its staging
grows only in a cycle that brings it an arrival and a fill, and a read of
the bank adds one write whenever it takes a cycle in which the bank stages
a write and an arrival comes. While an arrival writes the bank in every
cycle the staging never falls, so every fill beat and every such read that
meets the run stays staged until the run ends. The HBM may return every
outstanding read of a pair in any order and back to back (interface
specification, section Reads), so every read of the pair in flight when a
run begins can land inside it.

A run into bank ``2p`` lasts while arrivals open blocks of pair ``p`` one a
cycle, which the free list's order decides. A run into bank ``2p+1`` lasts
while open tail blocks of pair ``p`` are completed one a cycle, up to as
many cycles as the pair holds open tails (150 in this test, up to several
hundred in general). A run holds one write staged. Departures admitted at
one staged write left (``R = 1``) and writeback reads at two staged writes
raise it to at most four. Six entries therefore leave room for five fills
due in a bank with no read, and for two once reads have taken it. A mend
that caps the reads of a pair keeps the bound only at two reads a pair, 12
in flight, where a prefetch of 0.5 blocks a cycle needs about 22 at an HBM
latency of 40 (45 cycles from the issue to the fill command of cell 1).
A mend that keeps the prefetch rate must keep fills out of the pairs that a
long run can reach: fills only into pairs with few or no open tail blocks,
and no arrival opening a block of a pair whose reads are due. That needs
allocation by pair for both arrivals and fetches, a free list per pair,
which the plan's free-block FIFO does not give.

The trial
=========

The trial (5e0c806) counted in the staging mirror, for each pair, the reads
issued whose cell 1 fill command had not yet been sent, and issued a read
of a pair only while each of its banks had fewer than six writes staged
(counted as at least one) and due. This bounds the staging at six writes
under any arrivals and response order as long as no read takes the bank,
and so allows at most five reads a pair, 30 of the 64 credits. The free list
kept up to two free blocks of each pair in a stash, loaded from head
entries that no allocation took, and a fetch took the block of the open
pair with the fewest writes staged and due. Without the stash (a local
build, not committed) the gate held fetches behind the head of the free
list, and test ``line_rate`` fell to 0.9042 cells departed and 0.4446
blocks fetched a cycle.

The sign-off run of the trial reports::

    FAIL  bench        14 of 16 items passed, 74 s
        fail run/test=registers: BENCH FAIL cycle 26553: every tag in flight: 4 tags held
            at once, expected all 64
        fail run/test=cache+line_rate: BENCH FAIL cycle 25672: case 1: cells left 20001
            cycles after the requests began: 15 requests outstanding, 15 cells held, 1874
            blocks read again

Results
=======

The table below compares the sign-off bench runs of 931bd7d and of the
trial. Throughput figures are in cells or blocks a cycle (dequeue,
writeback, prefetch).

.. list-table::
   :header-rows: 1

   * - Item
     - 931bd7d
     - Trial (5e0c806)
   * - ``pair_fills`` (local, seed 1)
     - fails, ``mirror_staging_full``
     - passes
   * - ``workload``
     - 0.6664 / 0.4998 / 0.3330
     - 0.6670 / 0.5000 / 0.3328
   * - ``line_rate`` alone (local, seed 1)
     - 0.9976 / 0.4996 / 0.4956
     - 0.9564 / 0.4994 / 0.4688
   * - ``registers``, every tag in flight
     - 64 reads held with 64 tags
     - 4 reads held, fails
   * - ``cache``, case 1
     - 19,603 cycles of 20,000
     - over 20,000, fails
   * - ``hotspot``
     - 68,330 cycles of 75,000
     - 80,226 cycles (budget raised to 90,000)
   * - Bench run time (``rtl_simulation_s``)
     - 29.7 s
     - 22.5 s, two runs stopped early

The hotspot run orders the free list in runs of one pair, and its drains
then fetch at most five blocks of a pair per round trip. The gate leaves
the staging exposed to reads, as the bound above says: a departure or
writeback read that takes a bank early in a run, with five fills of its
pair due, still overflows it. No test reaches that case.

Not run
=======

Mutants, coverage and seeds other than the sign-off's were not run on the
trial. Test ``pair_fills`` still fails on the RTL of this branch, and
limitation L3 stands as the specification states it.
