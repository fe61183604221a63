=====================================================
Top congestion, second pass: the edge columns held
=====================================================

On main's RTL the top's global route ended with 1,141 overflowing gcells,
every one over the west 15 um of u_slice1 or u_slice2 and without
capacity (runs/2026-12-26-top-congestion.rst). This record traces them on
main at 1fb4e45 (the seventh timing pass) to band logic in the edge
columns beside those two slices. Holding the west column to 10% density
during global placement takes the global route from 684 to 331
overflowing gcells, and what is left lies over the east end of u_slice2,
where the east column took the logic instead. The east column could not
be held the same way, since global placement then diverged, and a higher
target density congested the band. Every run stops at the global route;
no detailed route was run. The slice is the abstract and SS Liberty view
of its current tree database, and the memories have typical views only,
so every timing figure is an estimate.

1 Cause
=======

Main's flow was run once on these views as the baseline (section 5). Its
route ends with 684 overflowing gcells, 650 of them on M6::

    M4             1450610        452516           31.19%             2 /  0 / 31
    M6             1252804        293562           23.43%             2 /  0 / 650
    M7             4884574        389942            7.98%             1 /  0 /  3
    Total         12083455       2302341           19.05%             5 /  0 / 684

``scripts/congestion_map.py`` puts 258 of the report's gcells over
u_slice1 and 368 over u_slice2, all horizontal and without capacity, and
one in the band. They lie over the slices' west 15 um, in the half of
each slice that faces the band.

The report's gcells name 123 nets. Their pins were sorted by region with
a short script on the route's database (not kept): 95 nets join the band
to cells in the west column beside u_slice1 (46) or u_slice2 (49), 14
stay in the band, and 8 stay in the column beside u_slice2. The same
script counted the placed cells of each edge column. The column is 6.48 um
wide and is meant for the port buffers of the slices' data pins, yet
beside u_slice1 and u_slice2 it holds far more other cells than port
buffers.

.. list-table::
   :header-rows: 1

   * - Column (placement of main)
     - Port buffers
     - Other cells
   * - West, beside u_slice0
     - 256, 18.7 um2
     - 10, 1.5 um2
   * - West, beside u_slice1
     - 256, 18.7 um2
     - 1,877, 284.2 um2
   * - West, beside the band
     - 44, 3.2 um2
     - 1,654, 252.1 um2
   * - West, beside u_slice2
     - 256, 18.7 um2
     - 1,950, 297.1 um2
   * - West, beside u_slice3
     - 256, 18.7 um2
     - none
   * - East, beside u_slice1
     - 260, 19.0 um2
     - 515, 81.4 um2
   * - East, beside u_slice2
     - 256, 18.7 um2
     - 1,972, 289.7 um2

Beside u_slice1 the other cells are mostly scan flops (271), buffers
(325) and and-or gates, which the placer spread into the column beside
the band's crowded west end. East of the column the top closes M2 to M6
over the slice, so a gcell there has no east-west capacity. Every
overflowing gcell of the report is such a gcell, so the router took the
part of these nets that did not fit into the column's own tracks across
the slice's edge.

2 Fix
=====

The columns are held to a low density during global placement alone.
``flow/htc/place.tcl`` adds a partial placement blockage of
``HTC_WEST_COLUMN_DENSITY`` percent (10) over the west column beside each
slice next to the band, and of ``HTC_EAST_COLUMN_DENSITY`` percent over
the east one, where 100 (the kept setting) adds none. The global placer
fills the blocked share of the column's sites with fixed dummy cells, so
the column keeps room for the port buffers. In the detailed placer's
source every blockage that is not soft blocks its sites in full, which
would push the port buffers out of the column, so
``flow/htc/post_global_place.tcl`` removes the blockages once global
placement and the scan stitch have ended. Port buffers, repair buffers
and hold buffers placed later can therefore still use the column.

The first build held the west column alone (3aff979). The global placer
read 13,639 dummy instances in place of 7,607 and converged in 4 min 7 s
(4 min 40 s on main). After placement the west column beside u_slice1
held 123 other cells (17.1 um2) and beside u_slice2 375 (52.7 um2), but
the east column beside u_slice2 took 2,337 (326.8 um2), beside u_slice1
1,610 (244.0 um2), and the west column beside u_slice3 381 (58.9 um2).
Its global route ends with 331 overflowing gcells::

    M6             1252804        336352           26.85%             2 /  0 / 295
    Total         12084041       2405884           19.91%             7 /  0 / 331

Of the report's gcells, 258 now lie over the east 10 um of u_slice2,
again without capacity, 21 in the band and one over u_slice1. Their nets
join the band to the east column beside u_slice2 (43) or stay in that
column's region (12). This build is the one kept (section 5).

The tree of the first build stopped in its setup repair with
``[ERROR EST-0104] inconsistent parasitics state``. No slice took the tree
tap of ``flow/htc/post_cts.tcl`` on that placement, and the tap was
removed with database calls after the last parasitics estimate. The
estimate is now made again after the removal (f6670ad), and the tree was
built again on the same placement with ``make top-cts-again``.

.. figure:: images/2026-12-26-top-congestion-2-main.png

   Overflowing gcells of main's global route on these views
   (``scripts/congestion_map.py``): blue without capacity, over the west
   ends of u_slice1 and u_slice2.

.. figure:: images/2026-12-26-top-congestion-2-west.png

   The same with the west column held to 10% (3aff979): the overflow
   moves to the east end of u_slice2, and a few gcells with capacity
   remain in the band.

.. figure:: images/2026-12-26-top-placed-west-column.png

   Placement density of the same build (``flow/htc/image.tcl``): the west
   column beside u_slice1 and u_slice2 holds little beyond its port
   buffers, while the east column beside u_slice2 fills near the band.

3 Trials not kept
=================

Holding the east column as well did not place. With both columns beside
u_slice1 and u_slice2 at 10% (436212e) the global placer read 20,425 dummy
instances. Its overflow fell to 0.2235 at iteration 830, just after its
routability rounds ended, and then rose while the wirelength grew
thirtyfold (0.7364 and 3.0e7 um at iteration 1,000, 0.9130 at 3,590),
so the run was stopped after 22 minutes. With the east column at 30%
(25c8bdc) the placer read 31,735 dummy instances, since a partial
blockage leaves its free sites scattered, and diverged in the same way
after iteration 770 (0.2104). A global placement alone at ac44560 with
both columns at 10% and the routability rounds off
(``HTC_EAST_COLUMN_DENSITY=10 GPL_ROUTABILITY_DRIVEN=0``) diverged after
iteration 380 (0.2204). The earlier record of the edge columns saw the
same divergence with full blockages.

The likely cause is the east column's own load. After the first build's
global placement the cells on the east ports' nets took 114.9 um2 beside
u_slice1 and 119.6 um2 beside u_slice2, against 18.7 um2 on the west. A
column held to 10% offers the global placer about 0.7 x 0.1 of its free
area, well below that, and even 30% with its scattered sites comes
close. A global
placement alone with the east column at 50% (``HTC_EAST_COLUMN_DENSITY=50``,
same commit) converged in 4 min 16 s. The east columns then held 48.8
and 50.7 um2 of other cells against 103.7 and 131.6 um2 after the first
build's global placement. That setting was not carried through the
repair, tree and global route for lack of time.

The third build (af4372a) left the east column open and raised the
placement's target density from 0.70 to 0.75, so that the band itself
would keep more of the logic that the west column no longer took. The
east column beside u_slice2 still took 321.6 um2 after detailed
placement, and the band's own route overflowed::

    M2             1237782        406173           32.81%             4 /  0 / 2700
    M4             1450610        479123           33.03%             6 /  0 / 3899
    M6             1252804        357042           28.50%             6 /  0 / 10552
    Total         12083837       2448628           20.26%            19 / 11 / 17603

The report puts 5,856 gcells in the band (all with capacity), 3,605 over
u_slice2 and 724 over u_slice1. The target density went back to 0.70
(ac44560).

.. figure:: images/2026-12-26-top-congestion-2-density.png

   Overflowing gcells at a target density of 0.75 (af4372a): the band's
   west half and both slices beside it.

4 Results
=========

The table compares main with the first build, which is kept, and with the
third. Clock arrivals are from ``make top-tree-report`` at SS (placement
parasitics, no derate). Its FF corner did not run, because the copied
views hold no FF Liberty of the slice. The worst internal endpoint leaves out the slices' ``test_mode``
pins, whose arrival from the port depends on that net's buffering.

.. list-table::
   :header-rows: 1

   * - Figure
     - Main (1fb4e45)
     - West column held (3aff979, f6670ad)
     - Density 0.75 (af4372a)
   * - Placement WNS / TNS
     - -536.2 ps / -63.9 ns
     - -577.8 ps / -62.3 ns
     - -526.9 ps / -61.3 ns
   * - Cells after placement, SLVT share
     - 90,813, 9.88%
     - 91,652, 9.59%
     - 90,395, 9.90%
   * - WNS after the tree, before and after repair
     - -804.0 and -891.2 ps (TNS -282.4 ns)
     - -799.7 and -996.3 ps (TNS -369.6 ns)
     - -808.3 and -1,038.9 ps (TNS -251.4 ns)
   * - Hold after the tree, hold buffers
     - +5.18 ps, 240
     - +5.24 ps, 413
     - +5.07 ps, 224
   * - Top registers at SS after the tree
     - 638.7 to 946.2 ps
     - 693.2 to 1,014.9 ps
     - not run
   * - All sinks at SS after the tree, spread
     - 607.8 to 946.2 ps, 338.4 ps
     - 663.5 to 1,014.9 ps, 351.5 ps
     - not run
   * - Global-route overflow
     - 684
     - 331
     - 17,603
   * - By layer
     - M4 31, M6 650, M7 3
     - M2 6, M4 28, M5 1, M6 295, M7 1
     - M2 2,700, M3 116, M4 3,899, M5 161, M6 10,552, M7 175
   * - By region (gcells)
     - over u_slice1 258, over u_slice2 368, band 1
     - over u_slice2 258 (east end), band 21, over u_slice1 1
     - band 5,856, over u_slice2 3,605, over u_slice1 724
   * - Wirelength
     - 1,533,437 um
     - 1,600,082 um
     - 1,662,496 um
   * - Global-route time (3 threads)
     - 6 min 43 s
     - 12 min 25 s
     - 36 min 22 s
   * - WNS / TNS at the global route
     - -831.1 ps / -376.9 ns
     - -1,011.2 ps / -418.6 ns
     - -1,068.4 ps / -398.6 ns
   * - Worst internal endpoint at the global route
     - -745.1 ps (ring table bank address)
     - -737.9 ps (ring table bank address)
     - -650.4 ps (u_dequeue.d3_half)
   * - Hold at the global route (SS)
     - -207.7 ps
     - -40.6 ps
     - -140.1 ps

The WNS at the global route is set by ``u_slice3/test_mode`` in every
build (-830.3, -1,011.2 and -1,068.4 ps), and the setup repair after the
tree ends on the same pin. Its arrival from the port changes with that
net's buffering from build to build, so the internal endpoints are the
better measure of what the placement did, and they are nearly unchanged
by the held column. The first build costs 173 more hold buffers and
clocks the top's registers 55 to 69 ps later at SS. Which sinks moved
was not traced. The later builds' global routes ran at a machine load
average of 12 to 17, so their times do not compare.

The hold-buffer chains after the tree were traced back to their drivers
(the same script). On main, 75 of 229 chains start at ports, none of them
on ``hbm_rsp_data`` or ``enq_data``: 32 on ``reg_wdata``, 11 on
``scan_in``, 10 on ``enq_qid``, 8 on ``deq_req_qid`` and 8 on
``reg_addr``. Another 116 start at flops, 31 at logic and 7 at macro
outputs. The first build has 58 chains from ports, 262 from flops and 50
from logic. The data-port chains of the earlier build no longer appear on
these views, so the port-buffer placement was left as it is.

5 Runs
======

Every build ran in one worktree build folder, with the slice's views (its
abstract and SS Liberty) copied at 02:35 from a build of the slice's
current tree database and read by every run here. Each build after the
baseline started from the baseline's synthesis and floorplan, with the
placement results removed.

- Baseline: ``make top-place top-cts top-grt THREADS=3`` at 1fb4e45, from
  synthesis, 02:35 to 03:32.
- First build: the same targets at 3aff979, then ``make top-cts-again
  THREADS=3`` and ``make top-grt THREADS=3`` at f6670ad after the tree's
  stop.
- Both columns at 10%: ``make top-place top-cts top-grt THREADS=3`` at
  436212e, stopped in global placement.
- West 10%, east 30%: the same at 25c8bdc, stopped in global placement.
- Density 0.75: the same at af4372a, 05:04 to 06:25.
- Global placement alone at ac44560, by the flow's own
  ``do-3_3_place_gp`` target with the settings of ``make top-place`` and
  ``HTC_EAST_COLUMN_DENSITY=10 GPL_ROUTABILITY_DRIVEN=0`` (stopped), then
  ``HTC_EAST_COLUMN_DENSITY=50`` (converged).
- ``make top-tree-report THREADS=1 TREE_DB=...`` on the trees of main and
  the first build; it ends with an error at the FF corner, for the reason
  given in section 4.
- The congestion maps: ``python3 scripts/congestion_map.py
  grt_timing_congestion.rpt`` with the boxes of
  runs/2026-12-26-top-congestion.rst and ``--png``. The placement picture:
  ``flow/htc/image.tcl`` on the first build's placed database, as ``make
  top-image`` runs it.
- Cell counts by column, the nets of the overflowing gcells and the hold
  chains: short OpenROAD scripts on the databases, not kept.

The build folder holds the first build: its placed, tree and
global-route databases (``build/htc/base/placed.odb``, ``cts.odb``,
``grt.odb``) and its route reports, with the same placed and tree
databases copied back as ``3_place.odb``, ``3_7_slvt_swap.odb``,
``4_1_cts.odb`` and ``4_cts.odb`` in the flow's results, and its logs.
The intermediate placement results of the later builds were removed; the
SDC files there come from the last build, written from the same
constraints. The flow of 621e7b7 places as that build did (west column
at 10%, east column open, target density 0.70), but the folder was not
rebuilt from it.

6 Not run and open
==================

- No detailed route and no sign-off check ran on any build. The 331
  overflowing gcells of the kept build are a global-route estimate.
- The east column beside u_slice2 still takes the band's east-end logic
  and overflows. Holding it at 50%, which converged in global placement
  alone, is the next build to run, with the repair's buffers in view,
  since the column's other cells grew from 131.6 to 326.8 um2 between
  global placement and the end of placement in the first build.
- A fence that keeps band logic in the band was not tried. In the global
  placer's source a region's sites are closed to every cell outside its
  group, so the buffers that the repair and the hold fixing add later
  would need to join the group.
- Padding was not tried, since it would spread the band further.
- The kept build's WNS at the global route (-1,011.2 ps) is set by the
  slices' ``test_mode`` pins, 180 ps worse than main's. The buffering of
  ``test_mode`` was not examined.
- The FF corner of the tree report did not run (no FF view of the slice
  in the copied views).
