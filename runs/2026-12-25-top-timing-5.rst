==========================================================
Top timing: fifth pass and the reset at time zero
==========================================================

The block top ``htc`` was placed at each step below with ``make top-place
THREADS=2 HTC_PORT_STRIP=1000``, with scan and the clock gates from
synthesis and the two rounds of setup repair of 9c23106, on one copy of the
routed slice's abstract and timing views (acf3c84), read by every run here.
Timing is setup in func mode at SS with 5% OCV and 35 ps uncertainty, from
``report_wns``, ``report_tns`` and ``find_timing_paths`` on the repaired
database with placement parasitics and ideal clocks, in a session of its
own. The failing endpoints are sorted into the groups of the fourth pass by
a short script outside the repository. The SRAM views are typical only and
the slice is an abstract, so every slack here is an estimate.

Setting
=======

The flow of 8d75ab5 closes the edge columns beside the slices to cells.
On the netlist of 8d75ab5 its global placement ran 6,850 iterations in
17 minutes with the overflow rising from 0.55 to 0.97, and stopped::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,
    resulting in an invalid step length (Inf or NaN).

``HTC_PORT_STRIP=1000`` on the command line leaves every edge column open
(``Placement keep-out in 0 edge columns beside the slices``), so the
placements of this pass are those of the fourth pass's flow. They compare
with each other and with the fourth pass, and not with a placement under
the keep-out, which none of them reached.

Reset at time zero
==================

A bench run that starts from random state with ``reg_rst_n`` low from time
zero could see ``reg_ack`` high at the first ``reg_clk`` edge, which the
interface specification (Resets, Reset of reg_clk alone) excludes.

The register port clears ``reg_ack`` and ``reg_rdata`` synchronously, from
``reg_rst`` and the link reset, which are the outputs of two reset
synchronizers (htc_reset_sync). Their flops are cleared asynchronously. In
silicon the clear acts on the level at power-up, but an event simulator
that starts with the pin already low sees no falling edge, so both flops
keep their random start values until the first ``reg_clk`` edge clears
them. At that same edge the port's flops sample the random resets, and
``reg_ack`` takes a random ``ack_taken``. The core side was not exposed,
because the reset tree's stages carry start values that stand for the
power-up clear, while the register port reads the synchronizers directly.
The bench checked ``reg_ack`` from the first falling edge, but
``reg_rdata`` only from the second.

The synchronizer's two flops now start cleared, as the reset tree's stages
do (dd4d110), so a reset held from time zero asserts ``reg_rst`` and the
link reset from the start, in Verilator and in the RTL as Yosys reads it.
The bench checks ``reg_rdata`` from the first falling edge after a rising
edge with ``reg_rst_n`` low. The table gives run ``reset_both`` with
``+verilator+rand+reset+2`` from Verilator seeds 1 to 200, on the RTL of
cb0d945 without and with the start values.

.. list-table::
   :header-rows: 1

   * - Build
     - Start values
     - Runs failing at cycle 13
   * - Verilator on the RTL, bench of dd4d110
     - no
     - 31 (4 on ``reg_ack``, 27 on ``reg_rdata``)
   * - Verilator on the RTL, bench of dd4d110
     - yes
     - 0
   * - signoff's mutants build (RTL as Yosys reads it), bench of 8d75ab5
     - no
     - 8 (``reg_ack``)
   * - signoff's mutants build (RTL as Yosys reads it), bench of dd4d110
     - yes
     - 0

The check of the fourth pass that failed at 212 s, ``signoff run
signoff/htc.toml --only mutants -j 2``, passes at cb0d945 (the start values
with the steps of 0452e26), with no mutant on in every run and 26 of 30 and
19 of 20 in control logic in 1,495 s. Without the start values, on the
RTL of 8d75ab5 with the steps of 0452e26, the same check's runs with no
mutant on passed as well (the run was stopped once the mutants began).
Signoff runs seed 1, which draws no failing start on that netlist, so only
the seeds above show the hazard there.

The rtl check passes on the synthesized netlists of 82563ba and d58bdcf as
unplaced databases (``make top-synth-db``, then ``signoff run
signoff/htc.toml -D variant=synth --only rtl -j 2``, 7 of 8 items in 444 s
and 414 s). The eighth item is the pending row htc:rtl, under which
nothing fails any more. At d58bdcf 8 of 43,313 compare points rest on
20,000 random cycles (``u_ring.defer_older``).

In each build, 21 to 24 of the 200 seeds end at the watchdog instead
(``test reset_both, start, still running at cycle 30300``), with or without
the start values, and seeds 17, 19, 20, 46 and 48 do so from all zeros
(``+verilator+rand+reset+0``) as well. Those runs depend on the traffic
that the seed draws, not on the start state, and were not looked into.

Baseline
========

Main at 8d75ab5 places at -1,300.6 ps, with 5,249 failing endpoints::

    tns max -1273749.75
    wns max -1300.59

The worst path is the D2 flag lookup from ``d2_qid``. The new-first-block
buffer compares its 16 entries with the queue (XOR, OR5, OR4), the hit
picks the buffer's block as the head, and the head is decoded into the
word lines of the 1,536 block flags::

    u_dequeue.d2_qid[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)               78.9
    _086503_/Y (OR5x1_ASAP7_75t_L)               buffer compare       392.2
    _086868_/Y (OAI21x1_ASAP7_75t_L)             head select          750.3
    wire3640/Y (BUFx12_ASAP7_75t_R)              decode, 4 buffers   1333.6
    wire3123/Y (BUFx6f_ASAP7_75t_R)              word line, 4 more   1686.6
    _111614_/Y (AOI22x1_ASAP7_75t_L)             flag AND-OR         2387.1
    u_dequeue.d3_half$_DFF_P_/D                                      2394.6  -1300.6 (VIOLATED)

RTL changes
===========

The steps of 0452e26 were brought back first (cb0d945), each with its
assertion. They are the registered new-first-block search
(``a_search_match``), D3's forwarded tags of both outcomes
(``a_fwd_tags_pick``), the late link's lane copy (``a_late_match``) and the
ring's copy of ``init_done`` (``a_init_done_read``). The changes after them follow.

1. The ring registers its reserve limits from ``RESERVE`` (9c42598). On
   the placement of 8d75ab5 ten of the free count's eleven flops and the
   flop of ``reserve_spare`` stood beside the register port, within 11 um
   of the south edge and about 410 um (x plus y) from the middle of the
   free list's cells, and the compare with ``RESERVE`` was taken to hold
   them there. The register port's status read takes a copy of the count.
   A write of ``RESERVE`` reaches the compare one cycle later, which no
   port shows (``a_reserve_limit``, ``a_status_count``).
2. D3's forwarded ``half`` and ``linkvalid`` of both outcomes are
   registered and picked by a flop of the decision, as the tags are, so
   the successor's flag lookups end at a flop (09929c5,
   ``a_fwd_state_pick``).
3. A valid D2 op takes the buffer's block on the buffer's hit alone,
   because a queue with an entry in the new-first-block buffer has no head
   in the table (b1e0ba0, ``a_nfb_head``). The head's compare with
   ``NO_BLOCK``, three levels, leaves the lookup's path.
4. The lock of the op that follows a probe takes the tail's fill check
   from the eight group flops (2c3e61e, ``a_probe_lock``). It had taken
   the 64 tag compares on the ring table's read data in one cycle, behind
   18 buffers in series.
5. The victim scan holds its group one-hot, so each select reaches the 16
   busy flags of its group in place of all 1,024 (30 buffers in series
   from ``scan_group`` at cb0d945), and the table's read
   data is picked by two more copies of the lane, one for each half of the
   head (4c0445c, ``a_scan_select``, ``a_d2_forward``).
6. The word FIFO's counts after none, one and two pops are kept nets
   (b2e3242, fa4c988). With only the masks kept, synthesis had taken the
   late pops into a full adder and five half adders after the sum.
7. Lookup 0 decodes the table's read data, the write register's head and
   the buffer's block apart, and the head's select flops pick the decoded
   lines (82563ba, ``a_head_decode``).
8. The replenish loop's new group maxima pass a write register, and the
   group it holds is read from it until the array takes it (ec19612,
   ``a_max_pending``). The late cases then select into 14 flops in place of
   the array's 896, which were 896 of the 2,089 failing endpoints of the
   replenish group at 82563ba.

Item 1 was withdrawn (d58bdcf). On the placement of 2c3e61e the count's
flops still stood at the south edge (x 103 to 108 um, y 7 to 11 um), with
the 24 new limit flops beside them, so it removed no wire and only delayed
``RESERVE`` by a cycle. What holds the count there was not found. The scan
chains are stitched by location after global placement, so they do not
pull it.

No change that stays moves a port, a table access or a decision by a
cycle, so the specification and the reference model stand as they are.
Each assertion compares the new form with the old one in every bench run,
and each was seen to stop a bench run on a changed copy of the RTL (runs
``workload``, ``registers``, ``ring``, ``closes`` or ``cache``, a local
Verilator build). ``a_probe_lock`` stopped only run ``cache``, and only
with the lock inverted. A copy that kept the lock over a busy tail passed
all twelve runs, so no bench run has a probe followed by an op of its
queue while the tail is still being filled, and the case that the split
check exists for is not reached. Item 6 changes no function and has no
assertion of its own.

``signoff run signoff/htc.toml --only lock,design,bench -j 2`` passes at
every commit of the pass (``build/so_bench_1`` to ``so_bench_12``), with
design 14 of 14, bench 16 of 16, and the workload figures 1.0, 0.9415, 0.5
and 0.4695 with a latency of 8 cycles. The lock check reads N/A in this
worktree, which has no lock folder beside it.

Results
=======

The first table gives each placement after its repair. Cells and area
count standard cells with the placement's buffers, without tap cells.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Cells, area (um2)
   * - 8d75ab5
     - main, baseline
     - -1,300.6
     - -1,273.7
     - 5,249
     - 89,287, 13,254
   * - cb0d945
     - start values, steps of 0452e26
     - -840.3
     - -1,563.2
     - 4,653
     - 89,779, 13,219
   * - 2c3e61e
     - 1 to 4, 6 (sum kept)
     - -1,018.4
     - -1,323.1
     - 4,826
     - 88,296, 13,092
   * - 82563ba
     - 5, 6 (counts kept), 7
     - -852.1
     - -2,311.4
     - 5,108
     - 89,424, 13,274
   * - ec19612
     - 8
     - -893.8
     - -1,108.8
     - 3,966
     - 92,376, 13,597
   * - d58bdcf
     - 1 withdrawn
     - -997.6
     - -1,174.5
     - 3,721
     - 91,353, 13,405

The second table gives each group's worst slack. Paths that start at the
reset's last stage are set aside in the groups and given in the last row.

.. list-table::
   :header-rows: 1

   * - Group (end)
     - 8d75ab5 (ps)
     - cb0d945 (ps)
     - 2c3e61e (ps)
     - 82563ba (ps)
     - ec19612 (ps)
     - d58bdcf (ps)
   * - D2 flag lookups (``d3_half``, ``d3_linkvalid``, ``d3_tags``)
     - -1,300.6
     - -827.9
     - -1,018.4
     - -770.8
     - -533.4
     - -688.9
   * - D3 forwarded state (``fwd_half``, ``fwd_linkvalid``, ``fwd_tags``)
     - -764.5
     - -619.7
     - -589.4
     - -838.6
     - -697.2
     - -891.9
   * - D3 decision registers (closes, eligibility, departure, scan)
     - -523.3
     - -617.6
     - -488.2
     - -839.5
     - -633.7
     - -997.6
   * - D1 head table address
     - -310.9
     - -441.0
     - -427.6
     - -783.0
     - -320.9
     - -729.3
   * - lookahead busy flag (``look2_busy``)
     - -378.9
     - -262.9
     - -254.6
     - -391.4
     - -539.7
     - -211.2
   * - reclaim victim (``victim_qid``, history)
     - -181.8
     - -154.0
     - -96.8
     - -172.2
     - -115.0
     - -166.6
   * - new-first-block buffer
     - -594.4
     - -478.3
     - -556.5
     - -840.1
     - -722.4
     - -996.4
   * - free list
     - -813.3
     - -840.3
     - -656.1
     - -764.0
     - -617.4
     - -903.6
   * - writeback FIFO
     - -447.3
     - -348.3
     - -383.3
     - -717.8
     - -462.9
     - -352.2
   * - ring table address and write data
     - -854.0
     - -766.0
     - -850.4
     - -839.5
     - -893.8
     - -940.6
   * - ring, other flops
     - -783.5
     - -776.2
     - -725.2
     - -825.5
     - -889.6
     - -895.9
   * - replenish eligibility read (``s1_lane_eligible``, ``s1_eligible_group``)
     - -396.5
     - -576.2
     - -465.7
     - -796.0
     - -583.9
     - -657.4
   * - replenish group maxima and pick
     - -592.3
     - -632.4
     - -544.0
     - -852.1
     - -657.9
     - -765.0
   * - prefetch
     - -395.4
     - -345.2
     - -731.8
     - -549.3
     - -509.3
     - -700.1
   * - enqueue
     - -555.3
     - -519.0
     - -497.8
     - -685.4
     - -447.8
     - -489.8
   * - other (slice scan outputs, clock gate enables)
     - -536.5
     - -490.8
     - -480.7
     - -607.4
     - -614.4
     - -587.1
   * - paths from the reset's last stage
     - -105.5
     - met
     - -130.7
     - -364.6
     - -215.2
     - met

The WNS moves with the placement as before. Between 82563ba and ec19612,
whose only change is in the replenish loop, the dequeue's D2 lookups moved
by 237 ps and the new-first-block buffer by 118 ps, so single figures of
the other groups say little. Four changes show in their own groups at
every placement after them.

- The D2 lookups, -1,300.6 ps on main, are -533.4 to -770.8 ps at the
  three placements after items 5 and 7, and their worst path no longer
  passes the buffer's compare or the head's selects. At 2c3e61e, between
  item 3 and them, the write register's late link led the group at
  -1,018.4 ps.
- The replenish group had 2,082 to 2,089 failing endpoints and -508.5 to
  -1,220.2 ns of summed slack before item 8, and 1,236 and 1,219 endpoints
  with -332.6 and -310.4 ns after it.
- The victim scan's word, -488.2 to -617.6 ps before item 5, meets timing
  at every placement after it.
- Item 4 took the tail compare out of the lock flop. The tail's group
  flops, which still take the compares, are at -579.1 ps at d58bdcf.

The free list gained at 2c3e61e and ec19612 and lost at 82563ba and
d58bdcf, with its count's flops at the south edge in every run, so items
1 and 6 did not settle it.

The pass ends at d58bdcf with -997.6 ps and -1,174.5 ns on 3,721 failing
endpoints, against -1,300.6 ps and -1,273.7 ns on 5,249 for main under
the same flow, and far from the specification's target of -59 ps. The
best WNS of the pass, -840.3 ps, came from cb0d945, which has the steps
of 0452e26 alone.

Worst paths left
================

At d58bdcf the ring's decision sets most of the worst groups. Its copy of
the decision's queue is compared with the dequeue's clear, and the append
that follows reaches the dequeue's link register file, the new-first-block
buffer and the ring table's write data on the far side of the band, after
40 buffers in series::

    u_ring.r2_qid_decide[9]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)           123.9
    _077005_/Y (XOR2x2_ASAP7_75t_R)              9 buffers, compare   506.6
    _077069_/Y (AOI211x1_ASAP7_75t_L)            append               735.1
    _077123_/Y (INVx13_ASAP7_75t_L)              16 buffers later    1288.7
    _099137_/Y (NAND2x1_ASAP7_75t_L)             9 buffers later     1826.4
    u_dequeue.g_link[0].u_links.u_macro/wdata_in[57]  6 buffers later 2088.6  -997.6 (VIOLATED)

The same start leads the new-first-block buffer (-996.4 ps), the ring
table's write data (-940.6 ps), the ring's other flops (-895.9 ps), the
replenish loop (-765.0 ps) and the prefetch (-700.1 ps). The next is the
free count (-903.6 ps). There ``init_loading`` selects the count's addend,
and the sum ripples through half adders on both sides of a wire of 13
buffers that reaches the count's flops at the south edge. D3's forwarded
state (-891.9 ps) runs from the link register file's read data through the
successor's flag lookup.

The decision's reach across the band is not an RTL level that a change
inside one cycle removes. A register between the ring's append and the
dequeue's link write would move the link write by a cycle, which the
specification's decisions on late links and forwarded state would have to
take, and this pass did not try.

Not run
=======

Each commit was placed once, so the group figures mix the changes with
the placement's response to any change of the netlist. No placement ran
under the keep-out of 8d75ab5, and the clock tree, global route and hold
were not run on these databases. ``make check-flat-timing`` and ``make
model`` were not run, since no change that stays alters the cycle
behaviour that the models hold. Coverage and gatesim were not run. The
run ``reset_both`` watchdog from some seeds (section Reset at time zero)
was not looked into.

``signoff run signoff/htc.toml --only mutants -j 2`` passes at cb0d945,
82563ba and d58bdcf, 26 of 30 and 19 of 20 in control logic each (1,495 s,
1,509 s and 1,408 s), with the survivors that signoff/pending names. They
are the tail-hit compare with ``ring_tail[4]`` held low (htc_ring.sv:878 at
d58bdcf), bit 18 of the writeback FIFO's tail entry, bank 11's staging
high flag, the replenish pick's ``top[4]`` and, in control logic, staging
entry 3 of ``u_slice2``'s bank 6 taking no arrival. No test was added for
them in this pass.

Size
====

``signoff run signoff/htc.toml --only size -j 2`` counts, buffers and
ties aside, 70,641 cells at 82563ba (78,291 in all) and 72,585 at d58bdcf
(80,987), against the limit of 48,000, so the check still fails. The
1,944 cells between the two come with item 8's write register and its
reads, and with item 1's withdrawal. The share of each was not counted.
