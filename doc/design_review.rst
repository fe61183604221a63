===========================
Tvertsa-HTC design review
===========================

.. sectnum::

Plan findings
=============

The plan was reviewed by working concrete cases through it. Each finding
below gives the failing case, its severity, the fix now in the specification
and the testbench run (``+test=...``) or other run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 35 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - A 3-cell packet leaves its last cell alone in a tail block that is
       never written back, so its dequeue misses for ever.
     - serious
     - A miss with an empty head list and no accepted block closes the tail
       while no completed block of the queue waits for writeback. The half
       block relinks at the writeback slot, where its ring is empty.
     - ``closes``, message model
   * - R2
     - With ``hbm_wr_ready`` low and one-cell packets on every queue, the free
       list empties and an arrival pops an empty list.
     - serious
     - Prefetch allocates only above ``RESERVE``. An arrival that finds no
       block is dropped with the rest of its packet and counted.
     - ``drops``
   * - R3
     - A registered ``hbm_wr_ready`` gives one block every four cycles and
       fills the cache under one hot queue.
     - serious
     - ``hbm_wr_ready`` and ``hbm_rd_ready`` pop their output stages
       directly, with a derived 301 ps inside the slice.
     - ``workload``, every run (random ready)
   * - R4
     - The free list and the links need 33,792 bits and three accesses a
       cycle against two 256x64 single ports.
     - serious
     - Free list alone in the two 256x64 as a word FIFO, links in three
       ``fakeregfile_128x64``. With the ring reservation files of case 2
       and the close copies of L4 the top has 22 macros.
     - access schedule, pipeline model, ``workload``
   * - R5
     - A 1,024-queue round robin completes a block every cycle for 1,024
       cycles while writeback drains 512.
     - serious
     - Writeback FIFO of 1,024 entries, ring index taken at issue.
     - ``sweep``
   * - R6
     - A newly filled first head block costs a dependent read and the cell
       leaves in cycle 9.
     - serious
     - New-first-block buffer searched in D2, drained through the dequeue
       pipeline.
     - ``latency``
   * - R7
     - At 12 banks and 50% utilization the block came out 1.4 to 1.
     - serious
     - ``BANKS`` chosen at first synthesis. The measured slice cell area
       gives 1.19 to 1 at 12 banks.
     - slice floorplan check
   * - R8
     - Writeback and prefetch each update the ring every two cycles, which
       fills one single-port bank each, and a prefetch reads an empty ring.
     - serious
     - Ring indices and head-list tail in one entry, two migrating pairs,
       operations in alternate phases.
     - ``ring``
   * - R9
     - In the final revision relinks, departures and picks give three group
       updates every two cycles.
     - serious
     - A relink goes ahead only with a free loop slot or merged with a
       departure of its queue, otherwise the block is written.
     - the final revision's bench (not written yet), message model ``CUT_THROUGH``
   * - R10
     - A reset of one side of the register handshake gives a phantom or a
       repeated access.
     - serious
     - Each reset is carried into the other domain, both halves are reset,
       and ``reg_ack`` is withheld while clk is in reset.
     - ``reset_reg``, ``reset_clk``, ``reset_both``, ``registers``
   * - R11
     - A reset of clk alone leaves stale tables, half a block at the
       controller and old responses on restarted tags.
     - serious
     - Init sweep with ``enq_ready`` and ``deq_req_ready`` low, ``rst_n``
       paired with the HBM port reset, credits from 0.
     - ``reset_clk``, ``reset_both``
   * - R12
     - A compare-select pick tree takes about 1,490 ps in RVT.
     - minor
     - Thermometer-coded group maxima, a pick of fifteen 64-input ORs and a
       find-first.
     - top setup timing at SS
   * - R13
     - At 8 banks a 1,024-queue round robin holds every block.
     - minor
     - Supported range 10 to 14.
     - none, a parameter range
   * - R14
     - A hot queue saturates its deficit and the in-between pick reads a
       ring entry never written.
     - minor
     - Deficits stay in 0 to 4, a pick that cannot issue is cancelled, the
       in-between pick never takes the previous pick's queue.
     - pick assertion in every run, ``hotspot``
   * - R15
     - Reset synchronizers on the chains reset their domain during shift.
     - minor
     - ``test_mode`` selects the raw port resets.
     - scan shift simulation
   * - R16
     - A prefetch overtakes the write of its own block.
     - minor
     - Eligibility on the last beat accepted, and reads after writes to one
       address return the new data.
     - ``ring``, every run (random ready)

Second review
=============

A second review of the plan worked the cases below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 35 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 1
     - Half-read head blocks use up the cache and a dequeue hangs.
     - serious
     - Prefetch leaves free the blocks that arrivals can still take. A
       starving oldest request reclaims the last fetched block of another
       queue, whose read index steps back (offset kept, a full ring is not
       reclaimed). ``WB_CAP`` is 1,031, the writeback FIFO's capacity, so
       1,024 half tails leave room for 7 pending blocks. A close is passed on
       only while the queue's ring is empty and its list idle (M10), and
       makes a half block only while no completed block of the queue waits
       for writeback (M6). A lookahead over the request FIFO sets
       eligibility, sends closes and steers picks for every waiting request
       whose list is empty, and up to four reclaims run ahead of the oldest
       request. Open: the run ``cache`` takes 19,560 to 20,020 cycles for
       its 5,120 requests from random starts 1 to 8, where the bench allows
       20,000, because every request that finds its list empty waits for a
       reclaim or an HBM read with at most 15 requests ahead of it (L1). A
       trial that gave probes the ring slot ahead of rewinds, to shorten the
       probe loop, made the run slower (the first round of seed 8 took 8,280
       cycles instead of 4,823) and was not kept.
     - open; ``cache``, ``closes``, model fault ``cache_5``
   * - 2
     - A full HBM ring loses data or deadlocks all queues.
     - serious
     - Every block allocation reserves a ring entry, and an arrival whose
       queue holds 1,023 is dropped by the packet drop rule, so a block at
       the writeback slot always finds room. Two ``fakeregfile_128x64``
       hold the counts.
     - ``ring``, model fault ``no_reserve``
   * - 3
     - Writeback reads a slot before its staged arrival write, and a freed
       slot is overwritten before a delayed departure read.
     - serious
     - Per-bank slice staging with read bypass (newest match) and commands
       applied in command order. A block is freed with its departure
       command.
     - ``hotspot``, every run with random ready, ``workload``
   * - 4
     - Cut-through or a half-block close overtakes an older block still
       waiting for writeback.
     - serious
     - Relink only when the queue's ring is empty at the writeback slot. A
       close makes a half block only while no completed block of its queue
       waits for writeback.
     - ``closes`` (every case-4 stage passes), model fault ``close_any``
   * - 5
     - The traffic manager cannot see drops.
     - serious
     - ``enq_drop`` and ``enq_drop_qid``, one pulse per dropped cell exactly 5
       cycles after its ``enq_valid``, and the TM requests no reported cell.
     - ``drops``, test ``drop_latency``
   * - 6
     - Fixed bank placement cannot sustain one cell in and out per cycle
       under bank hot spots, and a staged write was lost.
     - serious
     - Reads give way to staged writes. A writeback read waits while its
       bank stages four writes or more, and in the cycle after four, and
       the top's staging mirror holds a departure in D3 while its bank
       could overflow before the read.
       No write is lost unless a bank receives three or more writes beyond
       one a cycle (arrivals and fills of one pair). Open: departures of a
       hot bank wait for its writes to stop (L3).
     - ``hotspot``, slice assertion ``staging_full`` in every run

Specification findings
======================

The protocol models (F1 to F3) and the working of cases while the
specification was written (M6, L4) found the cases below. Bench runs from
random starts later showed that the RTL carried the fixes of F2 and L4 only
in part, as their rows say. The RTL carries both in full.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 35 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - F1
     - A row write forwarded by lane only puts back a stale lane of the
       other queue in the row.
     - serious
     - Whole-row forwarding.
     - model fault ``row_lane``, every run (random ready)
   * - F2
     - Head misses replay in every D1 slot while the new-first-block buffer
       is full, and no request departs again.
     - serious
     - A buffer of 12 or more entries takes every other D1 slot, and a miss
       discards the requests behind it but no drain. Until commit e5faa0d
       the RTL discarded the drains too, unlike the model, and a request
       that missed while the buffer was full still replayed for ever.
     - model fault ``no_steal``, ``sweep``, ``closes`` (R1 closes waiting
       under full load)
   * - F3
     - A list that empties in the cycle of its append overflows a full
       new-first-block buffer.
     - serious
     - One buffer entry kept back for that case.
     - model fault ``no_keep``, ``hotspot``
   * - M6
     - A single defer register that stalls the writeback FIFO deadlocks
       three queues when the TM pauses one of them.
     - serious
     - No half block waits at the writeback slot: a close makes one only
       while no completed block of its queue waits for writeback, and it
       then meets an empty ring.
     - ``closes``, model fault ``close_any``, assertion ``a_half_relinks``
   * - L4
     - Under unbroken arrivals a close waits for a gap in ``enq_valid``.
       Until commit e5faa0d a close that reached a full close FIFO was
       lost, and its request never departed (``closes`` from random starts
       3, 7 and 8).
     - serious
     - A close reads copies of the tail table and the count file in three
       more ``fakeregfile_128x64`` and marks its queue in a flag, so it no
       longer waits for a slot of the arrivals, and the enqueue takes one
       in every cycle, so no close waits in a FIFO or is lost.
     - ``closes`` (R1 under full load, R1 closes waiting under full load,
       one-cell tails under line-rate arrivals), assertions
       ``a_flag_alone`` and ``a_flag_closed``

Review of the close copies
==========================

The change that lets closes pass beside the arrivals (closes read copies of
the tail table and the count file in three more ``fakeregfile_128x64`` and
mark the queue in a ``closed`` flag) was reviewed from the specification and
the interface specification. Cases were worked cycle by cycle through the
enqueue's arrival and close stages, and the memory, floorplan, power and
scan budgets were recomputed with 22 macros at the top. The RTL was read
only to confirm findings K1 and K4 and to make the local faulty copies on
which the new bench stages fail. The faults found are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 35 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - K1
     - Queue ``q`` holds one cell in an open tail X, with an empty ring and
       list, and its request sends a close whose C1 is cycle ``c``. The
       next cell of ``q`` decides in E2 in cycle ``c`` and completes X.
       Read with the stage table, which writes the tail table in E3, that
       arrival neither writes in the close's C1 cycle nor decides in its C2
       cycle. The cancel rule as written therefore lets the close read the
       old copy and push X again as a half block behind its own full block.
     - minor
     - The rule now names both cancelling arrivals by their decide cycle:
       the one in the close's C1 cycle, whose table write the copy read
       misses, and the one in its C2 cycle. The RTL already cancels both.
       Removing the first cancel in a local copy of the RTL fails
       ``a_half_relinks``.
     - ``tails_under_load``, stage one-cell tails meeting their next cell
       in both phases (next cell 4 cycles before to 24 after the request,
       from each cycle parity)
   * - K2
     - The power table of the specification takes 5 ``fakeregfile_128x64``
       (6.0 mW), while the top holds 8 with the close copies, so a drop
       estimate from it leaves out 3.6 mW in the top band.
     - minor
     - The table lists 8 (9.6 mW). The sign-off configuration gives macro
       power by master, so the sign-off drop counts all 8.
     - top static IR at sign-off (open)
   * - K3
     - The floorplan derivation of the top band's macro row counts one 2 um
       halo per macro (328 um for 22 macros). The floorplan script keeps
       2 um on both sides of every macro, so the 22 macros take 372.24 um
       of the 438.21 um core. The 12 logic columns between them, with a
       half column at each end, narrow to 5.07 um each, from 9.37 um in 10
       columns with 19 macros. The enqueue's 7 macros face 4 of them.
     - minor
     - Open. The top's floorplan of this RTL places the 22 macros with
       columns of 5.09 um (run record "Closes under unbroken arrivals",
       section Tests), but whether they route is shown only by a routed
       top, and none has been built. The top's routing and slack misses
       are already in the band.
     - none yet; the flow through global placement in CI, then the top's
       route
   * - K4
     - The writeback FIFO's tail buffer holds 1 entry, and a completed and
       a closed block are pushed in one cycle (3 entries). In the next
       cycle the head buffer's refill reads the bank that the due spill
       needs, and one more completed block is pushed. The specification
       gives the FIFO's bank ports only average rates, and with the refill
       first the tail buffer would take a fourth entry.
     - minor
     - The access schedule now states that a spill takes its bank ahead of
       a refill. The RTL already does. With the refill first in a local
       copy of the RTL, the FIFO's overflow assertion fails.
     - ``tails_under_load``, stage closes beside completions into a
       writeback backlog; ``closes``, stage R1 requested at once

No fault was found in the classes of cases below, each worked through the
specification's stages and rules.

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - Cases
     - Result
     - Covered by
   * - Arrival of the queue before, during and after a close
     - An arrival that decides one cycle before C1 or earlier is in the
       copy read, those that decide in C1 or C2 cancel the close, and a
       later one sees the flag through the lookup's forwarding. The
       outcome is that of one order or the other.
     - ``tails_under_load``, ``closes``
   * - Two closes of one queue, and a close of a flagged queue
     - The second close finds the flag set, forwarded from the first's
       decision or its set register, and does nothing. A flagged queue's
       copy still shows the closed tail, so the flag alone guards it.
     - ``closes``, assertion ``a_flag_closed``
   * - Close while the queue is dropping or near a full ring
     - A dropping queue has no open tail, or has its flag set. The close
       check passes only an empty ring, where ``A = W + 1`` leaves at most
       4 reservations held, so a flagged queue's allocation without the
       ring check cannot pass ``RING_HELD``.
     - ``drops``, ``drop_latency``, ``ring``
   * - Reservation counts
     - The flag stands for the half block's returned reservation, and the
       next allocation takes it back without changing the stored count, so
       the stored count stays ``W + 1`` while the queue only closes.
     - ``closes``, ``tails_under_load``
   * - Copies against their tables
     - The tail table and the count file are written only by arrivals and
       the init sweep, and each copy takes both writes. The limit file,
       which the ring pipeline writes, has no copy.
     - every run with closes
   * - Second push port of the writeback FIFO against ``WB_CAP``
     - A close turns an open tail into an entry and leaves TB as it is, so
       the FIFO still holds at most ``WB_CAP`` entries. With its banks
       full the head buffer holds 4 entries or more, so the tail buffer
       never holds more than 3 (K4 aside).
     - assertion on the FIFO's overflow in every run
   * - Closed flags against resets
     - A reset of reg_clk alone leaves the flags alone. A reset of clk
       stops the close stages and the init sweep then clears every flag.
       Removing that clear in a local copy of the RTL hangs a request
       after the reset.
     - ``reset_clk``, stage rst_n during a close (rst_n 0 to 19 cycles
       after a one-cell tail is asked for), ``reset_both``
   * - Macro inventory and scan
     - The top holds 12 ``fakeram_256x64``, 8 ``fakeregfile_128x64`` and 2
       ``fakeregfile_64x64``, 70 macros with the slices, as the memory
       inventory states. The top's synthesis of 07b09ce has 13,433 flops
       (run record "Closes under unbroken arrivals", section Tests), about
       90 of them on reg_clk, so its 23 clk chains of at most 600 (13,800)
       leave about 460. Its RTL holds 13,770 state bits before
       optimization (Yosys with the slang reader on the RTL of db35dbf,
       processes only, an estimate), which would leave about 120. The
       1,024 flags took most of the margin.
     - scan chain check after synthesis, not run here

The points below were not examined. The timing of the copy reads, the two
1,024-way flag lookups and the FIFO's second push port was not recomputed,
because the review made no synthesis or timing run. Neither protocol model
holds the copies, the flags or the cancel rule, and the final revision's
relink of full blocks was not worked with the flag. The band row of K3 was
recomputed on the flow's core, because the specification's floorplan table
still gives a slice strip of 377.68 um where the flow's outline has slices
425.25 um wide, and the rest of that table was not checked.

Review of the taller top band
=============================

The floorplan change of commit c8f3cd8 widens the gap between ``u_slice1``
and ``u_slice2`` from 69.66 to 88.02 um (``HTC_BAND_HEIGHT`` 48.06 to
66.42 um between two 10.8 um spacings), so the die grows from 442.53 by
512.73 um to 442.53 by 531.09 um. The floorplan check then takes channels only
between two slices with no band between them. The change was reviewed from
the specification's floorplan, clocking, power and timing budget tables, the
integration notes, the top's floorplan, macro, pin, grid and clock tree
scripts and the two floorplan checks. The cases were worked on two sets of
databases, both built from the RTL of aa087b8 with the signed slice's views
of 4a58220. The first set is the placed, tree and global-route databases
that commit c8f3cd8 reports (``make top-place``, ``top-cts-again`` and
``top-grt`` on the new outline). The second is the placed and tree
databases of ac1ecf8 on the 48.06 um band (run record "Top on the mended
RTL"). The runs were ``make check-utilization LEVEL=htc``,
scripts/check_floorplan.tcl as ``make top-checks`` runs it and ``make
top-ir`` on both placed databases, and ``report_checks`` on both tree
databases and on the global-route database. Those sessions read the
libraries and the committed SDC as flow/htc/tree_report.tcl does, at SS in
the flow's mode. The slice is an abstract and the SRAM views are typical
only, so every timing and drop figure below is an estimate. Each figure comes from one placement, so a few
ps of every difference can be placement noise.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 35 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - T1
     - The floorplan table bounded the gap from a slice to the band's
       memory row at 12 um. On the placed top of c8f3cd8 these gaps are
       20.944 um (``u_slice1``) and 21.064 um (``u_slice2``), and the check
       of 545351d fails both (``channel_u_slice1-band_um``,
       ``channel_band-u_slice2_um``). The revised check measures neither
       gap and sets no limit on the gap between ``u_slice1`` and
       ``u_slice2``. A case with 150 um there, 52 um of rows on each side
       of the memory row and an aspect of 1.227, passes it. The floorplan
       check of a placed top declares a 12 um channel target that none of
       its lines judges.
     - serious
     - The rows are needed, because on the 48.06 um band the top's
       cells (15,162 um2) filled the gap's rows to 74.2% and those between
       ``u_slice0`` and ``u_slice1`` to 70.8%. The specification should
       state that the gap between ``u_slice1`` and ``u_slice2`` is the band
       and not a channel under the 12 um limit, give the rows on each side
       of the memory row as a derived size with a limit, and have both
       checks judge that limit. Mended in 2baeca6: the specification states
       that the band is logic area and not a channel, and the utilization
       check judges the band's cells over its rows less memories and halos
       (55% to 75%) and its share of the top's cell area (at least 80%),
       64.12% and 94.79% on c8f3cd8, 72.41% and 61.35% (a fail) on the
       48.06 um band. The placed top's floorplan check no longer declares a
       channel target.
     - ``make checks-bad-inputs``: a band 150 um tall
       (tests/cases/band_bad) fails ``band_utilization_pct``
   * - T2
     - ``pins.tcl`` spreads the HBM control pins over the band in name
       order, so ``hbm_wr_ready`` is placed near the band's north end, at
       y 302.88 um, where the 48.06 um band had it at 284.83 um. The run to
       ``u_slice0``'s ``wb_ready`` (y 63.61 um) grows from 221.2 to
       239.3 um, against 175.2 um to ``u_slice3``'s. The top's part of the
       pop budget is 190 ps. From the port to ``u_slice0`` it grows from
       196.9 to 207.5 ps at the tree stage, and the slack there from
       +3.0 ps to -15.5 ps. With the global route's parasitics the slack
       is -25.6 ps (193.2 ps spent).
     - serious
     - Place ``hbm_wr_ready`` midway between the ``wb_ready`` pins of
       ``u_slice0`` and ``u_slice3`` (y 270.85 um on this outline, inside
       the band), which shortens the farthest run from 239.3 to 207.2 um.
       The slice's 301 ps behind its pin is signed and cannot give any
       back. The top's own paths from this port into ``u_writeback``
       missed before and after the change (-58.6 and -40.9 ps at the
       tree stage). Mended in 2baeca6: the pin stands at 270.86 um. The
       slack on the next placement is not yet measured, and the paths into
       ``u_writeback`` stay open.
     - top setup at SS, the path from ``hbm_wr_ready`` to
       ``u_slice0/wb_ready``
   * - T3
     - ``hbm_wr_valid`` is ``u_slice0``'s ``wb_valid`` (``htc.sv``), and
       its pin lies next to ``hbm_wr_ready``, 240.0 um from ``u_slice0``'s
       pin (221.7 um on the 48.06 um band). The slice budget gives the top
       40 ps from ``wb_valid`` to the top pin. The top spends 176.2 ps there
       before the change and 187.4 ps after it at the tree stage, and
       186.8 ps with the global route's parasitics. The slack goes from
       -132.5 to -135.3 ps at the tree stage, and is -103.7 ps at the
       global route. The placement reports list this path as a failing
       family (-98.9 and -109.5 ps), and no row of the pending list
       carries it.
     - serious
     - The 40 ps holds only for a top pin level with its slice, as the
       data pins are. Place ``hbm_wr_valid`` on the east edge level with
       ``u_slice0``'s ``wb_valid`` pin, or drive it from a slice nearer its
       pin (``u_slice2``'s lies 61.5 um away), since the four slices run in
       lockstep and ``slices_disagree`` already compares their
       ``wb_valid``. List the
       miss in the pending list until then. Mended in 2baeca6:
       ``hbm_wr_valid`` takes ``u_slice2``'s ``wb_valid``; the slack on the
       next placement is not yet measured.
     - top setup at SS at ``hbm_wr_valid``
   * - T4
     - The band's centre and the clock junction move 9.1 um north (y 261.4
       to 270.5 um), so the trunk is 9.1 um longer, and ``u_slice0`` and
       ``u_slice3`` each lie about 9 um farther from the junction. At the
       tree stage (``make top-tree-report``) the slice pins are clocked at
       362.7 to 366.2 ps instead of 353.6 to 356.7 ps, against the 300 ps
       for the trunk and top branches, and every sink at 623.8 to 705.5 ps
       instead of 614.6 to 695.9 ps, against 595 ps.
     - minor
     - No fix in the outline, because the junction already lies midway
       between the clock pins of ``u_slice0`` and ``u_slice3``. The tree
       must find these 9 ps as well, and the pending row of the top's clock
       check should carry the new figures.
     - ``make top-tree-report``, then the top's clock check on a routed
       top
   * - T5
     - The floorplan check of the placed top (``make top-checks``) fails
       utilization at 41.9% of the rows (14,139 of 33,749 um2) against 45%
       to 65%, where the 48.06 um band gave 59.0% (15,162 of 25,703 um2).
       The added rows all lie in the band, which holds 13,403 um2 in
       20,589 um2 of rows (65.1%), while the south rows, outer channels and
       edge columns hold 736 um2 in 13,160 um2 (5.6%). The commit records
       neither the failure nor a pending row.
     - minor
     - The top's utilization target is the project's own. The
       specification should give it for the rows that the top's logic is
       planned to fill (the band, about 66%), and the check should judge it
       there. Until then the miss belongs in the pending list. Mended in
       2baeca6: the band's figure is judged by the utilization check as in
       T1, and the placed top's floorplan check takes the whole core from
       35% (41.9% on c8f3cd8), since the channels and edge columns hold port
       and repeater cells only.
     - ``make top-checks``
   * - T6
     - The outline freezes for the final revision, but the band is sized
       on the base's cell area alone. The final's 2,700 top cells at the
       placed top's 0.153 um2 a cell add 413 um2, so the band would be at
       67.1%, under the placement density of 0.70. The top came out at
       87,888 synthesized cells against the requirements' estimate of
       16,000. If the final's logic grows by the same ratio, about 14,800
       cells (2,270 um2) put the band at 76.1%, close to the 74.2% at which
       the 48.06 um band spilled into its channel and its global route did
       not end (estimate).
     - minor
     - Synthesize the final patch and size the band from its cell area
       before the outline is frozen, and give the final's figure in the
       specification's floorplan table. Open.
     - the final revision's floorplan check, not run yet
   * - T7
     - The integration notes give the block as about 450 by 378 um, 81 um
       shorter and 65 um narrower than the outline of 531.09 by 442.53 um
       that the chip must reserve eight times. The README's outline row
       still gives 442.53 by 512.73 um and channels of 10.80 to 11.85 um,
       and its picture text speaks of the band's two channels. The flow
       settings speak of four 10.8 um channels and about 10 um of rows
       above and below the memories, where the specification gives two
       channels and about 21 um. The comment of the floorplan check's bad
       input still describes channels from a slice to the band.
     - minor
     - Bring each document to the outline and to the specification's
       terms. Mended in 2baeca6 for the integration notes, the flow
       settings and the bad input's comment, and in the README with the
       next top result.
     - none, documents

No fault was found in the classes of cases below.

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - Cases
     - Result
     - Covered by
   * - Sizes of the floorplan table
     - Recomputed, they agree with the flow and the placed top: slice core
       width 420.88 um (420.93 on the site grid), outline 425.25 by
       101.52 um, memory row 372.24 by 46.00 um, block 442.53 by 531.09 um
       and aspect 1.200. The band's rows are 20.94 and 21.06 um placed. The
       top's cells fill the band's rows to 65.1%, as the table's "about
       66%" states.
     - ``make check-utilization LEVEL=htc``
   * - Pin counts and pitch
     - The placed top carries the 543, 535, 535, 549, 75, 242 and 4 pins of
       the integration notes on their sides. Data pins are at least
       0.336 um apart on M4. The 54 west and 60 east control pins lie in
       the band's 66.42 um, at least 1.10 um apart.
     - ``make top-checks`` (pin sides pass)
   * - Commands, status and resets of ``u_slice0`` and ``u_slice3``
     - At the tree stage every command input of the four slices keeps at
       least 212.0 ps of slack, every status output at least 146.1 ps and
       every ``rst_n`` at least 716.1 ps. The commands lose up to 220 ps
       against the 48.06 um band, mostly at ``u_slice0``, and stay within
       their 400 ps budget.
     - top setup at SS
   * - Data pins
     - ``arr_data``, ``fill_data``, ``dep_data`` and ``wb_data`` keep at least
       49.0 ps of slack at every slice, because their top pins stay level
       with their slice.
     - top setup at SS
   * - Hold at FF across the slice pins
     - Every path into a slice keeps at least 0.55 ps of hold slack at the
       tree stage (0.70 ps on the 48.06 um band) and 6.70 ps with the global
       route's parasitics, and every path out of a slice at least 22.2 ps.
     - top hold at FF
   * - Scan outputs of ``u_slice3``
     - The run of about 430 um to the south edge misses its 50 ps token
       budget at the tree stage (-20.7 ps, +4.0 ps before) on placement
       parasitics only. With the global route's parasitics it passes at
       +296.3 ps. Its slew at the port (567.4 ps there) is one of the top's
       open slew misses.
     - top setup at SS in func
   * - Power grid and static drop
     - The grid follows the outline, and each rail's 81 M9 pins run the
       full core height, so sign-off's feed over the block pins is
       unchanged. ``make top-ir`` gives 1.383% on VDD (``u_slice2``) and
       1.369% on VSS (``u_slice0``), against 1.241% and 1.385% on the
       48.06 um band and the top's 1.5%. ``u_slice2`` and ``u_slice3`` gain
       1.6 to 2.2 mV on VDD and lose as much on VSS. They moved 18.36 um,
       3.4 pitches of the M8 straps, which is the likely cause but was not
       traced (estimate: TT, macros at their stated power, cells at 26 mW
       spread by default activity).
     - ``make top-ir``, the top's sign-off drop
   * - Routability of the band
     - The global route of the tree database ends with a total overflow
       of 0 (``make top-grt``, commit c8f3cd8).
     - ``make top-grt``, then the detailed route

The points below were not examined. The flat timing and clock checks were
not run on the new outline, because they need routed databases. No detailed route, DRC,
antenna, sign-off or scan shift run was made. The slice and its budgets
inside the slice were taken as signed. The register clock's tree, the reset
tree's balance against the slices' stages, the power at the workload's
activity and the slew limits were not worked. The final revision was
estimated from cell counts only, because its RTL does not exist yet. Each
before-and-after figure comes from one placement of each outline.

Review of the writeback under reclaim locks
===========================================

The change lets a write of a queue under a reclaim lock go ahead unless it
would fill the ring (``W + 2 = R``), and gives a writeback slot to a reclaim
or close op only when ``wbq_offer_next``, the writeback FIFO's offer for the
next cycle, is low. It was reviewed from the specification, the interface
specification and the run record "Writeback slots given up to reclaim
locks". Cases were worked cycle by cycle through the ring pipeline's read
select, its R1 read with the table's write bypass and its R2 decision, and
through the FIFO's head buffer and read room. The RTL of the ring, the
writeback and the FIFO was read to check each case, and a local build of
the bench with a probe bound into the top (not kept) counted, in nine runs
at seed 1 (``closes``, ``workload``, ``tails_under_load``, ``deadlock``,
``reset_both``, ``cache``, ``ring``, ``hotspot`` and ``wb_aged``), the side
ops that took a writeback slot and the writes held near a full ring under
a lock. Every run passed. The faults found are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 35 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - B1
     - The FIFO is empty in the phase 1 cycle ``c`` and a close is
       pending. A completed block enters the head buffer, so its valid
       flag rises in cycle ``c+1``. ``wbq_offer_next`` is formed from the
       head's valid flag of cycle ``c`` and is low, so the writeback slot
       of ``c+1`` goes to the close while the FIFO offers the block, and
       the block is read two cycles later. The specification says that a
       side op gets a writeback slot only when the FIFO will offer no
       block in it. In the nine probed runs 77 of the 8,471 side ops that
       took a writeback slot took one in which the FIFO offered a block
       (33 in ``deadlock``, 29 in ``reset_both``, 6 in ``closes``), each
       with the head buffer empty in the cycle before.
     - minor
     - The specification states it now. The slot is lost only from an empty FIFO, which then holds
       one block and at line rate is not empty again while the load
       lasts, so the backlog grows by one block at most. The sentence
       should say that the offer is that of the head buffer a cycle
       ahead, and that a block entering an empty FIFO can lose the slot.
       Folding the head buffer's incoming count into the offer would put
       the FIFO's tail on the ring's read select.
     - ``deadlock``, ``reset_both`` and ``closes`` with the local probe
   * - B2
     - The interface specification (section Overview) states that every
       input is registered where it enters except ``hbm_wr_ready`` and
       ``hbm_rd_ready``, which pop output stages directly, and the table
       of the specification's section Timing budgets says the same.
       Through ``beat_accept`` and the select of ``wbq_offer_next``,
       ``hbm_wr_ready`` now reaches the ring pipeline's ``side_next``
       flop, after 650 ps of the 1,176 ps period outside the block. No
       timing run of this RTL exists.
     - minor
     - Both documents name the path now. The top's next
       timing run must report it. If it fails, the offer can be formed
       without the accept (``space_held`` alone), at the cost of the slots
       that the accept gives back.
     - top timing at sign-off (not run)
   * - B3
     - The hold of a near-full write (``locked & ring_near_full``) is
       checked only by ``tests/cases/ring_lock_fill``, and no make
       target, CI job or sign-off configuration runs it. The run record
       states that no run of the top's bench reaches a locked queue
       within two entries of a full ring, and the nine probed runs held no
       write there. RTL that drops the term therefore passes CI, and a
       mutant on it survives the bench.
     - minor
     - ``make ring-cases`` runs the case, and ``make ci`` runs it beside
       the function jobs. A bench stage that fills a victim's ring under
       its lock is still open, so a mutant on the term can survive the
       bench's draw.
     - ``make ring-cases``, which passes on this RTL and stops on
       ``a_write_under_lock`` without the term
   * - B4
     - The specification says that a near-full write of a locked queue
       waits for the rewind. A reclaim op that finds any list other than
       the two it shortens leaves it as it is and releases the lock with
       no rewind (``rewind_ok`` low). The write then goes ahead in the
       next writeback slot after the release and fills the ring, with
       ``R`` unchanged.
     - minor
     - The specification names the lock's end, with or without a
       rewind. The RTL is right, because without a rewind the
       full ring is the usual limit of a queue's writes.
     - assertion ``a_ring_not_overfilled``

No fault was found in the classes of cases below.

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - Cases
     - Result
     - Covered by
   * - Write and probe of one queue in adjacent cycles
     - Each op reads its entry with the bypass of the op before it. A
       probe after a write sees the new ``W`` and refuses a full ring. A
       write after a probe takes the probe's lock from ``probe_follows``,
       masked as the lock is when the tail's fill check fails, and a write
       two cycles later takes it from the lock flops.
     - assertions ``a_lock_flop_covers``, ``a_probe_lock``
   * - Write beside a rewind of one queue
     - A write before the rewind left ``W + 2`` apart from ``R``, so after
       both the ring is not empty. A write after the rewind reads
       ``R - 1`` through the bypass and stops at a full ring, so the entry
       at ``R - 2`` stays unwritten for a second reclaim.
     - assertions ``a_rewind_under_lock``, ``a_write_under_lock``
   * - Near-full compare
     - The compare on ``W[9:1]`` and ``R[9:1]`` with equal low bits was
       evaluated for all 1,048,576 pairs of ``W`` and ``R`` against
       ``R - W = 2`` (modulo 1,024), with ``one_past`` against
       ``W + 1 = R``, and matches in each.
     - script of the review, not kept
   * - Ring that fills while locked
     - The victim's completed blocks are now written before the rewind,
       where they waited for the release before. Ring entries plus pending blocks of
       the queue are bounded by its reservations and by the reclaims not
       yet read again, and the lock does not change that sum, so the
       cases that end in a full ring after a reclaim are the same. The
       head then waits as the interface specification states (section
       Enqueue rules).
     - ``ring_lock_fill``
   * - Writeback against departures
     - The only wait that the change adds is part of the wait that every
       write of a locked queue had before. It ends at the rewind or the
       release, which the reclaim op gives without a departure, because a
       miss does not flush it.
     - ``deadlock``
   * - Close check and its reservation argument
     - A close passes only on an empty ring and an idle list with
       ``W + 1``. A write in the cycle before leaves the ring not empty,
       and a write after it means a completed block in the FIFO, so ``A``
       is ``W + 2`` or more and the enqueue does nothing. After a rewind
       the victim's ring is not empty, so no close passes on it.
     - ``closes``, ``tails_under_load``
   * - Side ops beside a FIFO that always offers
     - The offer is high whenever ``wbq_valid`` is, so side ops lose only
       writeback slots, and each keeps its place ahead of the prefetch in
       every prefetch slot. With the write port stalled, a head that the
       read's room holds has ``slack_base`` at -2, so the offer is low as
       ``wbq_valid`` was, and side ops take those writeback slots as
       before.
     - ``closes``, ``workload``
   * - Read room in the cycle of the choice
     - No block issues in a phase 0 cycle, and the room returns to
       ``STREAM_BEATS`` only while at most 7 beats are out, so a head read
       in phase 0 still has the read's room when it is decided. A head
       popped in the cycle of the choice therefore never raises
       ``a_offer_next``. A popped head keeps the offer high for a slot that
       then idles, which costs a side op a slot and no writeback.
     - assertion ``a_offer_next``
   * - Resets in the middle
     - A reset of ``clk`` clears the locks, ``side_next``, the FIFO and the
       offer check together, and the init sweep clears every ring entry, so
       no lock or near-full hold outlives the reset.
     - ``reset_clk``, ``reset_both``
   * - Eligibility of a victim after its rewind
     - A write of the victim accepted before the rewind has its set cleared
       by the rewind, so the victim is fetched again when it is asked for,
       as the specification's reclaim steps state. A write accepted after
       the rewind sets it again. This costs prefetches ahead of demand, not
       correctness, and the run record gives the figures.
     - ``cache``, ``line_rate``

The points below were not examined. The timing of the near-full compare in
the R2 decision and of the path in B2 was not computed, because the review
made no synthesis or timing run. The dequeue's victim choice and reclaim op
were taken as the specification states them and not worked cycle by cycle.
The throughput table and the figures of the run record were not rerun, and
the protocol models hold no reclaim. The probe counts come from one seed.

Review of the fill refusal
==========================

The change that refuses a fill whose slice bank could overflow and reads the
block again was reviewed from the requirements, the specification and the
interface specification: the fill room flag of each bank in the staging
mirror, the refusal of a beat and of the cell 1 beat behind a refused cell
0, the read again with its tag and its address from the read address file,
responses due from the cycle after the read's acceptance, L3 removed and L7
added. Cases were worked cycle by cycle through the slice bank schedule,
the prefetch's response and read stages, the ring pipeline and the
dequeue, and the memory, floorplan, power and scan budgets were recomputed
with 23 macros at the top and a top band 66.42 um tall. The RTL of the
change (5c66460) was read to confirm findings V1 and V4, and test
``refusals`` of the top's bench was written for V1, V3 and V4. The faults
found are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 35 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - V1
     - Queue 1000 has 1,021 blocks waiting in ring slots 2 to 1,022 (``R``
       = 2, ``W`` = 1,023, 1,023 reservations held) when its blocks at
       slots 2 (X) and 3 (Y) are fetched. The read of index 3 returns four
       reservations, so ``R`` = 4 and the queue allocates four more blocks.
       X's cell 1 beat meets bank 1 at five writes after its access under
       one arrival a cycle and is refused, and its read again waits for a
       credit, or is refused again while the run lasts. The four new blocks
       are written to slots 1,023, 0, 1 and 2. At the last write ``W - R``
       is 1,022, which the ring's full test allows, and the read of X was
       accepted, so the write rule of the interface specification allows
       it too. The read again then returns the new block, so cells 2,052
       and 2,053 of the queue depart in place of cells 4 and 5, which are
       lost, and depart again when slot 2 is read in turn. No error is
       set. This is limitation L7, whose outcome is wrong cells at the
       dequeue port under a deep backlog.
     - serious
     - Fixed. ``RING_HELD`` is 1,022, and the enqueue's full test is
       ``A[9:2]`` equal to the limit with ``A[1:0]`` at 2 or more. A block
       is written only while it holds a reservation, so a write of index
       ``W`` finds ``W`` at most 1,021 past the highest read index that the
       queue has reached, and a refused block lies in one of the two slots
       before that index (section HBM reads and fills). Each queue gives up
       one ring entry, L7 is removed, and test ``ring`` expects 1,022
       blocks at a full ring.
     - ``refusals`` stage three, which fails on the RTL of 5c66460
       (``second read of queue 1000 ring index 2 after a later write
       reached the slot``) and passes now (the writes stop at slot 1),
       ``ring``
   * - V2
     - In the final revision queue 7's block X is fetched from slot ``x``
       and leaves its ring empty (``W = R = x + 1``), and its response is
       refused. Two full blocks of queue 7 then reach the writeback slot,
       find the ring empty and relink, each advancing ``W`` and ``R``, so
       ``R = x + 3``, and the read again goes three slots before the
       queue's next slot, where the interface specification (Ordering of
       one address) allows two. After ``k`` relinks the writes reach slot
       ``x`` once ``W - R`` is ``1,023 - k``, long before the ring is full.
       A relink before the refusal followed by one more fetch gives the
       same. The statement of section HBM reads and fills that ``R`` stays
       within two slots of a refused block holds only in the base revision.
     - minor
     - Open for the final revision, which is not built. Its relink must
       keep every refused slot within two slots of ``R``, for example by
       writing the block instead while a fetched block of its queue is not
       filled, which the ring pipeline cannot yet see.
     - the final revision's bench (not written yet)
   * - V3
     - Test ``refusals``, stage one, repeats the load of test
       ``pair_fills``: 150 arrivals, one a cycle, open blocks of pair 0 in
       bank 0 while the fetches of the same queues (64 credits, latency 40)
       bring a cell 0 beat into bank 0 every other cycle. From the first
       credit to 400 cycles after the last arrival, 35 of the 302 reads
       accepted go to a slot read before, all of them reads again, and 71
       of 371 when the 150 blocks are then completed one a cycle into
       bank 1. A read again takes the read stage ahead of new issues. At
       line rate the prefetch runs at its own limit (section Throughput),
       so each refused response is a prefetch slot lost while the load
       lasts. The Throughput table still says that a slot is lost only
       when no eligible queue is ready, and with L3 removed the
       specification no longer states that fixed bank placement does not
       sustain one cell in and one out every cycle under a bank hot spot,
       which the departure hold still causes.
     - minor
     - Done. L3 states the bank hot spot alone, with the refused responses
       and their reads again, and the prefetch row of the Throughput table
       counts a lost slot for every read again. The table's figures are
       unchanged, because no ``line_rate`` run refuses a response.
     - ``refusals`` stage one (figures), ``pair_fills``
   * - V4
     - The read of queue 350 (one credit) is accepted in cycle ``a``, and
       the controller sends the cell 0 beat with its tag in cycle ``a`` and
       the cell 1 beat in ``a + 1``. Cell 0 has no response due and is
       dropped with ``ERROR[3]`` set. Cell 1 is due, is written and
       releases the tag, so the block counts as filled with cell 0 never
       written, and the read's own response 30 cycles later is dropped as a
       stray. Cell 0 then departs with the slot's earlier contents, which
       belong to another queue.
     - minor
     - Fixed. A cell 1 beat belongs to its read's response only right
       behind the cell 0 beat of its tag that found the response due, so a
       cell 1 beat is written only right behind the written cell 0 beat of
       its tag. Any other cell 1 beat sets ``ERROR[3]`` and is dropped, and
       the read stays due for its own response, which fills the block. A
       read again in its place would put two reads of one tag in flight
       while that response can still come, and stage two holds
       ``hbm_rd_ready`` low until the cells have left. The interface
       specification (Reads) states the rule. Assertion
       ``a_cell_1_behind_cell_0`` checks that every cell 1 fill follows the
       cell 0 fill of its block.
     - ``refusals`` stage two, which fails on the RTL of 5c66460
       (``deq_data of queue 350 cell 0: seen queue 2 cell 0``) and passes
       now
   * - V5
     - The power table of the specification takes 2 ``fakeregfile_64x64``
       (2.4 mW), while the top holds 3 with the read address file, so a
       drop estimate from it leaves out 1.2 mW in the top band. The access
       schedule, which gives the client of every memory port, and the table
       of the four traffic patterns leave out the read address file.
     - minor
     - Done. The power table lists 3 (3.6 mW). The access schedule gives
       the file's write port to the issue, in the cycle after it, and its
       read port to the choice of the next read again, and the table of
       the four patterns lists the file. The sign-off configuration gives
       macro power by master, so the sign-off drop counts all 3.
     - top static IR at sign-off (open)
   * - V6
     - The floorplan derivation of the band's macro row counts one 2 um
       halo per macro on a 377.68 um strip (338.6 um). The floorplan script
       keeps 2 um on both sides of every macro on the flow's 438.21 um
       core and places the read address file as a unit of its own, so the
       23 macros take 384.60 um, and the 13 logic columns between them, with
       a half column at each end, narrow to 3.83 um each, from 5.07 um with
       22 macros (K3). The table's band of about 48 um and block of about
       450 um are not the outline either, which the taller band makes
       531.09 by 442.53 um.
     - minor
     - Open. The 66.42 um band takes two ``fakeregfile_64x64`` stacked with
       their halos (64 um), so stacking the two deficit banks would give
       back one macro's width, 372.24 um of row and columns of 4.71 um.
       Whether columns of that width route is shown only by a routed top.
       The floorplan table is to be derived again on the flow's outline.
     - the flow through global placement in CI, then the top's route
   * - V7
     - Queue 7's block X at slot ``x`` is refused and its next block Y is
       read from ``x + 1`` before X's read again. The bench's HBM model
       takes the read again as a read in ring order and moves its read
       index back to ``x + 1``, so the queue's next read, of ``x + 2``,
       fails its ring order check, where the interface specification
       (Ordering of one address) lets a read again leave the order of the
       queue's other reads as it was.
     - minor
     - Fixed. The model takes a read with the tag and address of that
       tag's last read, to a slot read before, for a read again and leaves
       the queue's ring order as it was. It checks it against the two slots
       before the queue's next one and the slots that no write has reached
       since. A rewind that happens to take the tag of its slot's last read
       is taken for a read again, so after a rewind by two the queue's next
       read may skip a slot, which the cell checks would still catch.
     - HBM model cases ``again_order`` (fails on the model before the
       mend) and ``again_back``; no run of the top's bench reads a queue's
       next block after a read again

No fault was found in the classes of cases below.

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - Cases
     - Result
     - Covered by
   * - Staging bound under arrivals that open and complete blocks, fills,
       departure and writeback reads
     - The derivation of section Slice bank schedule was worked for every
       access of a bank in cycles ``s - 2`` to ``s + 1``. A bank reaches six
       staged writes only from ``b`` = 4 with an arrival and a fill in one
       cycle. ``b`` = 5 lasts only while the bank takes an arrival in every
       cycle, because a departure needs ``b`` at most 1 two cycles ahead and
       a writeback read at most three staged writes, so such a bank writes
       in every cycle. Opening and completing arrivals count alike.
     - assertions ``mirror_staging_full`` and ``mirror_fill_room`` in every
       run, ``pair_fills``, ``refusals``
   * - Refusal of cell 1 after cell 0 was staged
     - The staged cell 0 is written, the tag stays busy, so no departure,
       reclaim or writeback reads the block, and the read again writes the
       same data once more. The completions of ``refusals`` stage one add
       36 reads again while bank 0 takes no arrival, and every cell leaves
       with its data.
     - ``refusals`` stage one
   * - Tags and credits
     - A refused tag is reused only by its own read again, marked on the
       cell 1 beat and accepted five cycles later at the earliest, and its
       response is due from the cycle after that acceptance. The read again
       needs a credit but no free tag, so with every tag busy and credits at
       0 it waits and new issues wait with it. Credits come back from the
       controller as for any read, so none is lost.
     - ``registers`` (every tag in flight), ``stray_beats``,
       ``stray_before_accept``
   * - Read again against the ring and the head list, reclaims and rewinds
       (base revision)
     - The refused block keeps its place on the head list, and no later
       block departs ahead of it. With ``LOOKAHEAD`` of 4 cells one more
       block of the queue is fetched at most, so ``R`` stays one or two
       slots past it. The probe refuses a list whose last block has a busy
       tag, and a list of X and Y gives up Y only, which steps ``R`` back
       to ``x + 1``, where the write stop at ``R - 1`` covers X's slot.
     - none; no bench run refuses a block of a queue that is reclaimed
   * - Close or departure of a queue whose block is refused
     - A close needs an idle list, so none is sent. The departure misses
       and replays, with every later request behind it, until the read
       again fills the block, given a credit at most one read latency and
       a few cycles after the run of arrivals ends.
     - ``refusals``, ``pair_fills``
   * - Resets in the middle
     - ``rst_n`` clears the marks, the due flags, the cell 0 refusal and
       the choice of the next read again, and sets every fill room flag
       while every staging is empty. The read address file is read only
       for busy tags, each written at its issue. A reset of reg_clk alone
       leaves all of it alone.
     - ``reset_clk``, ``reset_both``, with no refusal in flight
   * - A block refused again and again
     - A bank refuses fills only while it takes an arrival in every cycle,
       which the specification bounds at 1,024 cycles into bank ``2p`` and
       256 into bank ``2p + 1``, so a block is refused about once per read
       latency while the run lasts. A cycle without an arrival lowers the
       bank to four writes and admits one fill. Reads again go lowest tag
       first, so a high tag can wait behind others, but only while
       refusals go on.
     - ``refusals``
   * - Stray and late beats
     - A stray beat of a tag marked for a read again finds no response due
       and is dropped. A beat in the cycle of the acceptance is dropped
       (V4 covers the cell 1 beat behind it). A second response to a
       refused read would be taken for the read again's, which only a
       controller that returns two responses for one read can send.
     - ``stray_beats``, ``stray_before_accept``
   * - Outline and band logic area
     - The core is 2.16 + 10.8 + 4 x 101.52 + 4 x 10.8 + 66.42 + 0.27 =
       528.93 um tall and the die 531.09 by 442.53 um, 1.20 to 1. Beside
       its macros and halos the band holds 12,764 um2 of rows, against
       5,114 um2 at 48.06 um with 22 macros, and 22,229 um2 with its two
       channels. The top's cells took 14,007.7 um2 at the tree of run
       record "Top clock tree built ahead of the tree builder" (93,356
       cells, about 5% fewer than the current top), about 63% of that
       area, against 96% in the 48.06 um band.
     - the flow through global placement in CI
   * - Macro inventory, power, clock and scan
     - The top holds 12 ``fakeram_256x64``, 8 ``fakeregfile_128x64`` and 3
       ``fakeregfile_64x64``, 71 macros with the slices, and 34.8 mW of
       macro power (33.6 before). ``u_slice2`` and ``u_slice3`` move 18.36
       um north and the band's centre 9.18 um, which lengthens the clock
       trunk by about 9 um. The change adds 86 state bits by reading the
       RTL (64 marks, 12 room flags, 9 for the choice of the next read
       again, 1 cell 0 refusal). The top's synthesis of ac1ecf8 has 13,576
       flops (run record "Top on the mended RTL: dequeue timing pass and
       the close flags placed"), about 90 of them on reg_clk, so its 23 clk
       chains of at most 600 (13,800) leave about 230 for the final
       revision's flops.
     - scan chain check after synthesis, not run here

The points below were not examined. The timing of the refusal path (tag
decode, block, bank flag and ``fill_cmd_valid``, which drives the four
slices and the mirror) and of the address file's read into the request
stage was not computed, because the review made no synthesis or timing run.
Neither protocol model holds the refusal, the read again or the read
address file, although the read again changes the replay rules of the HBM
reads. The final revision's relink was worked only as far as V2. The band
with 23 macros was not placed or routed, and mutants and coverage of the
new RTL were not run. Test ``refusals`` ran on seed 1 only.
