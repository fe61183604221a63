=====================================================
Top global route: the overflow in the band's west end
=====================================================

The combined top flow of 965d0b6 on the rebuilt slice's views
(runs/2026-12-26-top-grt-slice-3.rst) ended its global route with 10,826
overflowing gcells, nearly all in the band west of x = 150 um. Their nets
are the band's own logic, above all the dequeue's block state flags and the
decode and select trees that feed them, which stand between the enqueue's
and head table's memories. Two things put that overflow there. The
placement left the band's west channels packed, so that its own global
route without the tree already overflowed on 2,544 gcells, and the
legalization after the tree then moved 7,258 of the band's cells there by
27,234 um to make room for the tree's buffers. The rebuilt slice's
abstract and timing views are not the cause: the pins are the same, and
global placement of one netlist on the older and the newer abstract ends
alike.

Main's flow at c1d645b, built again from synthesis on the same views,
routes with 355 overflowing gcells, 19 of them in the band. Two changes
were kept. The legalization after the tree is now followed by the
placement's detailed improvement (1d31988), which takes 2.1% off the
global route's wirelength and 27.3 ps off its WNS. The global router now
runs 30 rounds of rip-up and reroute in place of 10 (ed1e0e3), after which
the single nets across u_slice2's closed layers and the band's nets to the
east column find legal paths: on the same placement and tree the route
ends with 3 overflowing gcells. No detailed route was run. The
slice is its abstract and timing views and the memories have typical views
only, so every figure here is an estimate.

1 The overflow of the combined flow
===================================

1.1 Where it lay
----------------

The congestion report of the combined flow (its grt_timing_congestion.rpt,
965d0b6) was sorted by ``scripts/congestion_map.py`` with one box per
slice and one for the band with its two channels (y = 226.85 to 296.47
um). The table gives the overflowing gcells by region and direction.

.. list-table::
   :header-rows: 1

   * - Region
     - Direction
     - Gcells
     - Overflow
     - Without capacity
   * - Band and channels
     - H
     - 5,492
     - 11,502
     - 0
   * - Band and channels
     - V
     - 739
     - 1,520
     - 1
   * - Over u_slice2
     - H and V
     - 4,273
     - 5,835
     - 3,982
   * - Over u_slice1
     - H and V
     - 307
     - 340
     - 219
   * - Over u_slice0 and elsewhere
     - H
     - 15
     - 15
     - 6

In the band the overflow runs north and south across the tail table's
second bank, the count and limit files and the head table's first bank
(x = 38 to 111 um), and it is heaviest in the channel between the band and
u_slice2. The memories close M1 to M4, so over them M6 is the only
horizontal layer. The gcells over u_slice2 without capacity are horizontal
detours of band nets over the slice's closed layers.

.. figure:: images/2026-12-26-top-west-band-965d0b6.png

   Overflowing gcells of the combined flow at 965d0b6
   (``scripts/congestion_map.py --png``): red with capacity, blue without,
   the slices and the band outlined in grey.

1.2 Nets and cells
------------------

The report puts 10,500 of its 10,826 gcells in x = 0 to 150 um and y =
200 to 350 um, and these name 9,975 nets. A short script on the route's
database (not kept) sorted them by kind and gave each driver the unit of
the nearest named register through the netlist. The table counts distinct
nets, with a net that crosses both counted twice.

.. list-table::
   :header-rows: 1

   * - Kind
     - In the band and channels
     - Over u_slice2
   * - Local logic
     - 9,816
     - 191
   * - Clock (tree and leaf nets)
     - 88
     - 0
   * - Memory pins
     - 35
     - 0
   * - Ports
     - 2
     - 0
   * - Slice pins
     - 0
     - 0

In the band and channels, u_dequeue's cells drive 9,708 of the nets,
u_enqueue's 122 and u_writeback's 19, and all 191 over u_slice2 are
u_dequeue's. Buffers drive 4,010 of the band's nets, flops 1,254 and
other logic 4,634. Traced back through their buffers, the heaviest nets
are fanout trees: ``u_dequeue.init_relink_q`` reaches 1,536 AND3 gates
through 199 buffers between x = 5 and 157 um, and decoders of 70 to 150
loads follow.
``scan_en`` adds 67 nets. The registers placed there are mostly the
dequeue's block state flags: 1,388 of the 1,536 ``linkvalid`` flags and
1,387 of the 1,536 ``half`` flags lie in the band west of x = 150 um.

The band and channels west of x = 150 um offer 5,271 um2 of free area
outside the memories and their halos. The placement put 3,772 um2 of cells
there (0.72), against 0.62 between x = 150 and 300 um and 0.66 east of
that. In bins of 2.7 um, 56.1% of the free bins there held more than 0.85
of cells, against 42.8% on an older build at 1fb4e45, whose global route
had ended with a total overflow of 684.

2 The slice's views
===================

The slice's previous abstract, written before the rebuild of
runs/2026-12-26-slice-route-3.rst, and the rebuilt one were compared pin
by pin. All 640 pins have the same shapes on the same layers, and the size
is 425.25 by 101.52 um in both. The obstructions differ in number, but on
every layer they end at the same distance from the edge that faces the
band, and their area changes by less than 3%.

.. list-table::
   :header-rows: 1

   * - Layer
     - Obstructions, older
     - Obstructions, rebuilt
     - Area, older (um2)
     - Area, rebuilt (um2)
   * - M2
     - 1,559
     - 1,636
     - 39,354
     - 39,491
   * - M4
     - 2,373
     - 2,421
     - 39,474
     - 39,528
   * - M5
     - 4,429
     - 4,629
     - 17,208
     - 17,656
   * - M6
     - 758
     - 611
     - 34,969
     - 35,839

The top's keep-out covers M2 to M6 over the slices in either case. Global
placement of main's netlist (3_2_place_iop.odb of c1d645b, one thread,
place.tcl and the flow's arguments) was run once on each abstract. Both
runs reverted at the divergence check, the older one at iteration 750
(overflow 0.212, HPWL 989,761 um) and the rebuilt one at iteration 813
(0.219, 986,911 um), and the routability estimate of both saw 55 to 59%
of its tiles overflowed.

The slow timing views were compared arc by arc. The pins that face the
band lie at x = 136 to 306 um, east of most of the overflow. Their setup
and hold constraints move by at most 101.9 ps (the hold of ``scan_in``)
and their output arcs by at most 82.1 ps (``scan_out``), apart from the
setup of ``scan_en``, which grows by 158.8 ps on 2.5 ns. The largest
changes are on the data pins of the west and east edges, up to 244.3 ps
of setup on ``arr_data`` and 166.5 ps of output delay on ``dep_data``.
Nothing in the views points to repair buffers in the band's west end.

3 Placement and the tree
========================

3.1 The placement's own overflow
--------------------------------

The placed database of the combined flow (before the tree) was routed
globally with main's router view, keep-out and capacity (a copy of
route_report.tcl without the timing, 3 threads). Its route already
overflows on 2,544 gcells (total overflow 3,538), in the same place: 1,575
in the band and 945 over u_slice2. The tree stage takes that to 10,826.

3.2 The tree's legalization
---------------------------

After the tree is built, the flow legalizes the design with a limit of
1,000 sites and 100 rows. The table gives that legalization from the tree
stage's log of each build.

.. list-table::
   :header-rows: 1

   * - Build
     - Tree
     - Total displacement
     - Largest
     - HPWL change
   * - 1fb4e45 (older views)
     - tree builder
     - 5,293 um
     - 45.0 um
     - +1%
   * - 9f0bd8e (rebuilt views)
     - own tree
     - 56,621 um
     - 84.9 um
     - +6%
   * - 965d0b6 (rebuilt views)
     - own tree
     - 48,567 um
     - 81.9 um
     - +5%
   * - c1d645b (rebuilt views)
     - own tree
     - 29,899 um
     - 71.5 um
     - +3%

On 965d0b6 the tree stage added 427 cells of 94.0 um2 to the band west of
x = 150 um: 152 BUFx24 and 127 BUFx4 of the tree, 44 BUFx4 of its balance,
89 repair buffers, 11 hold buffers and 4 clock gates. To make room, 7,258
of the 25,329 placed cells there moved, by 27,234 um in all, 1,781 of them
by more than 5 um. The nets whose bounding box lies in that area and whose
pins did not change gained 30,466 um of horizontal length. New nets, the
tree's included, added 3,298 um.

Holding the placed cells in place while the tree's cells alone are
legalized was tried on a copy of the placed database with 20 BUFx24 set in
the band's north channel. No placed cell moved, but the buffers landed up
to 50.8 um from their places, since the channel has no gap of 30 sites
nearby. Freeing the cells within 3 um of each buffer kept the buffers in
place and moved 339 cells by 3,205 um in all. Either way the cells that
make room travel far, so the fix kept works on the wire after the
legalization instead.

3.3 Global placement
--------------------

Every global placement here ends at the divergence check and reverts to an
earlier iteration with a density overflow of 0.19 to 0.25, well above the
target, and detailed placement then packs the rest into the channels.

.. list-table::
   :header-rows: 1

   * - Build
     - Reverted to iteration
     - Overflow
   * - 1fb4e45
     - 810
     - 0.188
   * - 9f0bd8e
     - 722
     - 0.250
   * - 965d0b6
     - 729
     - 0.247
   * - c1d645b
     - 931
     - 0.227

The two builds that reverted at the highest overflow are the two whose
global routes overflowed on 11,123 (9f0bd8e) and 10,826 (965d0b6)
gcells. Main's netlist reverted at iteration 931 in its own flow on four
threads and at 813 in a session of its own on one, so the point moves from
run to run, and one build each does not separate it from the netlist.

4 Main at c1d645b
=================

``make top-place top-cts top-grt THREADS=4`` at c1d645b ran from
synthesis on the same views (14:50 to 16:01). The SLVT swap ends at
-376.5 ps with 8.95% of 93,912 cells SLVT, the tree's repair at -407.9 ps
with 72 hold buffers. The global route (10 min 7 s) reads::

    M2             1202478        412461           34.30%             1 /  0 / 93
    M4             1377255        483033           35.07%             2 /  0 / 20
    M6             1302814        339925           26.09%             2 /  0 / 267
    Total         11233311       2596919           23.12%             7 /  2 / 387

Of its 355 overflowing gcells, 19 lie in the band, 303 over u_slice2 and
33 over u_slice1. Its placed database routes globally without the tree
with 344, one of them in the band. In bins of 2.7 um, 45.8% of the band's
free bins west of x = 150 um hold more than 0.85 of cells after placement,
against 56.1% on 965d0b6.

.. figure:: images/2026-12-26-top-west-band-c1d645b.png

   Overflowing gcells of main's global route at c1d645b, drawn as above:
   the east end of u_slice2 and one net over its west end.

The gcells over u_slice2 form two groups. Its east end (x over 400 um)
holds 208, and 31 more lie over the east end of u_slice1. They name 88
nets, most of them from the band's east end to u_replenish's stored
maximum, runner-up and argument flops in the east column beside u_slice2,
which climb M7 over the slice and cross its M6 to the column, the pattern
of runs/2026-12-26-top-congestion-3.rst. Over its
west end one net takes 88 gcells. Its driver stands in the band's north
channel at x = 68.7 um, and its loads in the west column (y = 348 um) and
in the channel north of u_slice2 (y = 402 um). Its guides run on M2 at
y = 345 um from x = 8.6 to 60.4 um, where M2 is closed::

    NET net10789 SIGNAL pins=4
       wire10791/Y(BUFx6f)@68.7,290.1
       wire10790/A(BUFx6f)@6.0,347.9
       _145609_/C(AND3x1)@87.9,402.4
       G M2:8.55,344.85-60.42,345.42
       G M7:59.85,344.85-60.42,399.57

5 Changes judged at the global route
====================================

5.1 Detailed improvement after the tree (kept)
----------------------------------------------

The first legalization after the tree is now followed by
``improve_placement -max_displacement {5 1}``, the improvement that the
placement's own detailed placement runs (flow/htc/clock.tcl). On main's
placement it takes the legalized wirelength from 1,323,072 to
1,293,015 um (-2.3%, horizontal -3.8%). The tree on main's placement
was built again with it (``do-cts`` on a copy of the work folder, one
thread) and routed by route_report.tcl (4 threads).

.. list-table::
   :header-rows: 1

   * - Figure
     - c1d645b
     - 1d31988 (same placement)
   * - Overflowing gcells
     - 355
     - 449
   * - Total overflow
     - 387 (M2 93, M3 1, M4 20, M5 5, M6 267, M7 1)
     - 480 (M3 1, M4 25, M6 448, M7 6)
   * - Band gcells
     - 19
     - 3
   * - Wirelength
     - 1,729,378 um
     - 1,692,680 um
   * - WNS / TNS at SS
     - -500.5 ps / -95.8 ns
     - -473.2 ps / -74.4 ns
   * - Hold at SS
     - -30.7 ps
     - -24.2 ps
   * - Hold buffers
     - 72
     - 72

The band's own overflow and the wire fall, but the count rises. Two
single nets from the band's north channel to the west column and the
channel beside u_slice2 take 178 gcells across u_slice2's closed layers
(net10789 and net7238), and the east end of u_slice2 holds 236 gcells
against 208.

5.2 Rounds of rip-up and reroute (kept)
---------------------------------------

The single nets of section 4 have a legal path around the slice, west
along the band's north channel and up the west column, but ten rounds of
rip-up and reroute left them across the slice, and left the band's nets
over u_slice2's east end as well. The tree database of section 5.1 was
routed again with 30 rounds (a copy of route_report.tcl without the
timing, 3 threads, 45 min 33 s)::

    M4             1377255        482232           35.01%             1 /  0 / 15
    M6             1302814        329168           25.27%             2 /  0 / 12
    Total         11233310       2583272           23.00%             3 /  0 / 27

The congestion report lists 3 gcells, one in the band and two over
u_slice2, and the wirelength grows from 1,692,680 to 1,719,232 um.
route_report.tcl now runs 30 rounds (ed1e0e3), and the flow's own
``GLOBAL_ROUTE_ARGS`` match it. The committed route_report.tcl was started
on the same tree for its timing and had not ended after 52 minutes on 4
threads when this record was committed, so the timing at 30 rounds is not
given here.

5.3 Trials not kept
-------------------

Cell padding of one site in global placement
(``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT=1``, placement steps to detailed
placement on main's netlist, one thread) halved the packed bins in the
west band (45.1% to 21.8% above 0.85), but pushed 1,160 um2 of band logic
into the outer channels and 650 um2 into the south rows. Its legalization
ended at 1,538,205 um against 1,300,003 um, and the global route
of that placement overflowed on 1,256 gcells against 335 on main's
detailed placement, 823 of them outside the band and slices.

A partial blockage of 90% over the band west of x = 150 um in global
placement raised the placement's HPWL from 1,257,429 to 1,320,210 um after
detailed improvement. Since main's own placement routes clean in the band,
it was not routed.

The east columns beside u_slice1 and u_slice2 held to 50% in global
placement (``HTC_EAST_COLUMN_DENSITY=50``, the whole placement and the
tree of 1d31988, 4 threads) ended at the divergence check like the
others (iteration 821, overflow 0.230) and took the east column's other cells
beside u_slice2 from 295.2 to 164.5 um2 after detailed placement, at
1,276,493 um of HPWL against 1,257,429 um. Its global route was stopped
once the 30 rounds had cleared the east end on main's placement.

Global placement without the revert at the divergence check
(``-disable_revert_if_diverge``) stopped with GPL-0307 at iteration 950,
and with ``MAX_PLACE_STEP_COEF=1.02`` it had reached an overflow of 0.41
after 2,050 iterations in 13 minutes and was stopped.

6 Results
=========

The table gives each build at its global route. Figures of the global
route are from route_report.tcl (its grt_report.log and the head of
grt_timing.rpt, SS, global-route parasitics), the last column from the
copy without the timing, the hold buffers from the tree stage's log, and
the regions from ``scripts/congestion_map.py``. The last two columns share
main's placement of c1d645b and one tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Combined flow (965d0b6)
     - Main (c1d645b)
     - Improvement after the tree (1d31988)
     - 30 rounds (ed1e0e3, route without timing)
   * - Overflowing gcells
     - 10,826
     - 355
     - 449
     - 3
   * - Total overflow
     - 25,968
     - 387
     - 480
     - 27
   * - By layer
     - M2 4,585, M3 629, M4 5,440, M5 660, M6 14,214, M7 440
     - M2 93, M3 1, M4 20, M5 5, M6 267, M7 1
     - M3 1, M4 25, M6 448, M7 6
     - M4 15, M6 12
   * - By region (gcells)
     - band 6,231, u_slice2 4,273, u_slice1 307, other 15
     - band 19, u_slice2 303, u_slice1 33
     - band 3, u_slice2 417, u_slice1 29
     - band 1, u_slice2 2
   * - Wirelength
     - 1,753,000 um
     - 1,729,378 um
     - 1,692,680 um
     - 1,719,232 um
   * - WNS / TNS at SS
     - -780.8 ps / -186.3 ns
     - -500.5 ps / -95.8 ns
     - -473.2 ps / -74.4 ns
     - not read
   * - Hold at SS
     - -124.1 ps
     - -30.7 ps
     - -24.2 ps
     - not read
   * - Hold buffers
     - 69
     - 72
     - 72
     - 72
   * - Global-route time
     - 20 min 7 s (6 threads)
     - 10 min 7 s (4 threads)
     - 7 min 37 s (4 threads)
     - 45 min 33 s (3 threads)

The combined flow's column uses the router view of 965d0b6, which kept
nine of the slice's M6 obstructions; main's view changed a tree of
9f0bd8e from 11,123 to 10,745 gcells.

7 Runs
======

Every run read one copy of the slice views of the routed slice of
runs/2026-12-26-slice-route-3.rst (main 191a180) in the worktree's build
folder. Trials ran in work folders of their own beside it, from copies of
the baseline's results, through the flow's own ``do-`` steps with the
project's settings.

- Combined flow: copies of the placed, tree and global-route databases of
  ``make top-place top-cts top-grt THREADS=6`` at 965d0b6, with their
  reports and logs; for comparison the logs and databases of a build at
  1fb4e45 on the older views and the logs of 9f0bd8e.
- Baseline: ``make top-place top-cts top-grt THREADS=4`` at c1d645b.
- Detailed improvement after the tree: ``do-cts`` on the baseline's
  3_place.odb with the clock.tcl of 1d31988 (one thread), then
  route_report.tcl as ``make top-grt`` runs it (4 threads).
- 30 rounds: the same tree database through a copy of route_report.tcl
  without the timing (3 threads), then through route_report.tcl of
  ed1e0e3 as ``make top-grt`` runs it (4 threads).
- East column at 50%: the steps of ``make top-place`` and ``do-cts`` with
  ``HTC_EAST_COLUMN_DENSITY=50`` on the baseline's 3_2_place_iop.odb (4
  threads), its global route stopped.
- Padding, band blockage, no revert, smaller step: ``do-3_3_place_gp
  do-3_4_place_resized do-3_5_place_dp`` on the baseline's
  3_2_place_iop.odb with the setting on the command line (one thread).
- Held cells: a session on a copy of the combined flow's placed database
  that adds 20 BUFx24 in the band's north channel, sets the placed cells
  FIRM (or all but those within 3 um of a buffer) and legalizes as the
  tree stage does.
- Global placement on each abstract: a session with place.tcl and the
  flow's arguments on the baseline's 3_2_place_iop.odb, the older
  abstract swapped in under its own name.
- Global routes without the tree and without timing: a copy of
  route_report.tcl without the timing on copies of the placed databases
  of 965d0b6 and c1d645b (1 to 3 threads).
- Maps: ``python3 scripts/congestion_map.py`` with boxes for the slices
  and the band, and a zoomed drawing of the same report (not kept).
- Net kinds, drivers, fanout trees, cell displacement, HPWL by net and
  bin densities: short OpenROAD and Python scripts on copies of the
  databases, not kept.

8 Not run and open
==================

- No detailed route and no sign-off check ran. Whether the detailed
  router closes the band as the 30-round global route does was not seen.
- The whole flow of ed1e0e3 was not run from synthesis. Its two changes
  were judged on one placement of c1d645b.
- 30 rounds take the global route from 8 to about 45 minutes on this
  design, and the timing of the 30-round route was not read.
- Why the placement of 965d0b6 packed the band's west channels tighter
  than main's was not separated from the global placement's revert point,
  which moves between runs of one netlist. Global placement still ends at
  the divergence check in every build.
- The combined flow's own tree database was not routed again with main's
  router view or with 30 rounds.
- The east column beside u_slice2 still holds about 300 um2 of band
  logic, held to 50% in global placement only in a trial whose route was
  not finished.
- The flow's FF corner was not read, so every hold figure is at SS.
