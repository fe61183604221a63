================================================
Top timing: sixth pass, SLVT swap and the ring
================================================

The block top ``htc`` was placed at each step below with ``make top-place
THREADS=3``, with scan, the clock gates from synthesis and the two repair
rounds of 9c23106, on one copy of the slice's abstract and timing views
(written at 15:15 from the slice's tree database, clock tree arc 571.4 ps),
read by every run here. The edge columns are open to cells in the flow of
main, as under ``HTC_PORT_STRIP=1000`` in the fifth pass, so the variable
no longer exists and was not given. Timing is setup in func mode at SS
with 5% OCV and 35 ps uncertainty, from ``report_wns``, ``report_tns`` and
``find_timing_paths`` on the placed database with placement parasitics and
ideal clocks, in a session of its own. Leakage is ``report_power`` at TT on
the same database. The failing endpoints are sorted into the groups of the
fifth pass by a short script outside the repository. The SRAM views are
typical only and the slice is an abstract, so every slack here is an
estimate. ``make top-report`` was not run (section Not run).

SLVT swap
=========

The slice leaves SLVT out (``ASAP7_USE_VT = RVT LVT``), because ABC mapped
27% of its cells to SLVT, over the 25% that the specification allows at
each level. The top now reads SLVT, and the Makefile puts every SLVT cell on
the top's dont-use list, so synthesis, placement, the repair, the tree and
hold repair never choose one. After the repair rounds, flow/htc/slvt_swap.tcl
swaps cells on the worst failing paths to their SLVT twins, in a session of
its own, until ``HTC_SLVT_SHARE`` percent of the cells (20 by default,
counted as the SLVT check counts them) are SLVT.

Each pass takes the worst ``HTC_SLVT_ENDPOINTS`` (200) failing endpoints,
swaps every RVT and LVT cell on their paths except clock gates, and
estimates the parasitics again. Once the worst paths are SLVT from end to
end a pass swaps fewer cells than it has endpoints, and the next takes twice
as many. The swap ends at the limit, or when a pass over every failing
endpoint finds fewer than 100 cells. Two faults were found while it was
written.

- A swapped cell's nets keep no estimated parasitics until the next
  estimate. Without an estimate in each pass, the swap's own timing read
  -424.4 ps and -13.4 ns after 7,387 cells, and the same database read
  -878.1 ps and -571.9 ns once the parasitics were estimated again. In a
  test session, one pass of 939 cells read -688.5 ps before the estimate
  and -929.2 ps after it.
- Reading a path found before ``estimate_parasitics`` after it stopped
  OpenROAD with signal 11, so each pass takes its figures first.

The swap ran on the repaired placement of 3b8f885 (main's RTL, with the
flow of d48fe85 and ``HTC_SLVT_SHARE=0`` for the row without it) in 22
passes and ended by the rule of 100 cells with 14,159 cells swapped::

    SLVT swap pass 1: 200 endpoints from -1158.3 ps, 939 cells swapped, 939 SLVT, WNS -929.2 ps
    SLVT swap pass 16: 2980 endpoints from -858.4 ps, 2809 cells swapped, 13156 SLVT, WNS -858.4 ps
    SLVT swap pass 22: 2441 endpoints from -858.4 ps, 88 cells swapped, 14159 SLVT, WNS -858.4 ps
    SLVT swap: 14159 of 91225 cells SLVT (15.52%)

The WNS stops at -858 ps in the swap's session (-847.9 ps in the session
of the measurement) from
pass 12 on, where the worst path is SLVT from end to end. The passes after
it gain TNS only.

The table gives the same placement before and after the swap.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without the swap
     - With the swap
   * - WNS (ps)
     - -1,158.3
     - -847.9
   * - TNS (ns)
     - -1,380.9
     - -355.1
   * - Failing endpoints
     - 4,137
     - 2,415
   * - SLVT cells (``make check-slvt LEVEL=htc``)
     - 0 of 91,225
     - 14,159 of 91,225 (15.52%, 17.18% of the area)
   * - Standard-cell leakage at TT (uW)
     - 35.1
     - 275.8
   * - Leakage at TT with the memories and slices (mW)
     - 2.48
     - 2.72

The swap takes the top's standard-cell leakage up by a factor of 7.9, and
the block's leakage, which the memories and slices set, by 10%.

Liberty files
-------------

For the top, the flow's lists for SS (``LIB_FILES``, ``WC_NLDM_LIB_FILES``),
TT (``TC_NLDM_LIB_FILES``) and FF (``BC_NLDM_LIB_FILES``) now hold the SLVT
files of the five groups beside RVT and LVT, and the SLVT LEF and GDS are in
``ADDITIONAL_LEFS`` and ``GDS_FILES``, so the views of each corner that
``make top-views`` writes read them. The slice's lists hold no SLVT file.
The project's flat timing checks read all three threshold voltages at SS
and FF already. Sign-off reads the kit's SS, TT and FF Liberty in the
flavours that the layout uses, as its help states, so its power and leakage
take the SLVT files once a routed top holds SLVT cells. No sign-off power
run was made in this pass.

Synthesis with SLVT read and barred gave a netlist of 80,633 cells against
80,987 with the RVT and LVT files alone, on the same RTL, and no SLVT cell.
The rows below are all synthesized with SLVT barred.

RTL changes
===========

After the swap the ring's decision set the worst groups. The worst path ran
from the ring table's read data through the decision, then about 220 um
down to the south edge and back, to the ring table's write data::

    u_ring...g_bank[0].u_ram.u_macro/rd_out[14] (fakeram_256x64)   336.0 240.6    239.8
    _077414_/Y (OA21x2_ASAP7_75t_SL)              decision          265.4 234.9    734.2
    wire3378/Y (BUFx12f_ASAP7_75t_SL)             9 buffers         284.9 229.0   1022.6
    wire3370/Y (BUFx12f_ASAP7_75t_SL)             7 buffers down     77.1  10.5   1294.5
    _077417_/Y (INVx8_ASAP7_75t_SL)               shared inverter    55.4  10.5   1306.5
    wire3264/Y (BUFx16f_ASAP7_75t_SL)             4 buffers up      205.4 238.1   1582.0
    wire2822/Y (BUFx12f_ASAP7_75t_SL)             9 cells later     408.6 268.6   1937.2
    u_ring...g_bank[1].u_ram.u_macro/wd_in[31]                                          -847.9 (VIOLATED)

The columns give x and y in um and the arrival in ps. The inverter drives
the free list's count adder, whose flops stand at the south edge (x 50 to
56 um, y 6 to 11 um on the placement of 3b8f885), and, through buffers,
the ring's write data, the replenish pick and the enqueue's
``fetch_quad``. A single net carried the prefetch decision
(``prefetch_go``) to the free list's pop and to the ring's own lane update,
and placement put the shared inverter beside the count. Every load of the
count's flops stands beside them, among them the next flop of a scan chain
(``u_regs.deq_count``). The prefetch credits, the register port's
statistics counters and 160 of the 704 fill tag flops stand in the south
rows as well. The 16 memories take about 200 of the band's 434 um, so at
the placement density of 0.70 the band holds roughly 60% of the control
logic's 13,435 um2 (an estimate from the outline), and the rest goes to
the channels and the south rows. Which units go there, and why, was not
traced further.

1. The appended block is picked by a flop of the op's kind
   (``r2_append_prefetch``) in place of the decision, because a prefetch
   and a relink never share an op (``a_append_block``). The decision then
   reaches the link file's, the buffer's and the block flags' valids, and
   not their 11 data bits.
2. The other units take the prefetch decision from cells of their own
   (``prefetch_issue``): the free list's pop, the prefetch unit's issue, the
   read issue and the eligibility clear (``a_prefetch_issue``). The copy
   starts from a flop of the op's kind of its own (``r2_issue_prefetch``).

Item 2 took three forms. At f2b34c0 the free list's pop alone was a second
kept net with the same expression. Synthesis joined the two expressions
and drove the copy by a buffer from the decision::

    BUFx2_ASAP7_75t_R _145219_ (.A(\u_ring.prefetch_go ), .Y(\u_ring.prefetch_issue ));

That buffer goes with ABC's buffers before placement, so the netlist of
f2b34c0 has one decision net as before, and its row in the tables below
shows item 1 alone. The second form gave every other unit the copy, and its
placement repeated the repair figures of f2b34c0 to 0.01 ps and the swap's
first six passes exactly, so it was stopped there and not committed. At
f2b34c0 the worst path had gone south through the inverter of the
prefetch unit's side of the same net (x 64.0 um, y 10.3 um), whose loads
were the free count, the prefetch credits' ``tag_available`` and
``rd_issue_ok`` and the replenish pick. The third form, with the flop of
its own, is the one committed.

No change moves a port, a table access or a decision by a cycle, so the
specification and the reference model stand as they are. Each assertion
compares the new form with the old one in every bench run, and each was
seen to stop bench run ``workload`` on a changed copy of the RTL (a local
Verilator build with the sign-off bench's command): ``a_append_block``
with the kind flop held at 0, and ``a_prefetch_issue`` with the copy's
``data_ready`` term replaced by ``~ring_empty`` (and, as
``a_prefetch_pop``, in the first form) and with its own kind flop held at
0.
``signoff run signoff/htc.toml --only lock,design,bench -j 2`` passes at
3b8f885 with the flow of d48fe85, at f2b34c0, on the second form of item
2 and at a28c226 (``build/so_bench_1`` to ``so_bench_4``): lock 2 of 2, design 14 of 14,
bench 16 of 16, and the workload figures 1.0, 0.9415, 0.5 and 0.4695 with
a latency of 8 cycles.

Results
=======

The first table gives each placement after the repair and the swap. Cells
and area count standard cells with the placement's buffers, without tap
cells. The SLVT share is that of ``make check-slvt LEVEL=htc`` on the
placed database.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Cells, area (um2)
     - SLVT share
   * - 3b8f885 (flow of d48fe85, ``HTC_SLVT_SHARE=0``)
     - main, baseline
     - -1,158.3
     - -1,380.9
     - 4,137
     - 91,225, 13,435
     - 0%
   * - d48fe85
     - SLVT swap, same placement
     - -847.9
     - -355.1
     - 2,415
     - 91,225, 13,435
     - 15.52%
   * - f2b34c0
     - 1 (2 joined by synthesis)
     - -804.9
     - -161.7
     - 1,625
     - 90,882, 13,442
     - 13.68%
   * - a28c226
     - 2
     - -849.3
     - -1,079.5
     - 1,928
     - 90,489, 13,345
     - 15.55%

Before the swap, the repair's session read -1,158.3 ps and -1,380.9 ns on
3b8f885, -1,127.3 ps and -931.7 ns on f2b34c0, and -1,161.7 ps and
-2,116.6 ns on a28c226 (in the flow's constraints). The standard-cell
leakage at TT is 235.1 uW at f2b34c0 and 261.6 uW at a28c226.

The second table gives each group's worst slack and failing endpoints.
Paths that start at the reset's last stage are set aside in the groups and
given in the last row.

.. list-table::
   :header-rows: 1

   * - Group (end)
     - 3b8f885 (ps, endpoints)
     - d48fe85 (ps, endpoints)
     - f2b34c0 (ps, endpoints)
     - a28c226 (ps, endpoints)
   * - D2 flag lookups (``d3_half``, ``d3_linkvalid``, ``d3_tags``)
     - -842.3, 64
     - -276.0, 6
     - -357.9, 5
     - -332.5, 9
   * - D3 forwarded state (``fwd_half``, ``fwd_linkvalid``, ``fwd_tags``)
     - -831.9, 67
     - -337.5, 7
     - -307.0, 36
     - -337.9, 46
   * - D1 head table address
     - -364.2, 20
     - -97.2, 20
     - -82.8, 20
     - -471.9, 20
   * - lookahead busy flag (``look2_busy``)
     - -461.3, 1
     - -183.9, 1
     - -132.3, 1
     - -114.1, 1
   * - reclaim victim (``victim_qid``, history)
     - -192.9, 18
     - met
     - met
     - met
   * - new-first-block buffer
     - -585.0, 213
     - -236.8, 213
     - -228.5, 37
     - -340.6, 37
   * - D3 decision registers (closes, eligibility, departure, link files)
     - -524.2, 870
     - -211.9, 218
     - -148.3, 60
     - -453.4, 218
   * - free list
     - -848.3, 131
     - -335.8, 11
     - -335.3, 11
     - -274.0, 14
   * - writeback FIFO
     - -400.7, 59
     - -34.8, 1
     - met
     - met
   * - ring table address and write data
     - -1,158.3, 386
     - -847.9, 216
     - -804.9, 127
     - -539.1, 132
   * - ring, other flops
     - -1,076.6, 224
     - -763.4, 142
     - -699.5, 65
     - -447.6, 87
   * - replenish eligibility read (``s1_lane_eligible``, ``s1_eligible_group``)
     - -597.4, 17
     - -131.9, 17
     - -159.5, 17
     - -632.0, 17
   * - replenish group maxima and pick
     - -1,132.6, 1,235
     - -813.6, 1,171
     - -638.1, 1,096
     - -849.2, 1,175
   * - prefetch
     - -930.8, 20
     - -637.8, 5
     - -607.1, 5
     - -387.8, 6
   * - enqueue
     - -707.4, 282
     - -446.6, 217
     - -188.7, 34
     - -227.8, 57
   * - other (slice scan outputs, clock gate enables)
     - -573.9, 180
     - -545.3, 123
     - -544.8, 111
     - -544.6, 109
   * - paths from the reset's last stage
     - -529.0, 350
     - -14.3, 47
     - met
     - met

Against the fifth pass, the slice views, and so the baseline, differ: main's
RTL of d58bdcf placed at -997.6 ps there and at -1,158.3 ps here. The
swap gains in every group, most in the groups of short paths (the reset's
paths from -529.0 ps to -14.3 ps, the writeback FIFO from -400.7 to
-34.8 ps), and least in the ring's, whose paths are long wires. Item 1 at
f2b34c0 shows in the groups that the decision's block reaches: the
replenish group, the enqueue and the ring's other flops gain 60 to 260 ps,
on a new placement. Item 2 at a28c226 gains 200 to 270 ps in the ring's
groups and the prefetch, which its copy was for, but its placement lost
211 to 472 ps in the replenish group, the replenish eligibility read, the
D1 head table address and the D3 decision registers, and its TNS is 6.7
times that of f2b34c0. Before the swap its repair read -1,811.7 ps after
the first round, against -1,145.1 ps at f2b34c0, so the placement differs
from the first round on. Whether item 2 or the placement's response to the
new netlist moved those groups was not found, and a28c226 ends the pass
with a WNS 44 ps worse than f2b34c0.

Worst paths left
================

At f2b34c0 the worst path still leaves the band. The decision runs west
along the band, down the west column to the south edge, through the
inverter of the prefetch unit's side of the decision, east along the south
rows and back up to the ring table's write data::

    u_ring...g_bank[0].u_ram.u_macro/rd_out[49] (fakeram_256x64)   336.0 240.6    239.8
    _077219_/Y (OR5x1_ASAP7_75t_SL)               decision          294.9 238.1    671.5
    wire3408/Y (BUFx12f_ASAP7_75t_SL)             19 buffers        133.6 229.0   1105.3
    wire3402/Y (BUFx12f_ASAP7_75t_SL)             6 buffers down     60.2  10.3   1324.9
    _098729_/Y (INVx8_ASAP7_75t_SL)               shared inverter    64.0  10.3   1334.6
    wire3189/Y (BUFx16f_ASAP7_75t_SL)             5 buffers up      326.2 229.8   1634.5
    wire2697/Y (BUFx12f_ASAP7_75t_SL)             7 cells later     363.0 273.5   1893.3
    u_ring...g_bank[0].u_ram.u_macro/wd_in[51]                                          -804.9 (VIOLATED)

The same start leads the replenish group (-638.1 ps), the ring's other
flops (-699.5 ps) and the prefetch (-607.1 ps). The free list's count
(-335.3 ps), the D2 flag lookups (-357.9 ps) and D3's forwarded state
(-307.0 ps) follow. The slices' scan outputs at the top's ports miss by up
to -544.8 ps in func mode, on four points each, and no RTL change reaches
them.

At a28c226 the worst path starts at the ring table's read data of the
other pair (``g_pair[1]``, ``rd_out[13]``) and ends at the replenish pick
(``u_replenish.pick_alternate[24]``, -849.2 ps, 45 cells, 23 of them
buffers). Its route was not read.

Withdrawn
=========

- The swap's first form took its figures from parasitics that the swap
  had made stale (section SLVT swap). It is not in any commit.
- A doubling of the endpoints on every pass with fewer swaps than
  endpoints ran the count past OpenROAD's integer argument after pass 35
  (``OverflowError in method 'find_path_ends'``), with 14,787 cells
  swapped and no gain in WNS after pass 12. The rule of 100 cells replaced
  it.
- Item 2's first form (f2b34c0) stays in the history but has no effect on
  the netlist, and its second form was stopped and not committed (section
  RTL changes).

Not run
=======

``make top-report`` was not run on these databases, so their congestion
from a trial global route was not read, and the figures above come from the
session of the brief's measurement alone. Each RTL commit was placed once,
so the group figures mix the changes with the placement's response to any
change of the netlist. The clock tree, global route and hold were not run,
so the swap's effect on hold at FF was not measured. The swap does not
touch clock gates, and no swapped cell is on the clock tree, but SLVT
cells on short paths near a failing path can lose hold margin. ``make
model``, ``make check-flat-timing``, coverage, gatesim and mutants were not
run. The slices' scan outputs at the top's ports (``scan_out[97]`` from
``u_slice3``, -544.8 ps in func mode at f2b34c0) were not looked into. The swap was not tried at the
slice. What places the free count, the prefetch credits and part of the
fill tags in the south rows was not settled.

Size
====

``signoff run signoff/htc.toml --only size -j 2`` counts 72,377 cells on
the netlist of a28c226, buffers and ties aside (80,782 in all), against the
limit of 48,000, so the check stays open, 208 fewer than at d58bdcf. The
swap changes no cell count.

``make top-synth-db`` and ``signoff run signoff/htc.toml -D variant=synth
--only rtl -j 2`` on the netlist of a28c226 pass 7 of 8 items in 847 s.
The eighth is the pending row htc:rtl, under which nothing fails any more.
8 of 43,322 compare points rest on 20,000 random cycles
(``u_ring.defer_older``), as at d58bdcf.
