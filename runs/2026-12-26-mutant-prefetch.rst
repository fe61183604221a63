==============================================================
Mutant 11: the response tag check, and seed 8 of run registers
==============================================================

Mutant 11 of the top's draw on the RTL of the seventh timing pass holds
tag 40's term ``response_select[t] & tag_busy[t]`` at 0 in
``response_known`` (htc_prefetch.sv:264). It survived every bench run.
Run ``registers`` now ends with stage ``every tag in flight``, which
catches it. The same run failed for seed 8 in stage ``reclaim of a list
still being filled``, and that stage's first fetch round now runs with the
read port always ready. The RTL was not changed.

What the mutant changes
=======================

A response beat registers its tag, and ``response_known`` tells whether
the tag is busy. The fill command is sent when it is, and
``error_rsp_tag`` (``ERROR[3]``) is raised when it is not. With the term of
tag 40 held at 0, both beats of a response to tag 40 are dropped as if
the tag had no outstanding read. Its block is never filled, tag 40 stays
busy, and every request for the block's cells waits. The draw names only
the line. Tag 40 was read from the mutated netlist that signoff writes for
the draw, in which the mutant's select gates the term of ``tag_busy[40]``.

Why no run saw it
=================

The prefetch takes the lowest free tag, so a run answers tag 40 only when
41 reads are outstanding together. A local copy of the bench of 1fb4e45,
kept outside the repository, recorded the largest number of reads held by
the HBM model and the highest tag accepted in each run, for seed 1:

.. list-table::
   :header-rows: 1

   * - Run
     - Reads held at once
     - Highest tag
   * - workload
     - 23
     - 28
   * - latency
     - 16
     - 19
   * - registers
     - 29
     - 28
   * - reset_clk
     - 18
     - 20
   * - reset_reg
     - 17
     - 20
   * - reset_both
     - 16
     - 19
   * - closes
     - 25
     - 28
   * - drops
     - 22
     - 25
   * - sweep
     - 22
     - 26
   * - cache
     - 22
     - 26
   * - ring
     - 4
     - 3
   * - hotspot
     - 21
     - 25

No run reached tag 29, so a mutant of any tag from 29 to 63 in that term
would survive in the same way. The error event itself is checked, since
most stages end by reading ``ERROR``, which must be clear, and a dropped
fill would also hold a departure for ever.

The stage
=========

Stage ``every tag in flight`` follows stage ``reclaim of a list still being
filled``, whose reset gives the full pool of 64 credits. With the prefetch
held by ``RESERVE``, queues 768 to 799 each take a 4-cell packet, which is
written back as two blocks. The read port is then held ready, the read
latency set to 300 cycles and ``RESERVE`` opened for exactly 64 fetches.
At one issue every two cycles the 64 reads take about 130 cycles, so
every tag is outstanding before the first response. The stage fails outright when the HBM model
does not hold all 64 tags at once, because it then tests nothing. It then
asks for every cell of the 32 queues, drains and reads ``ERROR``, which
must be clear.

The stage adds 1,275 cycles to run ``registers`` for seed 1 (23,781 at
1fb4e45, 25,056 at cf17305).

Results
=======

The bench was built locally with Verilator 5.046 (``--binary --timing``,
``-O1``, the warning options of the signoff 1.6d bench build) from the RTL
and from a copy of it in which line 264 reads::

    response_known = response_known | ((t == 40) ? 1'b0 : (response_select[t] & tag_busy[t]));

Every run below is ``bench +verilator+seed+N +test=registers
+period_ns=1.176`` with the bench of cf17305.

.. list-table::
   :header-rows: 1

   * - RTL
     - Seeds
     - Result
   * - as committed
     - 1 to 40
     - pass, all 64 tags held at once in each
   * - mutant 11
     - 1, 2, 3, 8
     - fail in stage every tag in flight

The mutant's run for seed 1 ends with::

    note cycle 24342: every tag in flight, 64 reads held with 64 tags
    BENCH FAIL cycle 25643: every tag in flight: 3397 departures expected, 3351 seen after 1300 cycles; oldest request is for queue 788 cell 2 from cycle 24605, the queue holds 2 cells (2 requested)

The check that all 64 tags are held was seen to fail in a local copy of
the bench with the stage's latency set to 20 cycles::

    BENCH FAIL cycle 24342: every tag in flight: 0 tags held at once, expected all 64

Seed 8 of run registers
=======================

Since the refresh-slot stage, seed 8 failed in stage ``reclaim of a list
still being filled``::

    note cycle 21646: reclaim of a list still being filled, 29 reads held, tag 28 on queue 734
    BENCH FAIL cycle 22147: reclaim of a list still being filled: 3037 departures expected, 3036 seen after 500 cycles; oldest request is for queue 734 cell 0 from cycle 21648, the queue holds 4 cells (1 requested)

The stage's first round, which ``RESERVE`` limits to 29 reads, must read
the first block of each of queues 720 to 748, so that the victim's first
block is filled before the second round holds its second block at 1,500
cycles. A monitor in a local copy of the bench printed, in every cycle of that
round, the picks in S0 and S2 (valid and queue), ``pick_ok`` (ok),
``pf_issue`` (iss), ``rd_issue_ok`` (rdok), ``hbm_rd_valid`` and
``hbm_rd_ready`` (rv, rr), the reads accepted in the round (nread), the
queue of ``hbm_rd_addr`` (dq) and the maximum of groups 45 (queues 720 to
735) and 46 (736 to 751), thermometer coded from level 4 down to 2, with
its lane. The values are those before each edge. The last picks of the
round were::

    21332 s0=1 q735 s2=1 q733 ok=1 iss=1 rdok=1 rv=1 rr=1 nread=25 dq=748 g45=111/13 g46=001/0
    21333 s0=0 q735 s2=0 q1021 ok=0 iss=0 rdok=0 rv=0 rr=1 nread=26 dq=748 g45=111/14 g46=001/0
    21334 s0=1 q734 s2=1 q735 ok=1 iss=1 rdok=1 rv=1 rr=0 nread=26 dq=733 g45=111/14 g46=001/0
    21335 s0=0 q734 s2=0 q1023 ok=0 iss=0 rdok=0 rv=1 rr=1 nread=26 dq=733 g45=111/14 g46=001/0
    21336 s0=1 q736 s2=1 q734 ok=1 iss=0 rdok=0 rv=0 rr=0 nread=27 dq=733 g45=111/14 g46=001/0
    21337 s0=0 q736 s2=0 q1022 ok=0 iss=0 rdok=1 rv=1 rr=0 nread=27 dq=735 g45=111/14 g46=001/0
    21338 s0=1 q734 s2=1 q736 ok=1 iss=1 rdok=1 rv=1 rr=0 nread=27 dq=735 g45=111/14 g46=001/0
    21339 s0=0 q734 s2=0 q1008 ok=0 iss=0 rdok=0 rv=1 rr=1 nread=27 dq=735 g45=111/14 g46=001/1
    21340 s0=1 q737 s2=1 q734 ok=1 iss=0 rdok=0 rv=0 rr=1 nread=28 dq=735 g45=111/14 g46=001/1
    21341 s0=0 q737 s2=0 q1022 ok=0 iss=0 rdok=1 rv=1 rr=0 nread=28 dq=736 g45=111/14 g46=001/1
    21342 s0=1 q734 s2=1 q737 ok=1 iss=0 rdok=1 rv=1 rr=1 nread=28 dq=736 g45=111/14 g46=001/1

Queue 734 was the last queue at deficit 4. Its pick met the read of queue
733, which ``hbm_rd_ready`` had held, and was cancelled. The pick in
between never takes the previous pick's queue, so group 45 offered its
runner-up at level 2 and the pick took queue 736 at deficit 2, the highest
level left. That read was the 29th and used up the round, so queue 734's
next pick, in cycle 21340, could no longer issue. The specification
allows each step: a prefetch issues only while the read stage is free
(Ring pipeline and appends), a pick that cannot issue is cancelled, and
the in-between pick never takes the previous pick's queue (Replenish
loop). The RTL is therefore right, and the fault was the stage's premise
with a read port that is ready in 75% of cycles. Section Prefetch reserve
and reclaim was read and states nothing about the order of the fetches,
so the open points of the pending row spec/reclaim/victim do not bear on
this failure.

Stage ``pick order`` holds the read port ready for the same reason. The
first round of this stage now does so too, and fails outright when it has
not read all 29 queues. The ready draw is still made in every cycle, so
the random sequence of the run is unchanged. That check was seen to fail
in a local copy of the bench that leaves the port at 75%, for seed 8::

    BENCH FAIL cycle 21400: reclaim of a list still being filled: the first round read 28 of the 29 queues, each at deficit 4 with the read port always ready

Seeds 1 to 40 of run registers pass on the local build of cf17305, which
holds both changes. For seed 1 the read with tag 28, which names the
victim, is now of queue 734 in place of queue 732.

Sign-off runs
=============

``signoff run signoff/htc.toml --only lock,design,bench -j 2 --out
build/so_bench`` passes at cf17305, with lock 2 of 2, design 14 of 14 and
bench 16 of 16 items. The figures are unchanged:

.. list-table::
   :header-rows: 1

   * - Figure
     - 2c8943c
     - cf17305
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

The runs took 39.4 s of simulation in all (``rtl_simulation_s``), run
``registers`` 3.02 s of it, with a load average of about 15 on the
machine's 15 cores.

``signoff run signoff/htc.toml --only mutants -j 2 --out build/so_mut``
at cf17305 passes, with 28 of 30 in the full draw and 20 of 20 in control
logic, in 1,247 s. Mutant 11 is caught by run ``registers``, with the same
lines as the local build above::

    11,all,caught,test=registers,"rtl/htc_prefetch.sv:264: 'response_select[t] & tag_busy[t]' stuck at 0, in the logic of u_prefetch.response_known"
    BENCH FAIL cycle 25643: every tag in flight: 3397 departures expected, 3351 seen after 1300 cycles; oldest request is for queue 788 cell 2 from cycle 24605, the queue holds 2 cells (2 requested)

The same command at 1fb4e45 (``--out build/so_mut_base``) passed 27 of 30
and 20 of 20 in 1,369 s, with mutant 11 among its survivors. The draw is
the same in both runs, and the two other survivors are the two that the
pending list takes as equivalent (bit 18 of the writeback FIFO's second
tail entry, and ``top[4]`` of the replenish pick). Mutant 3
(``ring_tail[4]`` held low in the ring's tail-hit check) is still caught in
stage reclaim of a list still being filled, now on queue 734::

    BENCH FAIL cycle 22133: second read of queue 734 ring index 1 while its first read (tag 28) has no response yet

and mutant 90 (``~s0_valid`` held high in ``refresh_go``) by run
``registers`` as before.

.. list-table::
   :header-rows: 1

   * - Commit
     - Full draw
     - Control logic
     - Mutant 11
     - Time at -j 2
   * - 1fb4e45
     - 27 of 30
     - 20 of 20
     - survives
     - 1,369 s
   * - cf17305
     - 28 of 30
     - 20 of 20
     - caught by ``registers``
     - 1,247 s

``signoff run signoff/htc.toml --only coverage -j 2 --out build/so_cov``
at 6e2be0b, whose bench is that of cf17305, passes with 99.63% of lines
(2,145 of 2,153) and 99.58% of branches (944 of 948).

Open items
==========

Gatesim was not run with the two changes, because this work had no
synthesized or final netlist of the top, so neither stage has been run on
a netlist. Gatesim reseeds the bench, and seeds 1 to 40 pass on the RTL.

The bench is still close to the 40 s that signoff asks for at this load.
