=====================================================================
Top congestion, third pass: the east column, test_mode and hold
=====================================================================

Main's top (191a180) was rebuilt to its global route on the routed
slice's views, and three causes were traced there. The overflow over the
east end of u_slice2 comes from band logic in the east edge column, whose
nets run short of vertical tracks in the column and cross the slice's
closed M6 to reach it. For routing, the slice keep-out now ends past the
slice's own shapes on each layer, which takes the same tree's global
route from 497 to 341 overflowing gcells; placement keeps the old
keep-out, since with the new one its band packed tighter and the global
route overflowed on 11,833 gcells. The flow's own mode left ``test_mode`` free,
so its input budget to the slices' ``test_mode`` pins set the worst slack
and took every repair pass after the tree; the flow mode now takes no
path from it, and func and shift read as before. Hold at the global route
was lost behind one long tree net that fed a channel and the east column;
such nets now get a second buffer, and hold at the global route goes from
-78.3 to -33.7 ps. No detailed route was run. The slice is its abstract
and timing views, and the memories have typical views only, so every
figure is an estimate.

1 Baseline
==========

The build folder took the abstract and timing views of the routed slice
of runs/2026-12-26-slice-route-tree.rst, and every run here read the same
copy. ``make top-place top-cts top-grt THREADS=3`` at 191a180 ran from
synthesis in 69 minutes (08:49 to 09:58). Its router's table::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1214050        396868           32.69%             1 /  0 / 107
    M4             1396132        464307           33.26%             1 /  0 / 33
    M6             1251739        329878           26.35%             3 /  0 / 351
    Total         11958261       2383510           19.93%             7 /  0 / 497

This is 166 gcells more than the kept build of
runs/2026-12-26-top-congestion-2.rst (331), on the same flow, with a
slightly different slice view and the placement's own noise. WNS at the
global route is -847.4 ps on ``u_slice3/test_mode``, hold -79.0 ps at SS,
and the tree's repair put in 352 hold buffers.

2 Overflow over the east end of u_slice2
========================================

2.1 Cause
---------

``scripts/congestion_map.py`` puts 364 of the report's 462 gcells over
u_slice2, 360 of them without capacity, and 93 in the band. Over
u_slice2 they form one cluster at x = 426 to 432 um and y = 300 to 360 um,
the slice's east 8 um beside the east edge column, and one row at
y = 350 um across the slice's west 50 um, which is a single net.

.. figure:: images/2026-12-26-top-congestion-3-main.png

   Overflowing gcells of main's global route (``scripts/congestion_map.py``):
   blue without capacity, over the east end of u_slice2 and one row over
   its west end.

Of the cluster's 50 nets that the database holds, 40 join cells in the
band's east end to cells in the east column beside u_slice2 (x = 436 um,
y = 320 to 360 um), and 10 stay in the column; 83 of their 191 pins are
on the placement's buffers of long wires and 14 on u_replenish flops.
Their guides climb from the band on M7 over the slice at x = 426 um,
where M7 is the only open layer, and cross to the column on M6 through
the keep-out::

    NET net3283 SIGNAL pins=2
       wire3282/A(BUFx12f)@436.1,327.6
       load_slew3285/Y(BUFx12f)@411.9,282.3
       G M7:426.4,296.4-426.9,327.2
       G M6:426.4,326.6-432.1,327.2
       G M6:431.5,327.2-436.6,327.8

The column is 6.48 um wide. A short script on the route's database (not
kept) counted 323 nets whose M3, M5 or M7 guides cross y = 300 um inside
it: 122 join the column beside the band to the column beside u_slice2,
138 join the band to the column, and the rest stay in the column. The
column holds 180 M3, 135 M5 and 101 M7 tracks, less the adjustments of
20, 10 and 5% and the straps, so its vertical tracks are nearly used up,
and the router takes the rest over the slice. The placement put 326 um2
of cells other than port buffers in that column against 237 um2 beside
u_slice1, and only 5 gcells overflow over all of u_slice1.

The slice's routed abstract has no M5 within 3.07 um of its east edge and
no M6 within 2.16 um (its straps end there), while the top's
keep-out closed M2 to M6 up to 1.08 um from every edge. The row at
y = 350 um is one net (net10385, 79 gcells) with pins in the west column,
the band and the channel north of u_slice2, whose Steiner point fell over
the slice; it was not treated.

2.2 Fix
-------

Before the global route, ``htc_slice_route_keep_out``
(flow/htc/slice_keep_out.tcl, called by route_report.tcl and
pre_global_route.tcl) replaces the keep-out that placement drew. It closes
each layer over a slice up to the margin of 1.08 um, or up to a gap of
0.27 um past the slice's own shapes on that layer where these stop
further in (``HTC_SLICE_SHAPE_GAP``). A layer with no shape in the abstract stays
closed. On the routed slice's views M5 now opens from x = 431.09 um and
M6 from 432.00 um over every slice's east edge, and M6 also opens 0.25
and 1.0 um more along the slices' long edges::

    Keep-out M5 over u_slice2: 9.720 297.552 431.094 396.912
    Keep-out M6 over u_slice2: 9.720 298.554 432.000 396.662

The tree database of the baseline was routed again with the new keep-out
in place of the old (a copy of route_report.tcl that rebuilds the keep-out
before routing, 2 threads), so both routes share one placement and tree::

    M2             1214050        395797           32.60%             1 /  0 / 15
    M4             1396132        460648           32.99%             1 /  0 / 22
    M6             1314640        332817           25.32%             2 /  0 / 302
    Total         12037189       2380254           19.77%             6 /  0 / 341

The M6 resource grows by 62,901 and overflow falls from 497 to 341
gcells: over u_slice2 from 364 to 257, in the band from 93 to 48. The
cluster over u_slice2 narrows to x = 426 to 431 um, where the slice still
has M6 straps and the keep-out stays.

.. figure:: images/2026-12-26-top-congestion-3-keep-out.png

   The same tree routed with the new keep-out: the cluster over the east
   end of u_slice2 is smaller, and the band keeps half its gcells.

The keep-out was first drawn this way at placement (a672032), and the
whole flow was run again from global placement. The placement then ended
at -494.4 ps (TNS -60.1 ns) with 89,910 cells and 291.1 um2 of other
cells in the east column beside u_slice2, but its global route
overflowed on 11,833 gcells, 3,890 of them in the band with capacity and
2,857 over u_slice2::

    M2             1214012        394930           32.53%             6 /  1 / 2310
    M4             1396132        467430           33.48%             5 /  1 / 2411
    M6             1314640        363524           27.65%             6 /  0 / 6622
    Total         12037151       2465793           20.48%            20 / 10 / 11833

Global placement is routability-driven, and its estimate reads the
keep-out, so the opened M6 along the slices' long edges beside the band
let it pack the band tighter. The cause was not traced beyond that, and
one placement does not separate it from the placement's noise. Placement
therefore keeps the margin alone (``htc_slice_keep_out 0`` in place.tcl),
and the keep-out changes only for routing, as in the route above.

2.3 Trials not kept
-------------------

The east column beside u_slice1 and u_slice2 held to 50% in global
placement (``HTC_EAST_COLUMN_DENSITY=50``, a global placement at fe08208
on the baseline's floorplan) diverged, as 10% and 30% had in the earlier
record. Overflow fell to 0.2497 at iteration 750 and the wirelength then
went from 9.2e5 to 3.3e7 um; the run was stopped at iteration 1,750.

A looser west hold was tried to share the spill between the two ends.
With the west column at 35% (``HTC_WEST_COLUMN_DENSITY=35``, global
placement alone), the west columns beside u_slice1 and u_slice2 took 40.6
um2 each after global placement, against 0 and 16.4 um2, but the east
column beside u_slice2 took 245.3 um2 against 230.0 um2, so the east end
gained nothing and the setting was not carried further.

3 The test_mode pins in the flow's mode
=======================================

The constraints time func when the flow sets no mode, but leave both
``scan_en`` and ``test_mode`` free, with the half-period input budget of
588 ps. Every slice's ``test_mode`` pin has a setup of 343 to 394 ps to
its clock in the slice's slow view, so after the tree the repair spent
all of its 620 iterations on ``u_slice3/test_mode`` and ended at -864.4
ps::

       0* | ... | -833.051 |  -171084.2 |  -227414.9 |   1557 | u_slice2/test_mode
    final | ... | -864.439 |  -161028.9 |  -198120.8 |   1520 | u_slice3/test_mode

In func and shift, ``test_mode`` is held by case analysis, so no
sign-off mode times a path that starts at it. The flow's mode now sets
``set_false_path -from [get_ports test_mode]`` with that reason
(constraints/htc.sdc). Paths from ``rst_n`` through the reset bypass stay
timed. The recovery paths into the reset synchronizers that missed by
213.8 ps on the baseline started at ``test_mode`` as well::

    Startpoint: test_mode (input port clocked by clk)
    Endpoint: u_reset.g_last[7].stage$_DFF_PN1_
    Path Group: asynchronous
           -213.8   slack (VIOLATED)

The constraints of 191a180 and of fe08208 were read on the same
database in one session each and written back with ``write_sdc``: in func
and shift the two outputs are identical (7,490 lines each), and in the
flow's mode they differ by this one exception.

On the baseline's placement the tree's repair then works on the ring
table's write enable and addresses, and ends at -654.9 ps (TNS -285.8 ns
against -363.8 ns) with 351 hold buffers. WNS at the global route goes
from -847.4 to -606.3 ps and TNS from -386.6 to -326.6 ns, and the worst
recovery path into the reset synchronizers now has +372.7 ps.

4 Hold at the global route
==========================

4.1 Where it is lost
--------------------

On the baseline, 133 endpoints miss hold at the global route (TNS -2.63
ns), and 79 of them are clocked from ``clknet_leaf_302_clk``, 75 through
clock gates on it. That leaf buffer sits in the channel below u_slice1 and
is fed by ``clknet_5_26__leaf_clk``, whose BUFx12 in the band drives two
leaf buffers in that channel and five in the east column beside u_slice1,
over 266 um of M4 and M5 guides down the column. Its far load sees 294 ps of
slew with placement parasitics and 341 ps at the global route. The
capture clock of the worst path, placement estimate against global
route::

    clkbuf_5_26__f_clk/Y           659.7    661.4
    clkbuf_leaf_302_clk/A (wire)    97.0    113.1
    _144343_/CLK (leaf wire)         4.9     21.0
    u_prefetch.tag_block[683]/CLK  952.5    997.1

The leaf net is routed on M2 and M3, since the global router gives the
clock layers (M4 to M7) only to clock nets that clock no register, and
the tree stage estimates leaf nets with the signal wire. For each
endpoint within 20 ps of a hold miss at the global route, its slack with
placement parasitics on the tree's database was read as well (438
endpoints). Leaving out the u_prefetch.tag_block and u_ring.tail_hit_group
registers, which are clocked from clknet_leaf_302_clk, the loss from one
to the other is 6.0 ps at the median, 34.3 ps at the 90th percentile and
45.8 ps at the 95th; on those registers it reaches 82 ps.

4.2 Options judged at the global route
--------------------------------------

Both options ran on the baseline's placement with the test_mode
exception (fe08208), so they compare with that column of section 5.

A hold margin of 35 ps in the tree's repair (``HTC_HOLD_MARGIN=35``, the
90th percentile above) put in 1,069 hold buffers against 351 and left 69
endpoints missing hold at the global route, worst -58.2 ps (TNS -1.32 ns).
WNS read -642.0 ps and TNS -349.4 ns. It was not kept.

The tree's long nets were split instead (``HTC_TREE_SLEW``, ee9e245).
After the slice buffers have moved, post_cts.tcl looks at every net of
the tree's buffers, and where a load pin sees over 150 ps of slew, a
BUFx12 at the far loads takes those beyond half the net's reach. On this
tree five nets were split::

    Tree net clknet_5_26__leaf_clk: load slew 294.2 ps, 7 of 8 loads moved to a buffer at 438.0 153.0
    Tree net clknet_5_31__leaf_clk: load slew 221.5 ps, 12 of 12 loads moved to a buffer at 424.7 403.2
    Tree nets split: 5

The repair then put in 344 hold buffers, and at the global route 101
endpoints miss hold, worst -33.7 ps (TNS -0.96 ns); clknet_leaf_302_clk
still holds 40 of them, down to -33.4 ps. WNS reads -632.6 ps, 26 ps
below the run without the split, on the same ring table path.

Guides for clock nets were not tried: the router has no layer setting
for leaf clock nets apart from the signals', and a non-default rule for
the tree was not built.

5 Results
=========

The table gives each run at its global route; the sections above name
what changed. Placement and tree figures are from the flow's logs,
global-route figures from route_report.tcl, and the hold endpoint counts
from a script on the route's database (not kept). Overflow moves by up
to 74 gcells between trees of one placement, so it compares only where
the placement and tree are the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline (191a180)
     - test_mode (fe08208)
     - Keep-out for routing, baseline tree (1ff12d3)
     - Hold margin 35 (not kept)
     - Split tree nets (ee9e245)
     - Keep-out at placement, whole flow (a672032, withdrawn)
     - The same with split tree nets
   * - Placement WNS / TNS
     - -533.4 ps / -54.8 ns
     - baseline's placement
     - baseline's placement
     - baseline's placement
     - baseline's placement
     - -494.4 ps / -60.1 ns
     - same placement
   * - WNS / TNS after the tree's repair
     - -999.6 ps / -363.8 ns
     - -654.9 ps / -285.8 ns
     - baseline's tree
     - -657.8 ps / -311.2 ns
     - -648.6 ps / -285.0 ns
     - -533.5 ps / -121.8 ns
     - -533.5 ps / -123.1 ns
   * - Hold buffers
     - 352
     - 351
     - 352
     - 1,069
     - 344
     - 314
     - 330
   * - Global-route overflow
     - 497
     - 548
     - 341
     - 544
     - 474
     - 11,833
     - 11,653
   * - By layer
     - M2 107, M4 33, M5 3, M6 351, M7 3
     - M2 108, M4 30, M5 1, M6 408, M7 1
     - M2 15, M4 22, M5 1, M6 302, M7 1
     - M2 19, M4 36, M5 2, M6 484, M7 3
     - M2 20, M4 50, M5 1, M6 399, M7 4
     - M2 2,310, M3 195, M4 2,411, M5 176, M6 6,622, M7 119
     - M2 2,117, M3 184, M4 2,364, M5 157, M6 6,720, M7 111
   * - By region (gcells)
     - u_slice2 364, band 93, u_slice1 5
     - u_slice2 429, band 78, u_slice1 8
     - u_slice2 257, band 48, u_slice1 2
     - u_slice2 410, band 82, u_slice1 7
     - u_slice2 350, band 79, u_slice1 6, channels 1
     - band 4,164, u_slice2 2,857, u_slice1 706, channels 422, u_slice0 407
     - band 4,036, u_slice2 2,851, u_slice1 760, channels 406, u_slice0 413
   * - Wirelength
     - 1,595,438 um
     - 1,595,419 um
     - 1,593,100 um
     - 1,601,645 um
     - 1,595,801 um
     - 1,677,030 um
     - 1,678,002 um
   * - WNS / TNS at the global route
     - -847.4 ps / -386.6 ns
     - -606.3 ps / -326.6 ns
     - -654.7 ps / -330.2 ns
     - -642.0 ps / -349.4 ns
     - -632.6 ps / -333.7 ns
     - -532.6 ps / -238.8 ns
     - -536.2 ps / -313.5 ns
   * - Hold at the global route (SS)
     - -79.0 ps, 133 endpoints, -2.63 ns
     - -78.3 ps, 126 endpoints, -2.47 ns
     - -71.9 ps
     - -58.2 ps, 69 endpoints, -1.32 ns
     - -33.7 ps, 101 endpoints, -0.96 ns
     - -226.8 ps
     - -147.8 ps
   * - Global-route time
     - 11 min 56 s (3 threads)
     - 18 min 19 s (1 thread)
     - 10 min 45 s (2 threads)
     - 20 min 38 s (1 thread)
     - 12 min 49 s (1 thread)
     - 39 min 32 s (1 thread)
     - 55 min 37 s (1 thread)

The keep-out column read the constraints of fe08208 on the baseline's
tree, so its WNS is neither the baseline's nor that of the test_mode
column.

The whole flow with the keep-out drawn at placement (a672032, section
2.2) reads -533.5 ps and TNS -121.8 ns after its tree, with 314 hold
buffers, and at its global route WNS -532.6 ps, TNS -238.8 ns and hold
-226.8 ps on 11,833 overflowing gcells and 1,677,030 um of wire (39 min
32 s on one thread). The same placement with the split tree nets of
ee9e245 put in 330 hold buffers and reads WNS -536.2 ps, TNS -313.5 ns
and hold -147.8 ps on 11,653 gcells (55 min 37 s on one thread); that
session wrote its whole report and then ended with an error status, which
was not traced.

6 Runs
======

All runs used the worktree's build folder, with the slice views copied
once from the routed slice's build. Each later run started from a copy of
the baseline's work folder, with its placement or tree as stated. Runs
that took a setting on make's command line ran the flow's own ``do-``
steps through a short makefile that includes the project's (not kept), so
that the edited constraints did not send make back to synthesis.

- Baseline: ``make top-place top-cts top-grt THREADS=3`` at 191a180.
- test_mode: ``make top-cts-again top-grt THREADS=1`` at fe08208 on the
  baseline's placement.
- East column at 50%: the placement steps of ``make top-place`` with
  ``HTC_EAST_COLUMN_DENSITY=50 THREADS=2`` at fe08208, stopped in global
  placement.
- West column at 35%: the global placement step alone with
  ``HTC_WEST_COLUMN_DENSITY=35 THREADS=2`` at fe08208.
- Keep-out: the baseline's tree database through a copy of
  route_report.tcl that removes the old keep-out and calls
  ``htc_slice_keep_out`` first, 2 threads, with the slice_keep_out.tcl of
  a672032; then ``make top-grt THREADS=2`` on another copy of that
  database from the working tree that became 1ff12d3, whose
  route_report.tcl replaces the keep-out itself. Both gave the same
  route.
- Hold margin: ``make top-cts-again top-grt HTC_HOLD_MARGIN=35 THREADS=1``
  at a672032 on the baseline's placement (the tree stage of a672032 is
  that of fe08208).
- Split tree nets: the same with the code of post_cts.tcl of ee9e245
  (its comments were edited after the run) and ``HTC_TREE_SLEW=150``, on
  the baseline's placement.
- Whole flow: the placement steps of ``make top-place THREADS=1`` at
  a672032, then ``make top-cts-again top-grt THREADS=1`` at a672032 and,
  on a copy of the same placement, at ee9e245.
- Constraints: the SDC of 191a180 and of fe08208 read on the baseline's
  tree database in func, shift and the flow's mode, one session each, and
  written with ``write_sdc -no_timestamp``; the outputs were compared
  with diff.
- Maps: ``python3 scripts/congestion_map.py grt_timing_congestion.rpt``
  with the boxes of runs/2026-12-26-top-congestion.rst and ``--png``.
- Net pins and guides, column loads, guide crossings, hold endpoints by
  clock leaf and the hold slack at both parasitics: short OpenROAD
  scripts on the databases, not kept.

7 Not run and open
==================

- The flow as committed (old keep-out at placement, new keep-out for
  routing, test_mode exception, split tree nets) was not run as a whole.
  Its parts were each judged on main's placement: the keep-out on the
  baseline's tree by ``make top-grt`` from the working tree of 1ff12d3,
  and the split on the placement of fe08208.
- Why the keep-out at placement packed the band was not traced.
- No detailed route and no sign-off check ran. Whether the top's detailed
  router uses the opened M5 and M6 at the slices' east edges cleanly was
  not seen.
- The cluster over the east end of u_slice2 remains (257 gcells on the
  baseline's tree), where the slice's M6 straps keep the keep-out closed.
  Band logic in the east column stays the cause, and holding that column
  in global placement still diverges.
- The single net across u_slice2's west end (79 gcells) was not treated.
- Setup at the global route is set by the ring table's write enable and
  addresses (-606 to -655 ps) and by the register port's crossing into
  ``u_regs`` (-392 to -407 ps); neither was worked on.
- Hold at the global route still misses on 101 endpoints by up to 33.7
  ps, 40 of them behind clknet_leaf_302_clk, whose leaf net routes on M2
  and M3. On the withdrawn whole-flow placement it misses by 147.8 ps with
  the split.
- The flow's own FF corner was not read, so every hold figure here is at
  SS.
