=================================================
Top timing: ninth pass, the eighth on main's flow
=================================================

The ten RTL changes of the eighth pass (runs/2026-12-26-top-timing-8.rst)
were taken onto main of 191a180 in their own order, without the scan
ports' zero func budget of 8893f1a, which sign-off's sdc check rejects.
Main's constraints, with the half-period func budget on the scan ports,
and main's flow, which holds the west edge column to 10% in global
placement (flow/htc/post_global_place.tcl), are read by every run here.
Main's later commits up to 9f0bd8e, merged into the branch, change the
clock tree stage alone, so the placements stand for its flow as well.
The commits of the eighth pass map to these:

.. list-table::
   :header-rows: 1

   * - Eighth pass
     - This branch
     - Item
   * - a7a722e
     - 0747c35
     - 1, ring table read from candidate queues
   * - 336f033
     - 72afe40
     - 2, issue credits copy
   * - 1537c42
     - 86f682d
     - 3, S0 group selects
   * - 2655109
     - 7d0c579
     - 4, D2 flag lookup sources
   * - ad890be
     - 95f0ece
     - 5, ring busy row
   * - 0f80c53
     - f8c10d9
     - 6, defer store matches
   * - 92cfc96
     - e9ac4b4
     - 7, head table read from candidate queues
   * - abcefac
     - 011aeda
     - 8, D3 successor decode
   * - 064ae17
     - ef9255b
     - 9, issue copies for the tag compares
   * - d27e7b5
     - d038ea6
     - 10, late link copy

The block top was placed with ``make top-place THREADS=2`` and reported
with ``make top-report THREADS=2`` in worktrees of its own, on one copy of
the routed slice's views of runs/2026-12-26-slice-route-tree.rst (abstract
and Liberty at SS, TT and FF). These are not the views of the eighth pass,
so its figures do not compare with the ones here. Timing is setup in func
mode at SS with 5% OCV and 35 ps uncertainty, from ``find_timing_paths``
on the placed database (after the repair rounds and the SLVT swap) with
placement parasitics and ideal clocks, in a session of its own that reads
the committed ``constraints/htc.sdc``. The failing endpoints are sorted
into the groups of the eighth pass by a short script outside the
repository. The SRAM views are typical only and the slice is an abstract,
so every slack here is an estimate.

Logic checks
============

On 96365d6, the last commit taken over, whose RTL is that of d038ea6,
60bad4f and the branch's head, ``signoff run signoff/htc.toml --only lock,design,bench -j 2`` passes:
lock 2 of 2, design 14 of 14 and bench 16 of 16 in 118 s, with the same
figures as main::

    figures: bench_enq_cells_per_cycle=1 bench_deq_cells_per_cycle=0.9415
      bench_wb_blocks_per_cycle=0.5 bench_pf_blocks_per_cycle=0.4695
      bench_cycles=5753 bench_deq_latency_cycles=8

``signoff run signoff/htc.toml --only mutants -j 2`` passes on 60bad4f in
2,171 s, beside a placement: 28 of 30 caught and 20 of 20 in control
logic. The two survivors are those of the pending row
``mutants/htc/survivors``, which are taken as equivalent at the ports of
``htc`` there:

- ``rtl/htc_word_fifo.sv:162``, bit 18 of ``tail_entry[k]`` stuck at 1,
  in the logic of ``u_writeback.u_fifo.incoming``
- ``rtl/htc_replenish_pick.sv:53``, ``u_replenish.u_pick.top[4]`` stuck
  at 1 in ``level[g] & top``

No mutant of this draw falls in the lines that the ten changes added, so
the draw says nothing of their select logic.

``make top-synth-db THREADS=2`` and ``signoff run signoff/htc.toml -D
variant=synth --only rtl -j 2`` on the synthesized netlist of 60bad4f pass
7 of 8 items in 1,187 s, as in the eighth pass. The eighth item is the
pending row ``htc:rtl``, under which nothing fails any more. 8 of 43,283
compare points rest on 20,000 random cycles (``u_ring.defer_older``), as
before. Synthesis took 15 min 52 s.

Placement
=========

Main at 191a180 was placed first, then 95f0ece (items 1 to 5, as ad890be
in the eighth pass), 011aeda (items 1 to 8, as abcefac), 60bad4f (items 1
to 10) and 6df2cd9 (item 11, section D2 lookups). Cells count standard cells with the placement's buffers,
without tap cells, as the swap counts them, and the SLVT share is the
swap's own count.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Cells
     - SLVT share
   * - 191a180
     - main, baseline
     - -533.4
     - -54.4
     - 566
     - 91,435
     - 9.77%
   * - 95f0ece
     - items 1 to 5
     - -494.1
     - -77.2
     - 754
     - 93,220
     - 9.90%
   * - 011aeda
     - items 1 to 8
     - -441.7
     - -28.9
     - 308
     - 92,593
     - 9.04%
   * - 60bad4f
     - items 1 to 10
     - -494.0
     - -54.7
     - 491
     - 95,171
     - 8.22%
   * - 6df2cd9
     - items 1 to 11 (item 11 withdrawn)
     - -494.7
     - -103.0
     - 694
     - 95,258
     - 9.12%

Main's constraints give the scan ports half the period in func mode, so
on every placement here the north slice's scan outputs fail by about
-494 ps (``scan_out[97]`` from ``u_slice3/scan_out[1]``) and set the WNS
of every RTL commit. On 60bad4f the slice's pin switches at 504.5 ps, and
with the port buffer (x 375 um, y 406 um) and the wire to the south edge
the port is reached at 1,047.0 ps, where the budget ends at about 553 ps
(1,176 - 35 - 588). These 79 endpoints (``scan_out`` and the scan inputs
of ``u_slice3``) stay apart from the RTL and are set aside in the next
table:

.. list-table::
   :header-rows: 1

   * - Commit
     - Internal WNS (ps)
     - Internal TNS (ns)
     - Internal failing endpoints
     - Scan port WNS (ps)
     - Scan port TNS (ns)
   * - 191a180
     - -533.4
     - -41.3
     - 487
     - -493.9
     - -13.1
   * - 95f0ece
     - -360.1
     - -63.9
     - 675
     - -494.1
     - -13.3
   * - 011aeda
     - -242.9
     - -16.1
     - 229
     - -441.7
     - -12.7
   * - 60bad4f
     - -298.4
     - -41.3
     - 412
     - -494.0
     - -13.4
   * - 6df2cd9
     - -293.6
     - -90.2
     - 615
     - -494.7
     - -12.8

The next table gives each group's worst slack and failing endpoints, with
the groups of the eighth pass. Paths that start at the reset's last stage
are set aside in the groups and given in the last row.

.. list-table::
   :header-rows: 1

   * - Group (end)
     - 191a180 (ps, endpoints)
     - 95f0ece (ps, endpoints)
     - 011aeda (ps, endpoints)
     - 60bad4f (ps, endpoints)
     - 6df2cd9 (ps, endpoints)
   * - D2 flag lookups (``d3_half``, ``d3_linkvalid``, ``d3_tags``)
     - -220.2, 2
     - -209.5, 21
     - -242.9, 2
     - -288.8, 2
     - -284.3, 2
   * - D3 forwarded state (``fwd_half``, ``fwd_linkvalid``, ``fwd_tags``)
     - -178.9, 17
     - -150.1, 21
     - -104.4, 7
     - -179.3, 3
     - -212.7, 3
   * - D1 head table address
     - -141.7, 29
     - -94.9, 29
     - -3.2, 3
     - -5.4, 4
     - met
   * - lookahead busy flag (``look2_busy``)
     - met
     - -115.8, 1
     - met
     - met
     - -53.9, 1
   * - reclaim victim (``victim_qid``, history)
     - met
     - met
     - -1.7, 2
     - met
     - met
   * - new-first-block buffer
     - -112.7, 27
     - -355.3, 37
     - -49.6, 3
     - -55.6, 4
     - -155.2, 37
   * - D3 decision registers (closes, eligibility, departure, link files)
     - -90.0, 95
     - -203.3, 143
     - -169.3, 65
     - -291.2, 151
     - -293.6, 158
   * - free list
     - -154.6, 4
     - -300.9, 7
     - -26.5, 33
     - -170.8, 40
     - -205.4, 4
   * - writeback FIFO
     - -25.0, 1
     - met
     - met
     - -285.3, 1
     - -166.5, 11
   * - ring table address and write data
     - -533.4, 188
     - -173.8, 268
     - -206.2, 65
     - -213.8, 124
     - -218.0, 216
   * - ring, other flops
     - -431.3, 75
     - -360.1, 64
     - -159.8, 26
     - -280.7, 38
     - -233.0, 78
   * - replenish eligibility read (``s1_lane_eligible``, ``s1_eligible_group``)
     - -86.6, 16
     - -129.2, 17
     - met
     - met
     - -146.9, 17
   * - replenish group maxima and pick
     - -306.1, 17
     - -200.9, 26
     - met
     - -211.6, 13
     - -210.6, 26
   * - prefetch
     - met
     - -13.6, 1
     - met
     - -10.6, 1
     - -126.3, 3
   * - enqueue
     - -54.0, 7
     - -109.4, 21
     - -55.3, 18
     - -298.4, 29
     - -161.3, 30
   * - other (scan ports, clock gate enables)
     - -493.9, 88
     - -494.1, 98
     - -441.7, 84
     - -494.0, 81
     - -494.7, 96
   * - paths from the reset's last stage
     - met
     - met
     - met
     - met
     - -20.4, 12

The WNS of 60bad4f (-494.0 ps against -297.3 ps for ad890be in the eighth
pass) comes from the scan ports, under the budget that main keeps.
Without them its worst endpoint is at -298.4 ps, close to ad890be's
-297.3 ps (other slice views and the zero scan budget), and better than
95f0ece, which carries the items of ad890be (-360.1 ps, -63.9 ns on 675).
On main's flow the best placement is 011aeda (items 1 to 8), at -242.9 ps
and -16.1 ns on 229 internal endpoints, so items 9 and 10 cost 55.5 ps and
25.2 ns there. The paths point at item 9 (ef9255b): at 60bad4f 154 failing
endpoints start at its copy ``u_prefetch.issue_copy_valid``, against 67 at
``u_prefetch.issued_last`` on 011aeda, and the D3 decision registers go
from -169.3 to -291.2 ps. Items 9 and 10 were not placed apart, so item
10's own share is not measured. The D2 group, which item 10 is for, goes
from -242.9 to -288.8 ps. Items 6 to 10 take the new-first-block buffer
from -355.3 to -55.6 ps, the ring's other flops from -360.1 to -280.7 ps,
the free list from -300.9 to -170.8 ps and the D1 head table address from
-94.9 to -5.4 ps against 95f0ece. Four groups fail by more at 60bad4f than
at 95f0ece, and their paths were read on the database of 60bad4f:

- D2 flag lookups, -209.5 to -288.8 ps. The head table's read data
  (``u_head_table.g_bank[0]`` at x 94 um, y 241 um) passes the lane pick
  by 417.6 ps, and then one bit of the picked head runs through 18 wire
  and slew buffers (BUFx2 to BUFx4) to the decoding at x 31 um, y
  281 um, which it reaches at 923.2 ps. The flags and the forwarding
  logic bring it back to ``d3_half`` at x 152 um by 1,404.8 ps. Item 4
  took the late link's compare (``freed_last``, the start of this
  group's worst path on main) off the path, and item 10 its flop's loads,
  so the pick and the head's fan-out to the decoders now set it.
- D3 decision registers, -203.3 to -291.2 ps. The paths start at item 9's
  copy ``u_prefetch.issue_copy_valid`` (x 391 um, y 123 um), run down to
  the tag compares in the south rows (y 9 to 10 um) and back, pass the
  dequeue's logic at x 155 to 185 um, y 230 to 270 um, and reach
  ``close_request_qid[6]`` at x 358 um by 1,406.0 ps. Item 9
  moved the start of these paths from the issue's flop to its copy, but
  the tag entries still stand in the south rows.
- Enqueue, -109.4 to -298.4 ps. The tail table's address runs from
  ``u_enqueue.skid_valid[0]`` (x 83 um, y 406 um) through cells in the west
  edge column beside ``u_slice3`` and the band (x 5 um, y 402 to 487 um),
  which main's flow leaves open, and down to the macro at x 9 um, y
  241 um (1,389.4 ps). No
  item of the pass touches the enqueue unit, so this is the placer's
  response to the new netlist.
- Writeback FIFO, met to -285.3 ps, one endpoint (``taken_last``, from the
  ring table's read data). No item touches the writeback unit either.

D2 lookups
==========

11. The table's source of D2's flag lookup decodes every lane of the head
    table's read data, and the lane pick (``d2_lane_pick_read``) selects
    the decoded lines, as item 8 does for D3's successor lookup. The
    decoders then start at the macro's output, and the head's bits no
    longer fan out from the pick to decoders placed beside the flags
    (6df2cd9, ``a_read_decode``, which compares the picked lines with the
    decode of ``d2_read_head`` in every cycle). The picked head itself
    still feeds ``d3_head``, the forwarding compares and the link read.

The change moves no port, table access or decision by a cycle, and the
lines it forms equal the old decode in every cycle, so the specification
and the reference model stand. ``signoff run signoff/htc.toml --only
lock,design,bench -j 2`` passes on 6df2cd9 (``build/so_bench_2``, 120 s)
with the figures of main. The new assertion was seen to stop a bench run
on a changed copy of ``rtl/htc_dequeue.sv``, built with the sign-off
bench's Verilator command (seed 1):

.. list-table::
   :header-rows: 1

   * - Change to the copy
     - Stopped by
     - Runs
   * - bit lines of each lane decoded from the neighbouring lane
     - ``a_read_decode``
     - ``workload`` at 458 ns, ``sweep`` at 1,658 ns
   * - the same
     - ``a_head_decode``, before ``a_read_decode``
     - ``ring`` at 451 ns

``make top-synth-db THREADS=2`` and ``signoff run signoff/htc.toml -D
variant=synth --only rtl -j 2`` on the netlist of 6df2cd9 pass 7 of 8
items in 922 s, the eighth again being the pending row ``htc:rtl``, with
the same 8 of 43,283 compare points on random cycles.

Placed at 6df2cd9, the D2 group reads -284.3 ps against -288.8 ps at
60bad4f. The buffer chain of the picked head's bit is gone, but the
decoders, the lane pick and the source select now come before the wire
and end at 586.5 ps (five levels, RVT and LVT cells, which the SLVT swap
did not reach), against 417.6 ps for the pick alone. The line then runs
through four BUFx12 to its select at x 62 um, y 284 um (867.5 ps), to the
flags at x 31 to 34 um and back to ``d3_half`` by 1,399.2 ps, against
1,404.8 ps before::

    u_dequeue.u_head_table.g_bank[1].u_ram.u_macro/rd_out[62]  fakeram_256x64   123.8  240.6   239.8
    _090619_/Y                                                  OA211x2_ASAP7_75t_R  129.8  232.7   586.5
    _091893_/Y                                                  OR2x2_ASAP7_75t_L     61.5  284.0   867.5
    u_dequeue.d3_half$_DFF_P_/D                                 SDFHx1_ASAP7_75t_SL  154.1  235.7  1399.2

The rest of the placement is worse: without the scan ports the TNS goes
from -41.3 to -90.2 ns and the failing endpoints from 412 to 615, spread
over the D3 decision registers (-293.6 ps, from ``issue_copy_valid`` as
before), the new-first-block buffer, the ring and the replenish unit,
and 12 paths from the reset's last stage now fail (-20.4 ps). The
placement has 87 more cells. One placement cannot part the change's own
effect from the placer's response to the new netlist, but the change
gains 4.5 ps on its group while the placement loses 48.9 ns of internal
TNS, so item 11 was withdrawn. The
branch's RTL is that of 60bad4f again (5ac8219), on which ``signoff run
signoff/htc.toml --only lock,design,bench -j 2`` passes once more with the
same figures (``build/so_bench_3``, bench 133 s). A mutant draw on 6df2cd9
was stopped before its end, when the RTL in its worktree was restored, and
gives no figure.

Not run
=======

Each commit was placed once, with two placer threads, so the group
figures mix the changes with the placement's response to each netlist.
f8c10d9, e9ac4b4 and ef9255b (items 6, 7 and 9) were not placed on
main's flow, so the shares of items 6 and 7 and of items 9 and 10 apart
are not measured, and the paths of 011aeda were read only for their
start points. The
clock tree, global route, hold and leakage were not run on these databases,
and ``make check-slvt`` was not run (the swap's own count is given).
``make top-report`` ran after every placement, but its timing is in the
flow's mode and its trial global route was not read. ``make model``,
``make check-flat-timing``, coverage and gatesim were not run, and the
size check was not run on this branch (the eighth pass counted 75,503
cells on the same top RTL, against the limit of 48,000). The scan ports'
func budget was left as main has it, so the 79 scan endpoints stay open,
and no other budget was derived. The tag entries in the south rows, the
enqueue's run through the west column beside ``u_slice3``, and a placement
region for the block flags were not tried.
