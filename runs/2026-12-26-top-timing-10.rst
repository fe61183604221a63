==========================================
Top timing: tenth pass, scan budget in func
==========================================

The block top ``htc`` was placed with ``make top-place`` and reported with
``make top-report`` (``THREADS`` as the placement table gives) in separate
worktrees, each on a copy of the routed slice's views of runs/2026-12-26-slice-route-3.rst
(abstract and Liberty at SS, TT and FF, main 191a180). The RTL at the start
is main's of c1d645b, which equals that of 011aeda in the ninth pass.
Timing is setup in func mode at SS with 5% OCV and 35 ps uncertainty, from
``find_timing_paths`` on the placed database (after the repair rounds and
the SLVT swap) with placement parasitics and ideal clocks, in a session of
its own that reads the committed ``constraints/htc.sdc``. The failing
endpoints are sorted into the groups of the ninth pass by a short script
outside the repository, with the scan ports in a group of their own. The
SRAM views are typical only and the slice is an abstract, so every slack
here is an estimate.

Scan and test ports in func mode
================================

Main's constraints gave ``scan_en``, ``test_mode``, ``scan_in`` and
``scan_out`` half the period in func mode (588 ps), and on the placements
of the ninth pass ``scan_out[97]`` from ``u_slice3`` set the WNS at
-441.7 ps and worse. A budget of 0 fails sign-off's sdc check, which wants
every timed port's maximum above 0. In func mode the tester holds
``scan_en``, ``test_mode`` and ``scan_in`` static and does not sample
``scan_out``, so no data crosses these ports at the functional period. They
now take a token 50 ps (a6dbcc4), in the constraints, in sign-off's own
entry for the scan ports in func mode and in the specification (Timing
budgets), where the slices' 400 ps on their scan pins is split as 50 ps
outside the top and 350 ps for the top's port buffer and run between the
south edge and the slice. ``scan_en`` and ``test_mode`` are also held by
case analysis in func mode, so their budget times nothing there.

``signoff run signoff/htc.toml --early build/ref011aeda/placed.odb -j 2
--out build/so_early`` on a6dbcc4, with a copy of the ninth pass's placed
database of 011aeda (main's RTL), passes sdc 21 of 21, constrained 19 of 19
and exceptions 3 of 3 in 448 s, beside lock and the taps. The constraints as
read in each mode (``write_sdc`` in OpenROAD on the same database, main's
SDC against a6dbcc4's) are the same in ``shift`` line for line. In ``func``
they differ in 242 lines, the ``-max`` delays of the 122 scan and test
inputs and the 120 scan outputs, from 588 to 50 ps.

Read on that database without placing again, the new budget takes every
scan endpoint off the failing list:

.. list-table::
   :header-rows: 1

   * - Figure
     - 588 ps (ninth pass, 011aeda)
     - 50 ps (a6dbcc4, same database)
   * - WNS (ps)
     - -441.7
     - -242.9
   * - TNS (ns)
     - -28.9
     - -16.3
   * - Failing endpoints
     - 308
     - 230
   * - Worst scan output slack (ps)
     - -441.7
     - +124.4

Placement
=========

Cells count standard cells with the placement's buffers, without tap
cells, as the swap counts them, and the SLVT share is the swap's own count.
a6dbcc4 and the RTL of 1224f92 were placed with three threads, the others
with one each, since they ran side by side. Whether the thread count alone
moves the placement was checked by placing a6dbcc4 again with one thread.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Threads
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Cells
     - SLVT share
   * - a6dbcc4
     - scan and test ports at 50 ps in func
     - 3
     - -283.5
     - -17.2
     - 202
     - 93,913
     - 8.55%
   * - 1224f92
     - items 1 and 2 (withdrawn)
     - 3
     - -543.5
     - -102.1
     - 689
     - 95,752
     - 9.54%
   * - 1d7e7d9
     - item 1 (withdrawn)
     - 1
     - -375.6
     - -113.3
     - 856
     - 92,315
     - 9.90%
   * - 4946656
     - items 1 and 3
     - 1
     - -369.8
     - -36.9
     - 239
     - 95,075
     - 8.19%

The run started for 1d7e7d9 in the branch's own worktree synthesized the
top a second time inside ``make top-place``, after item 2 had been written
into the worktree, so its database carries the RTL of 1224f92 (items 1 and
2, checked by the ``tag_busy_q`` flops in its netlist). It is given as
1224f92 here, and 1d7e7d9 was placed again in a worktree of its own.

No scan endpoint fails on any placement of the pass. On a6dbcc4 the worst
scan output is ``scan_out[119]`` at +25.0 ps (+24.3 to +25.4 ps on the
others): the slice's pin switches at 421.1 ps and
the port buffer beside ``u_slice3`` (x 416 um, y 406 um) and the wire to
the south edge bring it to the port at 1,066.0 ps, against 1,091 ps
(1,176 - 35 - 50). The top's run takes 644.9 ps of the 350 ps that the
slice's budget leaves it, so the two levels' budgets still do not close on
their own, and the port passes on the slice's early arrival. Against the
same RTL read on the ninth pass's database (-242.9 ps, -16.3 ns, 230), the
new placement is 40.6 ps worse in WNS and fails 28 fewer endpoints. The
repair reads the new budget too, so one placement cannot part the effect
of the constraints from the placer's response to them.

On a6dbcc4, 88 failing endpoints (-7.9 ns) start at
``u_prefetch.issued_last``, 46 (-5.6 ns) at ``u_writeback.beats_out`` and
20 (-1.3 ns) at ``u_enqueue.skid_valid``, together 154 of the 202 and 14.8
of the 17.2 ns. Items 1 to 3 below were written for these three.

- From ``u_writeback.beats_out[3]`` (x 408 um, y 232 um) the writeback
  FIFO's ``wbq_valid`` is formed in the band by 308.0 ps, then runs down
  the east edge column to the channel above ``u_slice0`` (x 421 um,
  y 118 um) and up it to the channel under ``u_slice3`` (x 416 um,
  y 404 um), through the deferred block's choice, and back to the band,
  where the ring table's bank address of ``g_pair[1]`` is reached at
  1,285.7 ps (-194.7 ps). ``wbq_valid`` decides between the oldest ready
  deferred entry and the oldest entry, so the deferred candidate's row and
  its flag lookup waited for it.
- From ``u_prefetch.issued_last`` (x 377 um, y 229 um) the busy tag flags
  run to the tag compares in the south rows (x 270 um, y 5 um, 351.2 ps)
  and the results come back to the band's D3 logic (x 165 um, y 231 um,
  926.8 ps) and to ``close_request_qid[6]`` at 1,302.0 ps (-200.7 ps).

RTL changes
===========

1. The ring table reads the deferred block as two candidates, the oldest
   ready entry (``retry_ready_qid``) and the oldest entry
   (``retry_idle_qid``), each picked without ``wbq_valid``, beside the side
   op and the writeback FIFO's head. The table pairs take four reads
   (``READS`` = 4), and ``wbq_valid`` reaches only their picks
   (``r1_table_pick``). Before, it chose between those two entries in
   ``retry_pick``, so the deferred candidate's row and its flag lookup
   waited for it (1d7e7d9, ``a_table_candidates``, which compares the
   picked queue with ``r1_qid`` and the picks with ``r1_valid``). The busy
   row, the defer store's matches and the R2 registers keep the three
   candidates of the eighth pass.
2. The prefetch unit's busy tags leave it from flops of their own
   (``tag_busy_q``), loaded with the next cycle's held tags and issue.
   Formed from ``issued_last`` and ``issued_tag``, they waited for the
   issue flop's run to the dequeue's tag compares in the south rows, whose
   results then ran back to the band in the same cycle (1224f92,
   ``a_tag_busy``, which compares with the flags formed from
   ``issued_last``). The issue itself (``rd_issue_valid``) now reaches 64
   flops in place of one. It had +267.5 ps at ``issued_last`` on the
   placement of a6dbcc4.
3. The enqueue's tail table reads the close, the skid's head and the port
   as three candidates with their picks, as the ring table does, so each
   candidate row's bank flag is looked up from flops and ``skid_valid``
   reaches only the picks (4d9786c, ``a_tail_read_candidates``, which
   compares the picked row with ``e1_qid``). On a6dbcc4 the enqueue's
   worst path ran from ``skid_valid[0]`` through the row's flag lookup
   beside ``u_slice3`` (x 5 to 68 um, y 400 to 455 um) before it came back
   to the bank address (-87.2 ps).

No change moves a port, a table access or a decision by a cycle, and every
new form gives the same values as the old one in every cycle in which they
are used, so the specification and the reference model stand as they are.
``signoff run signoff/htc.toml --only lock,design,bench`` passes at each of
the three commits (``build/so_bench``, ``so_bench_2`` and ``so_bench_3``,
at ``-j 3``, ``-j 2`` and ``-j 1``): lock 2 of 2, design 14 of 14, bench 16
of 16, with main's figures::

    figures: bench_enq_cells_per_cycle=1 bench_deq_cells_per_cycle=0.9415
      bench_wb_blocks_per_cycle=0.5 bench_pf_blocks_per_cycle=0.4695
      bench_cycles=5753 bench_deq_latency_cycles=8

Each new assertion was seen to stop a bench run on a changed copy of the
RTL, built with the sign-off bench's Verilator command (seed 1):

.. list-table::
   :header-rows: 1

   * - Change to the copy
     - Stopped by
     - Runs
   * - oldest entry's candidate read from the next entry's queue (1d7e7d9)
     - ``a_table_candidates``
     - ``closes`` at 10,167 ns (not ``cache``, ``workload``, ``ring``)
   * - oldest entry's pick without ``~retry_any_ready`` (1d7e7d9)
     - ``a_one_read_pick`` of the table pair, before ``a_table_candidates``
     - ``closes`` at 17,477 ns (not ``cache``, ``workload``)
   * - busy flags without the term of ``issued_last`` (1224f92)
     - ``a_tag_busy``
     - ``workload`` and ``closes`` at 444 ns
   * - skid candidate's row from ``skid[1]`` (4d9786c)
     - ``a_tail_read_candidates``
     - ``workload`` at 4,752 ns, ``closes`` at 1,806 ns, ``drops`` at 9,359 ns

Results and withdrawals
=======================

Each item took its own paths off the failing list where it was placed, but
the placements around them moved by more than the items gained.

- Item 1 alone (1d7e7d9) takes the endpoints that start at
  ``u_writeback.beats_out`` from 46 (-5.6 ns) to 31 (-1.4 ns). On the same
  placement 422 failing endpoints (-71.3 ns) start at the ring table's
  read data, against a few on a6dbcc4, 256 of them the table's write data:
  the decision's result ``ring_r_back[0]`` is driven from the channel over
  ``u_slice0`` (x 398 um, y 123 um, 486.6 ps) and the path runs up and down
  the east edge column twice more before it reaches ``wd_in[9]`` at
  1,399.1 ps (-308.1 ps). Item 1 does not change the decision's logic, so
  this is the placer's response to the new netlist, and the top reads
  -375.6 ps and -113.3 ns on 856 endpoints. Item 1 was withdrawn (5ad9a96).
  Placed together with item 3 (4946656), the ring's groups read -60.5 ps
  and -136.7 ps instead, so one placement each cannot settle its own
  share.
- Item 2 (1224f92, placed with item 1) leaves 65 of its new flops failing
  by up to -328.4 ps. Their only input from the ring's decision is
  ``rd_issue_valid``, so the issue's run to the flops is on these paths,
  and 393 failing endpoints (-70.2 ns) start at the ring table's read data
  in all. Whether the issue's extra loads or item 1's placement set the
  others (the replenish unit's group maxima at -543.5 ps, the
  new-first-block buffer, the free list) was not traced. Item 2 was
  withdrawn (4946656).
- Item 3 with item 1 (4946656) clears the enqueue group (-87.2 ps on 20
  endpoints at a6dbcc4), and the ring table's address reads -60.5 ps on 37.
  154 failing endpoints (-32.6 ns) start at ``u_prefetch.issued_last``
  there, and the D3 decision registers set the WNS at -369.8 ps.
- Item 3 alone (5ad9a96) was being placed when the machine stopped, so
  its placement did not end and its own effect is not known.

The branch therefore ends on a6dbcc4's RTL: item 3 is taken out again
(its RTL waits for a placement of its own), and a6dbcc4's constraints
stand alone.

Logic checks
============

``signoff run signoff/htc.toml --only mutants -j 1`` on 4946656 (items 1
and 3) passes in 2,363 s, run from a worktree of that commit: 28 of 30
caught and 20 of 20 in control logic, with the two survivors of the pending
row ``mutants/htc/survivors`` (``rtl/htc_word_fifo.sv:162``, bit 18 of
``tail_entry[k]`` stuck at 1, and ``rtl/htc_replenish_pick.sv:53``,
``top[4]`` stuck at 1), so no new survivor. No mutant of this draw falls
in the lines that items 1 and 3 added, so the draw says nothing of their
select logic.
The same draw on 5ad9a96 was running when the machine stopped and did not
end.

``signoff run signoff/htc.toml --only lock,design,bench`` passes on 4946656
(``build/so_bench_4``, ``-j 1``) and on 5ad9a96 (``build/so_bench_5``,
``-j 1``) with the figures above.

Not run
=======

Each commit was placed once, so the figures mix each change with the
placer's response to its netlist, and the placements of this pass ran with
one or three threads. The clock tree, global route, hold and leakage were
not run on these databases, and ``make check-slvt`` was not run (the
swap's own count is given). ``make top-report`` ran after every placement,
but its timing is in the flow's mode and its trial global route was not
read. ``make model``, ``make check-flat-timing``, coverage, gatesim, the
size check and the rtl check on a synthesized netlist were not run. The
early sign-off run was made on the ninth pass's database of main's RTL
with the new constraints, not on a placement of this pass, and a whole
sign-off run was not made. The mutant draw was not run on 1d7e7d9 or
1224f92 alone. The paths of 1224f92 were read only for their start and end
points. The slice's own constraints were not changed, and the top's run
from ``u_slice3``'s scan outputs to the south edge still exceeds the 350 ps
that the slice's budget leaves it. The tag entries in the south rows, which
set the WNS of 4946656 through ``issued_last``, were not moved.
