=====================================================
Top global route on the views of the rebuilt slice
=====================================================

The top was placed and given its tree by ``make top-place top-cts
THREADS=3`` at 9f0bd8e (main with the top's own clk tree) on the abstract
and timing views of the slice of runs/2026-12-26-slice-route-3.rst, and
routed globally by ``make top-grt``. The global route overflowed on
11,123 gcells, where the same flow on the older slice's views had ended
with 497 (runs/2026-12-26-top-congestion-3.rst, baseline at 191a180 with
the tree builder's tree).

Router view of the slice
========================

The router view of the slice (flow/htc/slice_route_view.tcl) leaves out
the slice's M6 obstructions that lie inside the top's M6 keep-out, since
the global router copies a block's M6 obstructions onto M7. The rebuilt
slice's abstract holds 611 M6 obstructions where the older one held 18,
and nine of them lay outside the keep-out, six of them boxes up to 36 by
89 um over two bank columns::

    Slice router view: 602 M6 obstructions left out, 9 kept (older view: 18 left out, 0 kept)
         RECT  66.997 1.024 78.803 90.336 ;
         RECT  78.803 1.024 90.613 89.601 ;

The view now leaves out every M6 obstruction and draws each one that lies
outside the keep-out as an M6 obstruction of the top over its slice, so
M6 stays closed there and M7 stays open. The second run below routed the
same tree database again with that view and with main's routing keep-out
of 7326526.

.. list-table::
   :header-rows: 1

   * - Figure
     - 9f0bd8e
     - view change (on the same tree)
   * - Overflowing gcells
     - 11,123
     - 10,745
   * - Total overflow (M2, M4, M6, M7)
     - 55,701 (8,705, 11,543, 32,972, 643)
     - 48,783 (7,497, 9,438, 30,169, 398)
   * - M7 resource
     - 4,600,151
     - 4,884,574
   * - Setup WNS, TNS at SS
     - -849.8 ps, -395.7 ns
     - -685.6 ps, -312.7 ns
   * - Hold at SS (flow's report)
     - -177.6 ps
     - -137.0 ps
   * - Global route time
     - 29 min 54 s on 3 threads
     - 20 min 56 s on 4 threads

Where the overflow lies
=======================

The overflowing gcells of the second run, counted in squares of 50 um
(x to the east, y to the north; u_slice0 lies at y 13 to 115, u_slice1
at 125 to 227, the band at 227 to 296 and u_slice2 at 296 to 398)::

       y    0-   50-  100-  150-  200-  250-  300-  350-  400-
     350   125   252    13     0     0     0     0     0     0
     300   800  1790   102     0     0     0     0     0    14
     250   765  2495   296     0     3     0     0     0     0
     200   229   707   294     0     1     0     0     0     0
     150    37   115    25     0     0     0    92   390     0
     100     0     0     0     0     0     0   352  1240     0
      50     0     0     0     0     0     0    63   518     0

The first run had the same pattern, so the nine boxes were not the main
cause. The overflow sits on the horizontal layers in the west part of the
band, where the enqueue unit's tables and the head table stand, and over
the east half of u_slice0 and u_slice1. Which nets crowd there, and
whether the rebuilt slice's abstract, its timing views or the top's own
tree moved them, was not traced.

Combined flow
=============

``make top-place top-cts top-grt THREADS=6`` at 965d0b6 (the top's own
tree, the test_mode exception of the flow mode, the split tree nets, the
routing keep-out and the denser grid, on main's RTL before the eighth
timing pass, with the older router view) on the same slice views reads
-449.4 ps after the SLVT swap and -471.1 ps after the tree, with hold
+7.7 ps and 69 hold buffers (flow's reports). Its global route (20 min 7 s)
ends with 10,826 overflowing gcells and a total overflow of 25,968 (M2
4,585, M4 5,440, M6 14,214, M7 440)::

       y    0-   50-  100-  150-  200-  250-  300-  350-  400-
     350    92   113    18     0     0     0     0     0     2
     300   987  2256   178     0     0     0     0     0    77
     250  1312  3956   333     0     7     0     0     0     1
     200   382   765   331     0     1     0     0     0     0
     150     0     0     0     0     0     0     0     0     0
     100     0     0     0     0     0     0    10     5     0

The overflow over u_slice0 and u_slice1 is gone, and the west part of the
band, x 0 to 150 um, holds nearly all of it. Timing at the global route
(its grt_timing.rpt, SS, global-route parasitics)::

    tns max -186266.05
    wns max -780.77
    worst slack min -124.10

Not run
=======

No detailed route was started on any of these global routes. The tree
database of the first two runs predates 7326526, so their placement
carries neither the test_mode exception of the flow mode nor the split
tree nets.
