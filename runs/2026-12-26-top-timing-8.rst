===================================================
Top timing: eighth pass, scan budgets and the ring
===================================================

The block top ``htc`` was placed at each step below with ``make top-place
THREADS=2`` and reported with ``make top-report THREADS=2``, in a worktree
of its own, on one copy of the routed slice's final views (abstract,
Liberty at SS, TT and FF, written from 19:23 to 19:28 on 2026-12-25), the
same views as the seventh pass. Timing is setup in func mode at SS with 5%
OCV and 35 ps uncertainty, from ``find_timing_paths`` on the placed
database (after the repair rounds and the SLVT swap) with placement
parasitics and ideal clocks, in a session of its own that reads the
committed ``constraints/htc.sdc`` of the commit placed. The failing
endpoints are sorted into the groups of the seventh pass by a short script
outside the repository. The SRAM views are typical only and the slice is
an abstract, so every slack here is an estimate.

Baseline
========

Main at 1fb4e45 (the RTL of 3b9780e) places at -531.2 ps, against
-530.6 ps in the seventh pass::

    SLVT swap: 9009 of 90519 cells SLVT (9.95%)
    wns -531.2
    tns -63475.5
    failing 533

As before, the ring's read address sets the WNS and the slices' scan
outputs follow at -474.4 ps (``scan_out[97]``), with 61 scan outputs
failing.

Scan ports in func mode
=======================

The constraints gave the scan ports half the period in func mode (588 ps
of external delay). No document sets that figure. The architecture's pin
table budgets the scan and test ports at 5 ns in ``shift`` only, the
locked limits give them no budget in ``func`` (their shift entry is half
of the 100 MHz shift period on each side), and in func mode ``scan_en``
and ``test_mode`` are held low, so no chain data crosses these ports.
Constraints with no external delay on them in func mode (8893f1a) were
tried on the branch, not merged: sign-off's sdc check wants a func budget
above 0. In that form the ports stayed timed against ``clk``, and
sign-off's own entry for the scan ports in func mode and the budget table
of the specification followed the constraints.

The slices' scan ports keep their 400 ps in func mode. With the top's
budget at 0 (8893f1a), that figure is the top's share between the slice pin and the
south edge, which the slice's budget leaves to the top:
1,176 - 35 - 400 = 741 ps for the slice's pin after the mean clock
arrival, and 400 ps for the top's port buffer and wire. The seventh
pass's budget left the top -188 ps (1,176 - 35 - 588 - 741), so the two
levels' budgets did not close before this change. On the baseline
placement the top's run from ``u_slice3`` to ``scan_out[97]`` takes
540.7 ps (the port buffer beside the slice, 133.5 ps, and the wire to the
south edge, 407.2 ps), more than the 400 ps. The port passes because the
slice's pin switches at 486.7 ps, well inside its budget. The top's run
for the north slice therefore stays open against the slice's derived
budget (section Worst paths left).

The constraints of 8893f1a, read on the baseline's placed database
without placing again, give:

.. list-table::
   :header-rows: 1

   * - Figure
     - 588 ps (1fb4e45)
     - 0 ps (8893f1a)
   * - WNS (ps)
     - -531.2
     - -531.2
   * - TNS (ns)
     - -63.5
     - -49.4
   * - Failing endpoints
     - 533
     - 451
   * - Failing scan outputs
     - 61
     - 0
   * - Failing slice scan inputs (``u_slice3``, ``u_slice2``)
     - 21
     - 0
   * - ``scan_out[97]`` slack (ps)
     - -474.4
     - +113.6

The scan inputs of the two upper slices failed by up to -218.5 ps before
(``scan_in[106]`` to ``u_slice3/scan_in[10]``), since the slices' views
time them in func mode and the top's input delay of 588 ps left too
little for the wire from the south edge. They are the other 21 of the 82
endpoints that the change clears.

RTL changes
===========

1. The ring table's read takes three candidate queues and their picks in
   place of ``r1_qid``: the side op or the prefetch (``r1_side_qid``,
   which flops select among flops), the deferred block (``retry_qid``) and the
   writeback FIFO's head (``wbq_qid``). ``htc_table_pair`` takes a
   parameter ``READS`` and looks up the bank flag of each candidate row
   with its own kept one-hot selects and its own forwarding of the pending
   flag, and the picks select among the flags and rows. The bank
   addresses, chip enables and write enables then wait for the picks and a
   three-way select in place of ``r1_qid``'s priority chain followed by
   the 256-flag lookup (a7a722e, ``a_read_candidates`` in the ring and
   ``a_read_bank`` in the pair, which compares with a single lookup of the
   picked row). The other two pairs keep one read (``READS`` = 1) and the
   same logic as before.
2. The prefetch unit's issue check counts the credits in a kept copy of
   its own (``issue_credits``). The register port's status read held the
   only count flops at the south edge, and the check's path went from the
   credit return at the east edge to the south edge and back to the band
   (336f033, ``a_issue_credits``).
3. The replenish unit reads the S0 group's maximum, runner-up and
   maximum's lane through kept one-hot selects (``s0_select``), which the
   kept levels take too. Before, each bit of ``s0_group`` drove the 64-way
   multiplexers through a chain of 18 slew and wire buffers to the east edge
   and back (1537c42, ``a_s0_select``).
4. D2's flag lookup decodes the write register's stored head and a late
   link's block (``link_write_next_q``) as two sources, so the late link's
   compare (``freed_last``, ``link_write_valid_q``, ``late_match``) only
   picks decoded lines. Before, it reached the lookup through the write
   register's patched word (2655109, checked by ``a_head_decode``, which
   compares the picked lines with the decode of ``d2_head``).
5. The ring's busy row is decoded from the three candidate queues of item
   1, with the writeback head taken when nothing reads, as ``r1_qid``
   does, so the row select of the 1,024 busy flags no longer waits on
   ``r1_qid`` (ad890be, ``a_busy_row``).
6. The defer store's oldest-entry compares take each candidate queue, and
   the read's pick selects the matches (0f80c53, ``a_here_match``).
7. The dequeue's head table takes D1's three candidate queues (the
   reclaim's head, the buffer drain, the request) and their picks, as the
   ring table does in item 1 (92cfc96, ``a_head_read_pick``).
8. D3's successor lookup decodes every lane of the three link files, and
   the link pick selects the decoded lines, so the decoders start at the
   files' read data in place of after the 12-way pick (abcefac,
   ``a_link_decode``).
9. The dequeue's tag compares and fill checks take the busy tags from the
   held tags and kept copies of the issue (valid, tag and issued block) in
   the prefetch unit. The issued tag's term compares the copied block, which
   the issued tag's entry holds in that cycle, so ``issued_last`` no longer
   reaches the compares of the tag entries in the south rows (064ae17,
   ``a_busy_here``, which also checks the copied block against the entry).
10. The late link's source of item 4 decodes a kept copy of
    ``link_write_next_q`` (``late_head_block``), apart from that flop's 64
    tag compares and the link forwarding (d27e7b5, ``a_head_decode``).

No change moves a port, a table access or a decision by a cycle, and every
new form gives the same values as the old one in every cycle in which they
are used, so the specification and the reference model stand as they are.
``signoff run signoff/htc.toml --only lock,design,bench`` passes at every
commit above (``build/so_bench_2`` to ``so_bench_11`` of this worktree,
with ``-j 2`` at a7a722e and ``-j 1`` beside a placement for the rest):
lock 2 of 2, design 14 of 14, bench 16 of 16, and the workload figures
1.0, 0.9415, 0.5 and 0.4695 with a latency of 8 cycles, as on main. The
first form of item 1 failed it (section Withdrawn). 8893f1a changes no
RTL and was not run on its own. Its constraints and sign-off entry, tried
on the branch and not merged, are read by every run from a7a722e on, so
every placement of this record from a7a722e on has the scan ports' zero
func budget. With main of a850dde merged into
a820267 in a scratch worktree (runs/README.rst aside, where both add
rows), whose bench stages every tag in flight, the same command with
``-j 1`` passes as well, with the same figures.

Each new assertion was seen to stop a bench run on a changed copy of the
RTL, built with the sign-off bench's Verilator command (seed 1).

.. list-table::
   :header-rows: 1

   * - Change to the copy
     - Stopped by
     - Runs
   * - deferred block's candidate replaced by the writeback head (a7a722e)
     - ``a_read_candidates``
     - ``closes`` at 10,167 ns (not ``workload``, ``ring``)
   * - side op's pick with the close ahead of the probe (a7a722e)
     - ``a_read_candidates``
     - ``cache`` at 6,964 ns (not ``closes``, ``drops``, ``hotspot``)
   * - pending flag forwarded to the first candidate only (a7a722e)
     - ``a_bank_flag`` (the pair's check against a plain flag array), before ``a_read_bank``
     - ``workload`` at 442 ns, ``ring``, ``closes``, ``cache``
   * - the same, with ``a_bank_flag`` taken out of the copy
     - ``a_read_bank``
     - ``workload`` at 442 ns
   * - credit copy without the accepted reads (336f033)
     - ``a_issue_credits``
     - ``workload`` at 446 ns
   * - maximum's lane read through the neighbouring group's select (1537c42)
     - ``a_s0_select``
     - ``workload`` at 444 ns
   * - late link's source decoded from ``link_write_block_q`` (2655109)
     - ``a_head_decode``
     - ``ring`` at 9,035 ns, ``sweep`` at 6,476 ns (not ``workload``, ``closes``, ``cache``, ``hotspot``, ``drops``, ``latency``, ``registers``)
   * - writeback head's busy row also picked in a deferred block's read (ad890be)
     - ``a_busy_row``
     - ``closes`` at 10,167 ns (not ``workload``)
   * - deferred block's match taken against the writeback head (0f80c53)
     - ``a_here_match``
     - ``closes`` at 10,167 ns (not ``cache``)
   * - every valid entry in place of the oldest of its queue (0f80c53)
     - none
     - ``closes`` and ``cache`` pass
   * - drain's candidate row replaced by the request's (92cfc96)
     - ``a_head_read_pick``
     - ``workload`` at 466 ns, ``closes`` at 443 ns
   * - link lane's bit lines decoded from the neighbouring lane (abcefac)
     - ``a_link_decode``
     - ``workload`` at 1,359 ns
   * - copied issued block with its lowest bit inverted (064ae17)
     - ``a_busy_here``
     - ``workload`` at 443 ns
   * - late link's copy taken from ``link_write_block`` (d27e7b5)
     - ``a_head_decode``
     - ``sweep`` at 6,476 ns, ``ring`` at 9,035 ns

The change that takes every valid entry alters the matches only when a
queue holds two deferred blocks at the read, which neither run reached, so
that case of ``a_here_match`` was not seen to stop a run.

Results
=======

The first table gives each placement after the repair and the swap. Cells
count standard cells with the placement's buffers, without tap cells, as
the swap counts them, and the SLVT share is the swap's own count. The row
of 8893f1a reads the baseline's database with the constraints of that
commit (tried on the branch, not merged) and was not placed.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Cells
     - SLVT share
   * - 1fb4e45
     - main, baseline
     - -531.2
     - -63.5
     - 533
     - 90,519
     - 9.95%
   * - 8893f1a
     - scan budgets (not merged), not placed
     - -531.2
     - -49.4
     - 451
     - 90,519
     - 9.95%
   * - a7a722e
     - scan budgets (not merged), item 1
     - -360.1
     - -49.7
     - 495
     - 91,026
     - 9.66%
   * - ad890be
     - items 1 to 5
     - -297.3
     - -39.3
     - 454
     - 91,909
     - 8.86%
   * - abcefac
     - items 1 to 8
     - -423.8
     - -49.0
     - 301
     - 93,025
     - 9.10%
   * - d27e7b5
     - items 1 to 10
     - -570.9
     - -53.3
     - 461
     - 96,767
     - 8.86%

The second table gives each group's worst slack and failing endpoints, with
the groups of the seventh pass. Paths that start at the reset's last stage
are set aside in the groups and given in the last row.

.. list-table::
   :header-rows: 1

   * - Group (end)
     - 1fb4e45 (ps, endpoints)
     - 8893f1a (ps, endpoints)
     - a7a722e (ps, endpoints)
     - ad890be (ps, endpoints)
     - abcefac (ps, endpoints)
     - d27e7b5 (ps, endpoints)
   * - D2 flag lookups (``d3_half``, ``d3_linkvalid``, ``d3_tags``)
     - -307.0, 2
     - -307.0, 2
     - -360.1, 2
     - -285.4, 9
     - -412.7, 6
     - -570.9, 14
   * - D3 forwarded state (``fwd_half``, ``fwd_linkvalid``, ``fwd_tags``)
     - -299.9, 5
     - -299.9, 5
     - -260.2, 3
     - -235.3, 10
     - -272.0, 31
     - -394.5, 3
   * - D1 head table address
     - -120.3, 29
     - -120.3, 29
     - -152.4, 29
     - -69.2, 28
     - -1.4, 4
     - met
   * - lookahead busy flag (``look2_busy``)
     - met
     - met
     - met
     - met
     - met
     - met
   * - reclaim victim (``victim_qid``, history)
     - met
     - met
     - met
     - met
     - met
     - met
   * - new-first-block buffer
     - -106.5, 19
     - -106.5, 19
     - -136.3, 13
     - -148.9, 7
     - -45.2, 3
     - -60.9, 5
   * - D3 decision registers (closes, eligibility, departure, link files)
     - -117.1, 116
     - -117.1, 116
     - -63.2, 52
     - -297.3, 151
     - -423.8, 152
     - -370.3, 157
   * - free list
     - -52.8, 3
     - -52.8, 3
     - -77.6, 1
     - -135.9, 1
     - met
     - -120.8, 1
   * - writeback FIFO
     - met
     - met
     - -162.1, 16
     - met
     - -27.0, 1
     - -151.5, 1
   * - ring table address and write data
     - -531.2, 129
     - -531.2, 129
     - -272.2, 213
     - -128.9, 182
     - -76.5, 78
     - -265.6, 200
   * - ring, other flops
     - -439.7, 96
     - -439.7, 96
     - -315.8, 118
     - -142.8, 40
     - -171.1, 10
     - -246.0, 46
   * - replenish eligibility read (``s1_lane_eligible``, ``s1_eligible_group``)
     - -16.1, 14
     - -16.1, 14
     - -115.1, 17
     - -41.3, 17
     - met
     - met
   * - replenish group maxima and pick
     - -203.9, 9
     - -203.9, 9
     - -159.7, 14
     - -99.9, 8
     - -73.6, 7
     - -149.4, 15
   * - prefetch
     - -167.7, 1
     - -167.7, 1
     - met
     - met
     - met
     - -66.0, 2
   * - enqueue
     - -87.0, 18
     - -87.0, 18
     - -16.5, 3
     - met
     - -4.5, 8
     - -43.2, 16
   * - other (slice scan outputs, clock gate enables)
     - -474.4, 92
     - -75.0, 10
     - -100.7, 14
     - -268.6, 1
     - -324.5, 1
     - -236.2, 1
   * - paths from the reset's last stage
     - met
     - met
     - met
     - met
     - met
     - met

Item 1 took the ring table's address from -531.2 ps to -87.6 ps at
a7a722e and to -76.5 ps at abcefac, and the ring's flag and pick flops
from -439.7 ps to -17.4 ps. The table's write data, which the ring's
decision drives, now leads the ring's group. Item 7 took the D1 head
table address from -120.3 ps to -1.4 ps at abcefac and met at d27e7b5.
The prefetch group (-167.7 ps at the baseline) met already at a7a722e,
before item 2, so item 2's share is not seen, and it fails again by
-66.0 ps at d27e7b5 (``tag_next``). The replenish pick read -99.9 ps at
ad890be with item 3, against -203.9 ps at the baseline and -159.7 ps at
a7a722e. At ad890be, the best placement of the pass, the WNS is
-297.3 ps and the TNS -39.3 ns on 454 endpoints, against -531.2 ps and
-63.5 ns on 533 for main.

The later placements are worse, although each change did what it was
for on its own paths. At abcefac 154 of the 301 failing endpoints start
at the prefetch unit's ``issued_last``, whose paths run to the tag
compares in the south rows (x 300 to 390 um, y 5 to 10 um) and back to
D3's decision registers (-423.8 ps). Item 9 removed every one of them at
d27e7b5, where none of the 461 failing endpoints starts at that flop. The
tag compares still stand in the south rows there, and D3's decision
registers fail by -370.3 ps from ``fwd_tags_moved``, which selects the
candidate's tags, through the same rows. At d27e7b5 the D2 flag lookups
set the WNS at -570.9 ps: the head table's read data passes its lane
pick and source select by 417.5 ps and then runs to the channel under the band (x 54 um,
y 120 um, 1,071.8 ps) and up the west column to the flags (y 286 to
359 um) before it comes back to ``d3_half``. The logic ahead of that run
ends at 417.5 ps, against 647.4 ps on the baseline's worst D2 path
(-307.0 ps), so the wire to the flags and back took more than the group
lost. The pass
ends at
-570.9 ps and -53.3 ns on 461 failing endpoints at d27e7b5.

Worst paths left
================

The block flags (``half`` and ``linkvalid``, 1,536 each) are placed in
the west edge column and in the channel under the band, wherever the
placer finds room, and every path through their lookups (the D2 flag
lookups, D3's forwarded state) crosses 100 to 300 um to them and back.
Items 4, 8 and 10 shortened the logic ahead of the lookups by a few
levels, but the wire to the flags sets these groups, and its length
changed by several hundred ps from one placement to the next. Placing the
flags by a region near D2 and D3, or keeping the arrays apart from the
band's spill, was not tried.

The tag entries (``tag_block``, 704 flops) stand partly in the south rows,
and the compares of D2 and D3 with them run there and back (D3's
decision registers, -370.3 ps at d27e7b5, and the clock gate enable of
the ``other`` group). The ring's decision runs from the table's read
data through cells in the east edge column (x 436 to 439 um) before it
reaches the table's write data and the units that take it (-265.6 ps).

The top's port buffer and wire from ``u_slice3``'s scan outputs to the
south edge take 540.7 ps on the baseline's placement, against the 400 ps
that the slice's scan budget leaves to the top. The ports pass on the
slice's own arrival, but a repeated wire or the pins nearer the slices'
column (flow/htc/pins.tcl) is needed for the budgets to close on their
own. Neither was tried.

Withdrawn
=========

- The first form of item 1 also formed the single read's row from its pick
  in the two pairs that keep one read, so that a pair without a read
  looked up row 0. The enqueue's tail table then stopped 11 of the 16
  bench runs on ``a_bank_flag`` (``build/so_bench_1``), which checks the
  flag of the row in every cycle. The pairs with one read now take the row
  and flag as before, and ``a_bank_flag`` skips cycles without a read only
  in a pair with several candidates. This form was never committed.

Not run
=======

Each commit was placed once, with two placer threads, so the group
figures mix the changes with the placement's response to each new
netlist, as the seventh pass found too: abcefac adds items 6 to 8 to
ad890be and fails 153 fewer endpoints, but its WNS is 126.5 ps worse,
from the issue flop's paths through the south rows that item 9 is for.
The clock tree, global route, hold and leakage were not run on these
databases, and ``make check-slvt`` was not run (the swap's own count is
given). ``make top-report`` ran after every placement, but its timing is
in the flow's mode and its trial global route was not read. ``make
model``, ``make check-flat-timing``, coverage, gatesim and mutants were
not run, and no change alters the cycle behaviour that the models hold.
The slice was not placed or routed again, and its sign-off was not run
with the top's zero scan budget, which leaves the slice's own constraints
as they were. The mutant draw on the RTL of this pass was not run, so
whether the new select logic leaves survivors is open. Main's flow of
2b4e57f holds the west edge column to 10% in global placement, where
these placements put much of the block flags' lookup. No placement here
used it, so how the flags' groups fare with it is open.

Size
====

``signoff run signoff/htc.toml --only size -j 1`` counts 75,503 cells on
the netlist of d27e7b5, buffers and ties aside (85,229 in all), against
72,599 at 3b9780e and the limit of 48,000, so the check stays open and
this pass adds 2,904 cells (4.0%). The extra flag lookups of items 1 and 7
(two more candidates in each of the ring's two pairs and in the head
table), the decoders of items 4 and 8 and the copies of items 2, 9 and
10 add cells, and no item removes any. The share of each was not counted.

``make top-synth-db`` and ``signoff run signoff/htc.toml -D variant=synth
--only rtl -j 2`` on the netlist of d27e7b5 pass 7 of 8 items in 1,009 s.
The eighth is the pending row htc:rtl, under which nothing fails any more,
as at 3b9780e. 8 of 43,283 compare points rest on 20,000 random cycles
(``u_ring.defer_older``), as before.
