==============================================
Closes under unbroken arrivals (limitation L4)
==============================================

Under one arrival a cycle, a request for a cell in an open tail waited
until the TM left a gap in ``enq_valid``. The enqueue executed a close only
in an E1 slot that no arrival took, its skid let two closes through, and
the dequeue sent the closes of requests behind the oldest only after 8
cycles without ``enq_valid``. Bench test ``tails_under_load`` showed it on
the RTL of 931bd7d: of six one-cell tails asked for under a round robin
over queues 600 to 899, two were answered, and the request for queue 202
stayed the oldest for 300 cycles with 4 requests outstanding.

Cause and mend
==============

An arrival reads the tail table (a migrating pair of two single-port
banks) in E1 and writes it in E3, and it reads and writes the count file
in the same stages, so at one arrival a cycle neither memory has a spare
port. No arbitration among the arrivals can make room, because an arrival
can be neither stalled nor dropped.

Every write of the tail table and of the count file is now made again to
a close copy in three more ``fakeregfile_128x64`` (two for the tail table,
file ``qid[9]``, and one for the count file), whose read ports serve the
closes alone. A close reads its lane and count from the copies in C1 and
decides in C2, and a half block goes to the writeback FIFO's second push
port, which the word FIFO already had. The close writes no table. It sets
a per-queue ``closed`` flag (1,024 flops), with which the next arrival of
the queue reads the stored tail as absent and allocates on the
reservation that the half block left. An arrival of the same queue that
writes in the copy read cycle or decides beside the close cancels it,
which is the outcome of either order. The skid is gone, so every drop now
passes a fixed delay, and the dequeue's window closes no longer wait for
cycles without ``enq_valid`` (its ``idle_count`` and the ``arrival_valid``
port are removed). The flags have no reset; the init sweep clears the
four flags of its row in each cycle.

The enqueue's close FIFO of four entries is gone as well. The ring passes
at most one close a cycle and the close stages take one in every cycle,
so the FIFO never held more than one entry, and its merge and overflow
logic could not act: the sign-off's coverage at 0c84576 (lines 99.63%,
branches 99.58%) left its two merge branches unreached. A close is now
registered from the ring and read from the copies in the next cycle. The
dequeue's ``close_idle`` input, which was then always high, and the
enqueue's ``fifo_error`` output, which no register read, are removed with
it (assertion ``a_close_kept`` too).

The message model's close is an atomic step that closes the tail when the
reservation count equals ``W + 1``, which the mend keeps, and the messages
are unchanged. Its close queue still merges two closes of one queue, which
the RTL no longer does. The model was neither changed nor run again. The
pipeline model covers the dequeue alone.

Tests
=====

``tails_under_load`` now also sweeps a queue's second cell over the
cycles of its close (queue 210 + d, second cell d = 0 to 19 cycles after
the request), and it runs in bench run ``closes``. A local build of the
bench with a print in the close stage (not committed) showed both cancel
cases reached, once each. With the cancel for an arrival deciding beside
the close taken out, the run stops on the ring's assertion
``a_half_relinks`` at 1,555 ns.

Of the three mutants that survived at 212abf5, the writeback FIFO's bit
18 held high in its second tail entry is drawn again and now caught (run
``reset_reg``), since a close and a completion pushed in one cycle can move
two tail entries at once. The proof that the FIFO never did so
(tests/cases/writeback_fifo_move) modelled one push port and no longer
holds, so it was removed. The other two, the replenish pick's ``top[4]``
and ``link_next_is_tail`` in the dequeue, still survive
(signoff/pending).

The table below sets the RTL of 931bd7d against that of 07b09ce, the
mend's last commit. Figures marked 0c84576 were taken before the close
FIFO was removed.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - 931bd7d
     - 07b09ce
   * - ``tails_under_load`` (``make bench-tests``, seed 1)
     - fails, queue 202 the oldest for 300 cycles
     - passes, all 6 answered, the last 29 cycles after its request;
       20 race queues answered by cycle 2,085
   * - ``pair_fills``
     - fails (L3)
     - fails (L3), unchanged
   * - signoff 1.6d lock, design, bench
     - 16 of 16
     - 16 of 16
   * - ``closes`` from random starts 1 to 8 (``+verilator+seed+N
       +verilator+rand+reset+2``)
     - passes (without ``tails_under_load``); last cell of a packet under
       the random full load at most 989 cycles after its request (at
       e5faa0d)
     - passes with ``tails_under_load``; that cell at most 176 to 279
       cycles after its request, the last one-cell tail 22 to 40 cycles
       after its request under unbroken arrivals
   * - signoff 1.6d mutants of the top
     - 28 of 30, 19 of 20 in control logic (212abf5, 680 s at -j 5)
     - 29 of 30, 19 of 20 (1,287 s at -j 2)
   * - signoff 1.6d coverage of the top
     - passes (212abf5)
     - passes, lines 99.81%, branches 99.79% (99.63% and 99.58% at
       0c84576)
   * - twelve runs, user CPU, same local build flags, seed 1
     - 23.6 s
     - 24.0 s (23.3 s at 0c84576)
   * - top synthesis (``make top-floorplan``), cells
     - 81,840
     - 87,150 (91,175 at a2c0c94, with the flags' reset)
   * - top synthesis, flops
     - 12,491
     - 13,433
   * - top synthesis, area with memories
     - 20,798.5 um2
     - 22,365.0 um2, of which 825 um2 are the three register files
   * - ``htc_enqueue`` alone, generic synthesis on RVT SS (yosys synth,
       dfflibmap, abc -D 1176)
     - 2,641 cells, 600 flops
     - 7,066 cells, 1,534 flops (9,181 cells at a2c0c94)

The top floorplan (``make top-floorplan THREADS=2``, RTL of 07b09ce, on
slice views written from a globally placed slice of the same checkout) runs
clean and places the 22 band macros by the existing query, the copies
among the enqueue's memories at the band's west end. With three more
128x64 register files the band's logic columns between macro halos narrow
from 9.35 um to 5.09 um (floorplan of 931bd7d's RTL on the same views).
Its power grid gives the warnings of that floorplan, 660 and 9 (10
before) missing vias between M4 and M5 and between M5 and M6, and 48
PDN-0195 via removals against 30.

The four-state reset check (``make icarus-check``) passes at 07b09ce, so
the flags' missing reset leaves no control output unknown once the sweep
has run.

What is still open
==================

- Timing of the new paths is not measured on a placed top. On the
  unbuffered synthesized netlist of the floorplan, without wires (SS,
  ideal clocks, report_checks to the enqueue's flops), the enqueue's worst
  endpoint reads -1,306.8 ps at ``c2_closed``, a flag lookup behind a
  close queue bit with 118 loads and no buffer, against -1,069.0 ps at
  ``bypass_data_q`` for 931bd7d's RTL, where the tail write data, which
  now also feeds the copies, reads -1,242.8 ps. The whole top reads
  -11,011.7 ps in the dequeue in that mode, so the figures only rank
  paths.
- The top's flop count rises by 942, to 13,433 against the 14,400 that
  its 24 chains of 600 hold, which takes most of the headroom kept for
  the final revision.
- The top was not placed with the copies, so utilization, congestion and
  the band's narrower columns are not measured.
