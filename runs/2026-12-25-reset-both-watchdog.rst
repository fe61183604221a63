==========================================================
Bench run reset_both: the watchdog from some seeds
==========================================================

Run ``reset_both`` of the top's testbench was built locally with Verilator
5.046 and the options of the signoff 1.6d bench build (``--timing``, its
warning switches and defines, ``--x-initial unique --x-assign unique``),
as ``--binary`` on one thread and without signoff's own probes. Every run
below is ``bench +verilator+seed+N +test=reset_both
+verilator+rand+reset+M +period_ns=1.176`` for seeds 1 to 200, with M = 2
(random start) and M = 0 (all zeros). No waveform was dumped. A monitor in
a local copy of the bench, kept outside the repository, printed the
register master's, the models' and the ready outputs' state every 2,000
cycles and at the watchdog.

What stops
==========

On the bench of 3b8f885, seed 17 from all zeros passes two of its four
rounds. In the third it asserts both resets at cycle 4,503 (5,295.0 ns)
and never releases them::

    note cycle 4078: both resets done, 1121 arrivals, 459 departures, 0 drops
    dbg rst_n=0 at cycle 4503 t=5295000 reg_go=1 reg_busy=0 reg_done=0
    dbg cycle 30300 t=35633388 rst_n=0 reg_rst_n=0 reg_go=1 reg_busy=0 reg_done=0 reg_aborted=0
        reg_req=0 reg_ack=0 enq_ready=0 in_init=1 outstanding=0 cells=0 tm_busy=1 hbm_idle=1
    BENCH FAIL cycle 30301: watchdog: test reset_both, start, still running at cycle 30300

The design is held in reset for the remaining 25,800 cycles. No dequeue
request is outstanding, the reference model holds no cell, the HBM model
has no read in flight and no write beat pending, and the TM holds only the
scripted two-cell packet of queue 9, which waits for ``enq_ready``. No
state machine or credit of the design is left waiting, and no check of the
reference model failed before the watchdog. Each of the 24 failing seeds
of the table below ends in the same state, with ``reg_go`` set and both
resets low.

Cause
=====

Each round queues a write of ``SCRATCH`` (``reg_start``), waits 0 to 40 ns,
waits for a rising edge of ``reg_clk`` and asserts both resets 4.5 ns
later, 0.5 ns ahead of a falling edge. It then waits for that write to end
(``reg_finish``) before it releases the resets. The bench's register
master sends a queued transfer at the next falling edge with ``reg_rst_n``
high, and abandons one already sent when ``reg_rst_n`` is low, but it did
nothing with a transfer still queued. A write queued after the last
falling edge ahead of the reset was therefore never sent and never ended,
``reg_done`` stayed low, and the test held both resets until the watchdog.
For seed 17 the write was queued between the falling edge at 5,285.5 ns
and the rising edge at 5,290.5 ns.

This happens when the write is queued in the 5 ns between a falling and a
rising edge and its random wait ends before that rising edge. With the
queuing phase and the wait both uniform, a round meets it with a
probability of 1 in 32, or about 12% of runs of four rounds, against 24 of
200 seen. The start state does not enter, so the same seeds fail from
random and from zero starts.

The interface specification (Resets, Reset of reg_clk alone, and Both
resets) states that the master sends no ``reg_req`` while ``reg_rst_n`` is
low, that a transfer in progress is abandoned, and that both resets keep
no register transfer. In every failing run the design kept to these
rules, since ``reg_ack`` stayed low and no request reached it. The bench's master kept a transfer
across its own reset, so the bench was wrong. The budget was not the cause.
Passing runs end at 7,284 to 9,308 cycles, against a watchdog at 30,300.

Fix
===

At a ``reg_clk`` falling edge with ``reg_rst_n`` low, the register master
now drops a transfer that is still queued and ends it as abandoned, with a
note line (96ad315). The checks after the resets are unchanged: the read
of ``SCRATCH`` in the first ``reg_clk`` cycle after them must return 0 and
come after the init sweep, and every round still drains and compares the
counters. Test ``reset_both`` now names its round in ``stage``, so a
watchdog message says where it stopped. The RTL was not changed.

Results
=======

The table gives the 200 seeds of run ``reset_both`` on the RTL of
3b8f885, with the bench before and after the fix.

.. list-table::
   :header-rows: 1

   * - Bench (commit)
     - Start
     - Pass
     - Watchdog at cycle 30,300
     - Queued transfer dropped by the reset
   * - 3b8f885
     - random (``+verilator+rand+reset+2``)
     - 176
     - 24
     - not reported
   * - 3b8f885
     - zeros (``+verilator+rand+reset+0``)
     - 176
     - 24
     - not reported
   * - 96ad315
     - random
     - 200
     - 0
     - 24 runs
   * - 96ad315
     - zeros
     - 200
     - 0
     - 24 runs

The failing seeds are the same in both start modes: 14, 17, 19, 20, 46, 48,
62, 68, 71, 72, 80, 92, 95, 102, 112, 123, 128, 139, 148, 160, 167, 176, 180
and 190. After the fix exactly these seeds print the dropped transfer, so
each of them passes through the new path and then through the checks that
follow it. Seed 1, which signoff runs, does not reach it, and its run is
the same before and after (8,925 cycles).

``signoff run signoff/htc.toml --only lock,design,bench -j 2`` passes at
3b8f885 and at 96ad315, with lock 2 of 2, design 14 of 14 and bench 16 of
16 items (94 s and 81 s) and the same figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - 3b8f885
     - 96ad315
   * - Enqueue (cells per cycle)
     - 1.0
     - 1.0
   * - Dequeue (cells per cycle)
     - 0.9415
     - 0.9415
   * - Writeback (blocks per cycle)
     - 0.5
     - 0.5
   * - Prefetch (blocks per cycle)
     - 0.4695
     - 0.4695
   * - Dequeue latency (cycles)
     - 8
     - 8
   * - Bench cycles (workload)
     - 5,753
     - 5,753

A repeat of the same command at 3cf3abf, which changes only documents,
passed the same way but noted that the runs took 40 s in all. By the runs'
own wall times they took 34.7 s at 3b8f885, 30.2 s at 96ad315 and 40.2 s
at 3cf3abf, with a load average of about 13 on the machine's 15 cores
during the last, so the spread comes from the load and not from the bench.

Mutants
=======

``signoff run signoff/htc.toml --only mutants -j 1`` was run with the bench
of 3b8f885 and with that of 96ad315, on the RTL of 3b8f885 (which is the
RTL and bench of f72a9a9). Both pass the bars, but the control draw moves.

.. list-table::
   :header-rows: 1

   * - Bench (commit)
     - Full draw
     - Control logic
     - Time
   * - 3b8f885
     - 28 of 30
     - 20 of 20
     - 2,248 s
   * - 96ad315
     - 28 of 30
     - 19 of 20
     - 2,553 s

Mutant 90, ``'~s0_valid'`` held high in ``refresh_go``
(htc_replenish.sv:283), was caught on the old bench only by run
``reset_both``, which stopped at its watchdog::

    90,control,caught,"test=reset_both,verilator+rand+reset+2",...
    BENCH FAIL cycle 30301: watchdog: test reset_both, start, still running at cycle 30300

With the fix, the same run of that mutant, repeated from the command that
signoff left beside its log with ``+signoff_mutant=90``, drops the queued
write at cycle 923 and passes (8,577 cycles). Every other run passes too,
so the mutant survives. Every other verdict of the two draws is the same. The
catch was therefore the bench fault of this record and not a test of the
refresh. From a reading of htc_replenish.sv, not proved, the mutant only
moves the refresh round robin's pointer to a group that a pick in S0 kept
from its refresh. That group stays dirty and is refreshed when the pointer
comes round again, so dirty groups are refreshed in another order, which
changes when group maxima reach the pick but fails no bench check. No test was
added for it.

Not run
=======

The seeds were swept on the Verilator build of the RTL only, not on
signoff's mutants build of the RTL as Yosys reads it, nor on the
synthesized or final netlists (gatesim). Coverage and gatesim were not
rerun, and the other bench runs were not swept over seeds. The mutant that
now survives has no test yet.

The comment on the bench's ``reg_clk`` generator places the falling
edges at 10.5 ns plus whole periods. The first toggle at 10.5 ns raises
the clock, so the rising edges are there and the falling edges are at 5.5
ns plus whole periods, as the ``reg_req`` edges of the runs above show. A
reset held from time zero for whole periods therefore ends 0.5 ns ahead of
a rising edge. Whether any test was meant for the other phase was not
examined, and neither the comment nor the generator was changed.
