==================================================================
Top on the routed slice: global route and a stopped detailed route
==================================================================

The top ``htc`` was built from synthesis with the RTL of 8b97dec and the
flow of 862a3d4 (the flow of 595b575 with the arrays mapped to flops before
the memory passes), on 5 threads to the global route. The slices came in as
the abstract and timing views of the routed slice of acf3c84, whose pins
and outline equal those of the slice of runs/2026-12-25-slice-grid-repair.rst.
Every slack rests on those views and on the memories' typical views, so it
is an estimate. The edge-column runs of runs/2026-12-25-top-edge-columns.rst
came first and were withdrawn.

Placement, tree and global route
================================

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Time
   * - Global placement
     - converged
     - 3 min 23 s
   * - Placement with its two rounds of setup repair
     - WNS -1,300.6 ps, TNS -1,317.2 ns (``make top-report``)
     - about 20 min in all
   * - Tree and its repair
     - WNS -1,426.2 ps; hold +5.1 ps with 5,448 hold buffers
     - 16 min 34 s
   * - Global route (``make top-grt``)
     - 27,404 overflowing gcells, 1,653,119 um; setup -1,581.4 ps, hold -223.8 ps
     - about 25 min

The placement figure equals that of the fifth timing pass's baseline
(runs/2026-12-25-top-timing-5.rst), placed on 2 threads. The global route
is far worse than that of 595b575 (2,849 overflowing gcells)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1291820        474945           36.77%             5 /  1 / 3159
    M3             1645046        564815           34.33%             1 /  7 / 5862
    M6              953015        265052           27.81%             7 /  1 / 11130
    M7             3731132        397319           10.65%             1 /  5 / 3224
    Total         10180047       2428229           23.85%            20 / 20 / 27404

Of the 27,362 overflow in the congestion report, 10,723 lie over u_slice1
where its M6 is closed to the top, 4,827 on M7 over the same slice, 6,341
in the west column beside it and 3,157 in the band. The routes leave the
band southward, to u_slice0 and the south rows, and crowd over u_slice1.
A look at the global route's guides shows 463 nets on M6 or M7 over
u_slice1. Most join cells in the west column beside it to each other (137
nets) or to the channel below it (179 nets), and 45 join that column to the
band. The column beside u_slice1 holds 2,853 cells: 632 hold buffers
(HB4xp67), about 400 wire and slew buffers, 298 flops of the dequeue's
block-state arrays (``half`` and ``linkvalid``), and 166 port buffers. The
column's own nets thus leave it over the slice, where M6 is closed and each
step between M7 tracks counts as overflow. The next section gives the cause of
the hold buffers.
The worst setup paths after the global route start at the reset
synchronizers and end at the slices' reset stages (-302.6 ps at u_slice3's).

Slice clock insertion
=====================

The hold buffers came from the tree's view of the slices. The flow took
the slices' internal clock insertion (``HTC_SLICE_LATENCY``) at its
default of 0, which is right only for views of a slice without its tree.
The routed slice's views carry the tree in their arcs (a clock-tree arc of
486.7 ps at SS), so the tree fed each slice pin at the registers' mean
arrival, 877.4 ps, and the slices' registers then clocked about 490 ps
after the top's. Repair answered with 5,448 hold buffers on the slices'
data inputs. The default now comes from the slow view's clock-tree arc
(f67bb18). The tree and the global route were run again on the same
placement (``make top-cts-again top-grt THREADS=8``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Insertion 0
     - Insertion 486.7 ps
   * - Slice pin arrival, target
     - 842.6 to 873.4 ps, 877.4 ps
     - 423.2 to 495.6 ps, 390.7 ps
   * - Hold buffers
     - 5,448
     - 225
   * - Setup after the tree's repair
     - -1,426.2 ps
     - -1,357.9 ps
   * - Global route overflow
     - 27,404
     - 5,469 (3,224 on M6)
   * - Wire length
     - 1,653,119 um
     - 1,585,354 um
   * - Setup and hold after the global route
     - -1,581.4 ps, -223.8 ps
     - -1,566.2 ps, -129.2 ps

Of the 5,427 overflow left in the congestion report, 3,106 lie in the band
and 1,925 over u_slice1 and u_slice2 where M6 is closed.

Detailed route
==============

The detailed route (``make top-final THREADS=14``) started at 12:01, after
the slice's detailed route had freed its memory. Pin access took about 20
minutes, and iteration 0 then stood at 115,542 violations at 10% of the
die, against 51,444 at 70% on the top of 595b575. At that rate iteration 0
alone would have run past the time left for the top's checks, so it was
stopped. The top was finished from its global route without signal wires
(``make top-final TOP_DETAILED_ROUTE=0``, 2 min).

A detailed route on the database of f67bb18 (``make top-final
THREADS=15``) started at 13:18. Pin access took about 11 minutes, and
iteration 0 then stood at 12,388 violations at 10% of the die after 6
minutes, 19,552 at 30% and 52,247 at 70% after 55 minutes, with 18.7 GB in
use. That is about the count of the top of 595b575 at the same point
(51,444), so the violations of iteration 0 do not follow the global
route's overflow. The route was still in iteration 0 when the build
stopped, and no check of the top's wires was run.

Checks
======

``signoff run signoff/htc.toml -j 8 --only
design,size,gatesim,equiv,rtl,structure,crossings,placement,macros,grid``
(signoff 1.6d, commit d239706, RTL of the layout) gives:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design, placement, equiv, grid, structure, crossings, macros
     - pass
   * - gatesim
     - every run passes on the synthesized and the final netlist (24 of 26
       items; the two left are pending rows for runs cache and closes,
       which no longer fail, and are removed)
   * - rtl
     - passes (7 of 8 items; the eighth is the stale pending row); 8 of
       42,587 compare points rest on 20,000 random cycles
   * - size
     - 71,231 cells without buffers and ties against 48,000 (open)

``make check-utilization LEVEL=htc`` on the same database passes: die
442.53 by 512.73 um (226,898 um2), core 222,790 um2, aspect 1.159,
utilization 50.95% of the core less macros and halos, band 46.0 um,
channels 10.80, 11.78, 11.85 and 10.80 um.

Not run
=======

Routing, antenna, DRC, LVS, power, IR, parasitics, corners, slack, clocks,
electrical, sdc, constrained and exceptions need signal wires and were not
run. The flat timing and the top's clock checks were not run either.

.. figure:: images/2026-12-25-top-placed-2.png

   Placement density of this top (862a3d4): logic in the band, its two
   channels and the edge columns.
