=====================================================
Mutant 90: the refresh round robin in run registers
=====================================================

Mutant 90 of the top's draw holds ``~s0_valid`` high in ``refresh_go``
(htc_replenish.sv:283). It has survived every bench run since the register
master fix of 96ad315 (runs/2026-12-25-reset-both-watchdog.rst). Run
``registers`` now has a stage that catches it at the ports. The RTL was not
changed.

What the mutant changes
=======================

``refresh_go`` decides whether the refresh round robin's pointer moves to
the chosen group (``refresh_pointer``). The bank read does not follow it,
because ``read_group`` takes the pick's group whenever a pick is in S0, and
``read_mark``, which clears a group's dirty flag, follows the read. With
``~s0_valid`` held high, a cycle that holds both a pick and a refresh choice
moves the pointer to the chosen group without reading it, and the group
stays dirty. Every slot without a pick still refreshes one dirty group, so
the number of refreshes is the same and only the group that each one
serves differs.

In the RTL a choice that meets a pick stays where it is and is made again
in the next cycle, so the group after the pointer is refreshed in the next
refresh slot. In the mutant the pointer moves in every cycle that has a
choice. With two groups asking and a pick in every pick slot, it moves from
one to the other in every cycle, so the group chosen in the refresh slots
is refreshed each time and the other one is passed over in every pick slot.
A departure asks for its group's refresh in its own cycle. A group whose
cells depart in every pick slot is therefore chosen for every refresh
slot, and a group that turned dirty in a refresh slot stays dirty until
those departures or the picks stop.

What the specification states
=============================

The specification (Replenish loop) has departures mark their group dirty,
and cycles in which no pick reads the banks refresh one dirty group, round
robin. Round robin serves, after each group, the next group that asks, so
with two dirty groups the second is refreshed by the second refresh slot.
The mutant's pointer passes a dirty group without serving it, which breaks
that rule. The specification gives no other bound on how long a group
stays dirty.

The ports see the rule through the pick, which takes the highest level
present among the group maxima (Replenish loop, cycle table). A group that
is not refreshed keeps its old maximum, so its queue with the largest
deficit is passed by picks of smaller deficits while the refresh lags.

An assertion in htc_replenish.sv was not used. Signoff's mutants simulate
the RTL as Yosys reads it, without assertions (``signoff help function``,
section mutants), so only a check in the bench counts there.

The stage
=========

Stage ``refresh slots`` of run ``registers`` follows stage ``pick order``
and runs twice, once in each parity of the cycle count since the end of the
init sweep. It is set up as follows:

- The prefetch is held by RESERVE. Queues 121, 210, 305, 430, 660 and 1000,
  in six groups, each hold two fetched blocks and two in HBM and have two
  cells departed, so they stand at deficit 2 and a pick takes every pick
  slot without issuing.
- The sixteen queues of group 52 (832 to 847) each hold two fetched blocks
  and nothing in HBM, so they are never candidates.
- Queue 577 (group 36) holds two fetched blocks and two in HBM.

The TM then requests one cell of group 52 every other cycle, 64 in all, and
the four fetched cells of queue 577 in the gaps after the fifth to the
eighth of them. Every request hits, and in the runs below the departures
kept the same alternation. Once queue 577 has departed its four cells,
RESERVE is set back to 32 while group 52 still departs. Queue 577 is then
the only queue at deficit 4, and it must be one of the first two reads, the
second being allowed for the pick in between. The stage fails outright
when the departures of group 52 have ended before the second read, because
it then tests nothing. That check was seen to fail in a local copy of the
bench with 12 departures of group 52 in place of 64::

    BENCH FAIL cycle 1077: refresh slots, parity 0: the departures of group 52 ended before two reads followed the release

The ports do not show which cycles are refresh slots, so the stage runs in
both parities. In one of them every departure of queue 577 falls in a
refresh slot and every departure of group 52 in a pick slot, which is the
case above. The stage adds 2,356 cycles to the run (21,425 at 0249209,
23,781 now, seed 1).

Results
=======

The bench was built locally with Verilator 5.046 and the options of the
signoff 1.6d bench build, from the RTL and from a copy of it with line 283
changed to ``assign refresh_go = active & refresh_valid & 1'b1;``. Every
run below is ``bench +verilator+seed+N +test=registers +period_ns=1.176``.
The table gives the reads that followed the release for seed 1.

.. list-table::
   :header-rows: 1

   * - RTL
     - Parity
     - Reads of the release (queues)
     - Queue 577
     - Run
   * - as committed
     - 0
     - 577 660 1000 121 210 305 430 577
     - first
     - passes, 23,781 cycles
   * - as committed
     - 1
     - 660 577 1000 121 210 305 430 577
     - second
     -
   * - mutant 90
     - 0
     - 577 660 1000 121 210 305 430 577
     - first
     - fails
   * - mutant 90
     - 1
     - 305 430 660 1000 121 210 577 577
     - seventh
     -

The mutant's run ends with::

    error cycle 16544: refresh slots, parity 1: the first two reads of the release are of queues 305 and 430, but queue 577 stands at deficit 4 and the others at 2
    BENCH FAIL cycle 23891: 1 deferred errors, first: cycle 16544: refresh slots, parity 1: ...

For seeds 1 to 16 the stage passes in both parities on the RTL and fails in
parity 1 with the mutant. A monitor bound into htc_replenish in a local copy
of the bench, kept outside the repository, printed the pick in S0 (group
and lane), the refresh choice (``rv``, ``rg``), ``refresh_go``, the group
read, the pointer (``last``), the departure and the dirty flags of groups
36 and 52 in every cycle of the stage, and the lines below leave out its
last two fields. That copy ran the two stages alone after power-on, so its
cycles differ from those of run ``registers``. On the RTL, group 36 is read
in the refresh slot after each departure of queue 577::

    mon 2216 pick=0 g62.8 rv=1 rg=52 go=1 rd=52 last=52 dep=1 q577 d36=0 d52=0
    mon 2217 pick=1 g7.9 rv=1 rg=36 go=0 rd=7 last=52 dep=1 q837 d36=1 d52=0
    mon 2218 pick=0 g7.9 rv=1 rg=36 go=1 rd=36 last=52 dep=1 q577 d36=1 d52=0
    mon 2219 pick=1 g13.2 rv=0 rg=63 go=0 rd=13 last=36 dep=1 q838 d36=0 d52=0

With the mutant, group 36 is chosen in every pick slot and passed over,
while group 52 is read in every refresh slot. Group 36 stays dirty from
cycle 2217 to 2269, when the released picks have used up the queues at
deficit 2 and a pick slot is left free::

    mon 2216 pick=0 g62.8 rv=1 rg=52 go=1 rd=52 last=52 dep=1 q577 d36=0 d52=0
    mon 2217 pick=1 g7.9 rv=1 rg=36 go=1 rd=7 last=52 dep=1 q837 d36=1 d52=0
    mon 2218 pick=0 g7.9 rv=1 rg=52 go=1 rd=52 last=36 dep=1 q577 d36=1 d52=0
    mon 2219 pick=1 g13.2 rv=1 rg=36 go=1 rd=13 last=52 dep=1 q838 d36=1 d52=0
    ...
    mon 2268 pick=0 g13.2 rv=1 rg=52 go=1 rd=52 last=36 dep=0 q846 d36=1 d52=0
    mon 2269 pick=0 g63.0 rv=1 rg=36 go=1 rd=36 last=52 dep=1 q847 d36=1 d52=0

``signoff run signoff/htc.toml --only lock,design,bench -j 1 --out
build/so_bench`` passes with lock 2 of 2, design 14 of 14 and bench 16 of
16 items at 2c8943c, and again at c173ce9, which changes only documents.
The figures are unchanged:

.. list-table::
   :header-rows: 1

   * - Figure
     - 0249209
     - 2c8943c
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

``signoff run signoff/htc.toml --only mutants -j 2 --out build/so_mut`` at
2c8943c passes, with 28 of 30 in the full draw and 20 of 20 in control
logic, in 1,297 s. Mutant 90 is caught by run ``registers``, with the same
lines as the local build above::

    90,control,caught,test=registers,"rtl/htc_replenish.sv:283: '~s0_valid' stuck at 1, in the logic of u_replenish.refresh_go"

The two survivors of the full draw are the two that the pending list takes
as equivalent (bit 18 of the writeback FIFO's second tail entry, and
``top[4]`` of the replenish pick). ``ring_tail[4]`` held low in the ring's
tail-hit check, which the pending list names as caught by run
``registers``, is still caught by it. The table sets the run beside the one
of 96ad315 (runs/2026-12-25-reset-both-watchdog.rst, section Mutants).

.. list-table::
   :header-rows: 1

   * - Commit
     - Full draw
     - Control logic
     - Mutant 90
     - Time
   * - 96ad315
     - 28 of 30
     - 19 of 20
     - survives
     - 2,553 s at -j 1
   * - 2c8943c
     - 28 of 30
     - 20 of 20
     - caught by ``registers``
     - 1,297 s at -j 2

Open items
==========

With the new stage, run ``registers`` fails for seed 8 on the RTL, in stage
``reclaim of a list still being filled``, which the stage changes only
through the random numbers that it draws::

    BENCH FAIL cycle 22147: reclaim of a list still being filled: 3037 departures expected, 3036 seen after 500 cycles; oldest request is for queue 734 cell 0 from cycle 21648, the queue holds 4 cells (1 requested)

Seeds 1 to 7 and 9 to 40 pass, and the bench of 0249209 passes for seeds 1
to 40. A print of the read log and a monitor of the picks in a local copy
of the bench show the cause. The first of that stage's two fetch rounds,
which RESERVE limits to 29 reads, read queue 736 twice and queue 734 not at
all, so the victim's first block was read in the second round, at the
latency of 1,500 cycles. HBM reads are ready in 75% of cycles there
(``hbm_random``). A pick of queue 734 met a read held by ``hbm_rd_ready``
and was cancelled, the pick in between took queue 736 at deficit 2, and
that read used up the round. The in-between rule allows that pick, so the
fault lies in the stage's expectation of each queue's first block in the
first round, as far as this run shows. The stage was not changed in this
branch, because a change to it needs the mutants draw repeated, which was
not done.

Signoff runs seed 1 in the bench and in the mutants. Gatesim reseeds the
bench, so a gatesim run of ``registers`` can meet the same failure. Neither
gatesim nor coverage was rerun with the new stage, and the stage has not
been run on the synthesized or final netlists.

The bench's runs took 24.2 s of simulation in all at 0249209, 38.5 s at
2c8943c and 42.3 s at c173ce9, by the runs' own wall times, with load
averages of about 11.7, 12.8 and 14.5 on the machine's 15 cores. The last
run passed with the note::

    note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow

Run ``registers`` took 1.50 s, 2.76 s and 2.84 s of those. The stage adds
2,356 of the 332,707 bench cycles (0.7%), so most of the rise follows the
load, but the bench is now close to the 40 s that signoff asks for, and
some of the margin left at the machine's usual load is taken by this stage.
