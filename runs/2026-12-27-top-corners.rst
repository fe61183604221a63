=================================================================
Top with the slow and fast corners loaded, and its static drop
=================================================================

The top ``htc`` was placed and its tree built with both corners loaded
(``CORNERS = slow fast``, commits 6ea9c72 and b72e4ef), so that the tree
stage repairs hold at SS and FF in one session, and the top's static drop
was measured again with the five ``fakeregfile_128x64`` files at the
specification's 1.2 mW (63a9adf). The build folder was empty at the start.
The slice is this branch's (the flow of 38df529, RTL of e98f651), run
through placement (``make slice-place THREADS=3``, 11 min); its views were
first written from that placement (``make slice-views``) and later from its
tree database (``make slice-cts THREADS=3``, then ``make slice-views
SLICE_VIEW_DB=.../4_cts.odb``). The top was synthesized beside the slice
(``make top-synth THREADS=1``, 9 min), placed on the placed slice's views
(``make top-place THREADS=3``, about 26 min from the floorplan), and its tree was
built twice on that placement with ``make top-cts-again THREADS=3``: first
on the placed slice's views, then on the tree views, and the second tree
was routed globally. The slice is its
abstract and timing views and the memories have typical views only, so
every figure here is an estimate.

1 Stages
========

The table gives setup and hold at each corner in func mode, from the
flow's own logs (``htc_corner_slack``), with placement parasitics and, up
to the tree, ideal clocks.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
     - Other figures
   * - Placement repair (two rounds, 246 s and 119 s)
     - -734.8
     - not read
     - not read
     - not read
     - TNS -252.3 ns
   * - Bounded SLVT swap (end of placement)
     - -364.2
     - +21.2
     - +136.4
     - -6.3
     - TNS -19.5 ns; 91,683 cells, 8,128 SLVT (8.87%)
   * - Tree on the placed slice's views, before repair
     - -443.4
     - -142.9
     - +47.8
     - -88.7
     - hold TNS -13.1 ns at SS, -19.1 ns at FF
   * - (above) after repair and detailed placement
     - -499.5
     - +5.0
     - +11.6
     - +5.0
     - 1,918 hold buffers; 96,649 cells, 12.34% SLVT; 41 min 41 s
   * - Tree on the slice's tree views, before repair
     - -413.2
     - -82.1
     - +97.1
     - -75.0
     - hold TNS -4.5 ns at SS, -6.3 ns at FF
   * - (above) after repair and detailed placement
     - -377.4
     - +8.8
     - +117.2
     - +2.9
     - TNS -54.6 ns; 88 buffers, 474 hold buffers; 94,364 cells, 11.63% SLVT; 13 min 55 s

``make top-report`` on the placed top (flow mode, both corners) reads
-364.2 ps at SS (TNS -19.4 ns) with hold +8.0 ps at SS and -6.3 ps at FF.
The hold figures of the placement are on ideal clocks.

The last record (runs/2026-12-27-top-route-8.rst) placed at -276.2 ps on
95,008 cells (9.32% SLVT) and read -337.6 ps with hold +5.4 ps at SS after
its tree, with 70 hold buffers and one corner loaded. This build places
88.0 ps worse on 3,325 fewer cells, and its tree on the same kind of views
reads 39.8 ps worse in setup. The two builds differ in more than the
corners: this top was placed on the placed slice's views where the last one
was placed on the tree views, and placement repair here timed both
corners. Which of these costs the setup was not taken apart.

2 Hold at FF
============

On the tree views, 555 endpoints missed hold before repair, and FF was the
binding corner on part of them (worst -75.0 ps at FF against -82.1 ps at
SS, TNS -6.3 ns at FF against -4.5 ns at SS). The repair took them to
+5.0 ps at both corners, the worst on ``u_slice0/arr_data[26]``; after
legalization FF reads +2.9 ps. Loaded with SS alone, the repair would not
have seen the FF misses. The last record's +5.4 ps at SS was read on the
estimate from before legalization, as the first tree's below, so it compares with the
+5.0 ps of the repair here rather than with +8.8 ps.

The first tree showed that the flow's final figures came from the wire
estimate before legalization: its log gave +5.0 ps at SS and FF, while the
same database read in a session of its own, with one corner or with both,
gave +2.5 ps at SS and -6.3 ps at FF (TNS -31.4 ps, scan-in and port
register paths) and -521.9 ps of setup. The tree stage now estimates the
wires again before its final report (9dc29d2), and the second tree's
figures above are read so. ``make top-tree-report THREADS=4`` on the second
tree, one corner a session, reads setup -377.4 ps and hold +8.8 ps at SS
and hold +1.9 ps at FF; the 1.0 ps between that and the flow's +2.9 ps at
FF was not traced. Every clk sink there lies at 613.1 to 676.0 ps at SS
(spread 62.9 ps, as in the last record) and at 442.9 to 523.7 ps at FF
(80.8 ps).

That first tree was balanced on the placed slice's views, whose clock tree
arcs run from 0 to 402.1 ps at SS (the slice's clock net without its tree),
so ``HTC_SLICE_LATENCY`` came to 201 ps rather than the 0 that the top's
configuration expects for such views. The balance put 1,091 delay buffers
on the top's branches and clocked the top's registers at 894.6 to 931.1 ps
against slice pins at 704.5 to 715.9 ps; that offset is behind the 1,918
hold buffers and the worse setup of that tree. The tree views give arcs of
276.7 to 337.4 ps, as in the last record, and 252 delay buffers.

3 Global route
==============

``make top-grt THREADS=4`` on the second tree (both corners, about 31 min,
24 min 31 s of it in the router) ends with a total overflow of 10 (M6 6,
M5 2, M4 1, M7 1) and 1,782,067 um of wire. On the routes' parasitics it
reads:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Hold TNS (ns)
   * - SS
     - -763.9
     - -123.7
     - +9.3
     - 0
   * - FF
     - -121.4
     - -0.260
     - -43.8
     - -1.428

The worst setup endpoint is ``u_dequeue.d3_linkvalid`` (2,522.7 ps of
arrival at SS), which was also the worst after placement repair and after
the tree, followed by the address pins of the ring table's memories of
``g_pair[1]`` at about -400 ps, as in the last record (-454.4 ps there). It
misses at FF too. Hold misses only at FF, on the enqueue's ``port``
registers (-34.5 to -43.8 ps) and a ring table flag row, where the tree
had left -6.3 ps. The top's global route runs no repair
(``SKIP_INCREMENTAL_REPAIR = 1``), so these stay for a later stage.

4 Static drop
=============

``make top-ir THREADS=1`` (flow/htc/ir_report.tcl of 63a9adf) on the placed
top, at TT with each slice at 81.39 mW and the standard cells sharing
26.0 mW, against the script of fb87d1e on the same database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Without the 1.2 mW (fb87d1e)
     - With it (63a9adf)
   * - Memories in all
     - 86.61 mW
     - 92.61 mW
   * - Worst drop, VSS (``u_slice3``)
     - 9.697 mV (1.385%)
     - 9.697 mV (1.385%)
   * - Worst drop, VDD (``u_replenish.u_bank_departed``)
     - 8.652 mV (1.236%)
     - 8.676 mV (1.239%)
   * - Worst 128x64 file, VDD (``u_dequeue.g_link[2]``)
     - 5.253 mV (0.750%)
     - 5.887 mV (0.841%)
   * - Worst 128x64 file, VSS (``u_dequeue.g_link[0]``)
     - 3.911 mV (0.559%)
     - 4.400 mV (0.629%)

The 6.0 mW of the five files raise their own drop by about 0.6 mV and leave
the top's worst, at the slices, unchanged. The drop stays under the top's
1.5% on both rails at placement; the routed top was not measured.

5 Hand-off SDC
==============

``make slice-views`` wrote ``htc_slice_func.sdc`` and
``htc_slice_shift.sdc`` from both slice databases, and ``make top-view-sdc
TOP_VIEW_DB=.../cts_placed_views.odb TOP_VIEW_TREE=1`` wrote the top's from
its first tree; ``make check-view-sdc`` passed on each. Read back at SS on
the placed slice with ideal clocks, the slice's files give the committed
SDC's slack in each mode. On the top's tree database (one corner a session,
the slice's tree views) the committed SDC and the written one read:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Committed SDC, setup / hold (ps)
     - Written SDC, setup / hold (ps)
   * - func, SS
     - -521.87 / -77.39
     - -521.87 / -78.38
   * - func, FF
     - -64.66 / -73.77
     - -65.10 / -72.99
   * - shift, SS
     - +440.02 / -77.31
     - +440.02 / -78.21

The committed SDC takes the port delays' reference register nearest the
mean at the corner loaded, the written one the register nearest the mean
at SS and FF together, which accounts for the differences of up to 1 ps.

6 Not run
=========

The top's detailed route, its views from a routed database and a sign-off
run were not run in this build.
