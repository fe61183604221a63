=====================================================
Top congestion, second pass: the edge columns held
=====================================================

On main's RTL the top's global route ended with 1,141 overflowing gcells,
every one over the west 15 um of u_slice1 or u_slice2 and without
capacity (runs/2026-12-26-top-congestion.rst). This record traces them on
main at 1fb4e45 (the seventh timing pass) to band logic in the edge
columns beside those two slices, and holds the columns to a low density
during global placement. Holding the west column alone halves the
overflow and moves what is left to the east end of u_slice2. Every run
here stops at the global route; no detailed route was run. The slice is
the abstract and SS Liberty view of its current tree database, and the
memories have typical views only, so every timing figure is an estimate.

1 Cause
=======

Main's flow was run once on these views as the baseline (section 4). Its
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
``HTC_COLUMN_DENSITY`` percent (10) over the column beside each slice
next to the band. The global placer fills that share of the column's
sites with fixed dummy cells, so the column keeps room for the port
buffers. The detailed placer takes any blockage that is not soft as a full
one, which would push the port buffers out of the column, so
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
column's region (12).

Holding the east column as well did not place. With both columns beside
u_slice1 and u_slice2 at 10% (436212e) the global placer read 20,425 dummy
instances. Its overflow fell to 0.2235 at iteration 830, just after its
routability rounds ended, and then rose while the wirelength grew
thirtyfold (0.7364 and 3.0e7 um at iteration 1,000, 0.9130 at 3,590),
so the run was stopped after 22 minutes. With the east column at 30%
(25c8bdc) the placer read 31,735 dummy instances, since a partial
blockage leaves its free sites scattered, and diverged in the same way
after iteration 770 (0.2104). The earlier record of the edge columns saw
the same divergence with full blockages. The third build (af4372a)
leaves the east column open and raises the placement's target density
from 0.70 to 0.75, so that the band itself keeps more of the logic that
the west column no longer takes.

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

3 Results
=========

The table compares main with the first build. Clock arrivals are from
``make top-tree-report`` at SS (placement parasitics, no derate). Its FF
corner did not run, because the copied views hold no FF Liberty of the
slice. The worst internal endpoint leaves out the slices' ``test_mode``
pins, whose arrival from the port depends on that net's buffering.

.. list-table::
   :header-rows: 1

   * - Figure
     - Main (1fb4e45)
     - West column held (3aff979, f6670ad)
   * - Placement WNS / TNS
     - -536.2 ps / -63.9 ns
     - -577.8 ps / -62.3 ns
   * - Cells after placement, SLVT share
     - 90,813, 9.88%
     - 91,652, 9.59%
   * - WNS after the tree, before and after repair
     - -804.0 and -891.2 ps (TNS -282.4 ns)
     - -799.7 and -996.3 ps (TNS -369.6 ns)
   * - Hold after the tree, hold buffers
     - +5.18 ps, 240
     - +5.24 ps, 413
   * - Top registers at SS after the tree
     - 638.7 to 946.2 ps
     - 693.2 to 1,014.9 ps
   * - All sinks at SS after the tree, spread
     - 607.8 to 946.2 ps, 338.4 ps
     - 663.5 to 1,014.9 ps, 351.5 ps
   * - Global-route overflow
     - 684
     - 331
   * - By layer
     - M4 31, M6 650, M7 3
     - M2 6, M4 28, M5 1, M6 295, M7 1
   * - By region (gcells)
     - over u_slice1 258, over u_slice2 368, band 1
     - over u_slice2 258 (east end), band 21, over u_slice1 1
   * - Wirelength
     - 1,533,437 um
     - 1,600,082 um
   * - Global-route time (3 threads)
     - 6 min 43 s
     - 12 min 25 s
   * - WNS / TNS at the global route
     - -831.1 ps / -376.9 ns
     - -1,011.2 ps / -418.6 ns
   * - Worst internal endpoint at the global route
     - -745.1 ps (ring table bank address)
     - -737.9 ps (ring table bank address)
   * - Hold at the global route (SS)
     - -207.7 ps
     - -40.6 ps

The WNS at the global route is set by ``u_slice3/test_mode`` in both
builds (-830.3 and -1,011.2 ps), and the internal paths are nearly
unchanged. The global route of the first build ran while the machine
carried about 17 runnable jobs, so its time does not compare.

The hold-buffer chains after the tree were traced back to their drivers
(the same script). On main, 75 of 229 chains start at ports, none of them
on ``hbm_rsp_data`` or ``enq_data``: 32 on ``reg_wdata``, 11 on
``scan_in``, 10 on ``enq_qid``, 8 on ``deq_req_qid`` and 8 on
``reg_addr``. Another 116 start at flops, 31 at logic and 7 at macro outputs. The first build
has 58 chains from ports, 262 from flops and 50 from logic. The data-port
chains of the earlier build no longer appear on these views, so the
port-buffer placement was left as it is.

4 Runs
======

Every build ran in one worktree build folder, with the slice's views (its
abstract and SS Liberty) copied at 02:35 from a build of the slice's
current tree database and read by every run here.

- Baseline: ``make top-place top-cts top-grt THREADS=3`` at 1fb4e45, from
  synthesis, 02:35 to 03:32.
- First build: the same targets at 3aff979, from the baseline's synthesis
  and floorplan (placement results removed), then ``make top-cts-again
  THREADS=3`` and ``make top-grt THREADS=3`` at f6670ad after the tree's
  stop.
- Second build: ``make top-place top-cts top-grt THREADS=3`` at 436212e,
  from the same synthesis and floorplan.
- ``make top-tree-report THREADS=1 TREE_DB=...`` on each tree; it ends
  with an error at the FF corner, for the reason given above.
- The congestion maps: ``python3 scripts/congestion_map.py
  grt_timing_congestion.rpt`` with the boxes of
  runs/2026-12-26-top-congestion.rst and ``--png``.
