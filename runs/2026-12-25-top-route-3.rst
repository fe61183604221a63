==============================================================
Top on the fifth pass's RTL: tree, global route and its clock
==============================================================

The top ``htc`` was built from an empty build folder on the RTL and flow
of 3b8f885 (the fifth timing pass), with ``make top-cts THREADS=5`` and
``make top-grt THREADS=5``. The slices came in as the abstract and timing
views of the slice's tree database of the same build
(runs/2026-12-25-slice-clock-leaves.rst), written with ``make slice-views
SLICE_VIEW_DB=.../4_cts.odb`` while the slice was still being routed. The
slow view gives 571.4 ps of clock insertion inside the slice. Every slack
rests on those views and on the memories' typical views, so it is an
estimate. No detailed route was started, for the reason given at the end.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Time
   * - Synthesis
     - 81,010 cells (20,700 um2) before buffering
     - about 6 min
   * - Placement with its two rounds of setup repair
     - WNS -986.2 ps, TNS -1,508.0 ns (the repair's own report)
     - about 25 min
   * - Tree and its repair
     - WNS -1,136.8 ps, hold +5.1 ps; 624 repair and 479 hold buffers;
       1,238 clock buffers, 11 to 12 in each path
     - 27 min 36 s
   * - Global route (``make top-grt``)
     - 9,866 overflowing gcells, 1,644,793 um; setup -1,176.4 ps (TNS
       -2,435.6 ns), hold -290.3 ps
     - about 60 min, on a loaded machine

The placed WNS equals that of the fifth pass's last placement
(-997.6 ps on 2 threads, runs/2026-12-25-top-timing-5.rst) within the
placement's spread. The 479 hold buffers at the tree compare with 225 at
f67bb18, on another placement.

Global route
============

The router's own table::

    M2             1343127        471090           35.07%             5 /  0 / 1533
    M3             1689202        562021           33.27%             1 /  6 / 111
    M4             1291714        439198           34.00%             6 /  0 / 2093
    M5             1340834        296641           22.12%             1 /  3 / 136
    M6              953761        255979           26.84%             4 /  0 / 5881
    M7             3733324        399526           10.70%             1 /  3 / 112
    Total         10351962       2424455           23.42%            18 / 12 / 9866

A short script outside the repository sorted the congestion report's
9,833 overflowing gcells by the floorplan. It found 5,107 in the top
band (y 226.8 to 296.5 um), 3,998 over u_slice1, 709 over u_slice2 and
19 in the west column beside u_slice1. Every slice has M2 to M6 closed
to the top, so the band's horizontal routes have M2, M4 and M6 only over
its 69.6 um height. The band holds most of the top's logic, and routes
that leave it northward or southward cross the slices on M7. At f67bb18
the same count was 3,106 in the band and 1,925 over u_slice1 and
u_slice2, on another placement.

Clock insertion
===============

The hold misses after the global route come from the clock, not the data.
``report_clock_skew`` on the routed database gives::

    1241.31 source latency u_reset.g_slice[1].out$_DFF_PN0_/CLK ^
    -278.06 target latency u_slice1/clk ^
    977.32 setup skew

The worst hold path (u_slice1 into ``u_prefetch.done_tag[11]``, -290.3 ps)
has its capture clock at 1,241.1 ps. From ``report_checks -format
full_clock_expanded`` on the same database, the port reaches the root
buffer at 237.0 ps, eleven buffers of the H-tree follow (BUFx8 in chains
of fanout 1 and 2, 48 to 93 ps each, to 979.2 ps at
``clkbuf_7_23__f_clk``), and the last net to the leaf buffer has a slew
of 424.8 ps and 141.6 ps of wire. The tree log counts 9,835 sinks, leaf
clusters of 10 within 50 um (974 leaf buffers) and an H-tree of seven
levels over the whole sink region.

Insertion is limited to 595 ps, and the slice alone adds 492.5 to
571.4 ps behind its pin. The top's tree therefore needs both fewer and
faster levels and a slice tree that starts earlier.
runs/2026-12-25-top-clock-tree.rst follows from this section.

Layout checks without wires
===========================

After the slice had been routed, its final views were written
(``make slice-views``), and the top was finished from its global route
without signal wires (``make top-final TOP_DETAILED_ROUTE=0 THREADS=3``,
flow of dfd6f6d). That flow moves the slices to the routed slice's
abstract before the route (flow/htc/slice_abstract.tcl), which prints::

    Slices on the abstract of .../views/htc_slice.lef: 640 pins, 62586 obstructions

Sign-off was run on it from a worktree at 3a2f532, whose RTL is the
layout's, with ``signoff run signoff/htc.toml -j 3 --only
design,size,gatesim,equiv,rtl,structure,crossings,placement,macros,grid``
(signoff 1.6d, 1,159 s)::

    OPEN  size         1 of 2 items passed, 55 s
    PASS  placement    4 of 4 items passed, 72 s
    PASS  design       14 of 14 items passed, 78 s
    PASS  structure    7 of 7 items passed, 98 s
    PASS  grid         7 of 7 items passed, 131 s
    PASS  equiv        6 of 6 items passed, 134 s
    PASS  crossings    8 of 8 items passed, 197 s
    PASS  macros       19 of 19 items passed, 210 s
    PASS  gatesim      24 of 24 items passed, 673 s
    FAIL  rtl          7 of 8 items passed, 1159 s
            fail pending/*: nothing fails under the pending row htc:rtl: remove the row

size counts 72,585 cells against 48,000. rtl fails only on its pending
row, which names a layout older than its RTL, and 8 of 43,313 compare
points rest on random cycles. The layout now carries the RTL of 3b8f885,
and the row is kept on main, whose sixth pass changes htc_ring.sv after
it. gatesim passes every run on both netlists, run ``registers``
included. macros passes 19 of 19
items, where the top of 5ab4214, placed on the tree database's
abstract, failed with ``9 differences from the LEF that the layout was
made with``.

``make check-utilization LEVEL=htc`` on that database passes. It gives
a die of 442.53 by 512.73 um (226,898.4 um2), a core of 222,790.3 um2,
an aspect ratio of 1.159, utilization 49.72% (13,826.4 um2 of cells over
27,808.1 um2), and channels of 10.80, 11.78, 11.85 and 10.80 um.

No detailed route
=================

The slice's detailed route took 3 h 34 min on 10 threads with a peak
of 30.2 GB (runs/2026-12-25-slice-clock-leaves.rst). The top's needed
18.7 GB in its last run, and the machine has 47 GB, so the two could not
run side by side. The slice's route ended at 19:13, which left too little
time for the top's route (pin access and iteration 0 took about
85 minutes on 15 threads before) and its checks. The top's routing,
timing, power, IR, DRC and LVS therefore stay unjudged. A build that is
to reach them in one sitting must start the slice's detailed route first
and take the top to its global route meanwhile, on the slice's views of
its tree database, as here. The top's detailed route then starts when the
slice's ends, and flow/htc/slice_abstract.tcl brings in the routed
abstract.

.. figure:: images/2026-12-25-top-route-3.png

   The top finished from its global route without signal wires
   (``make top-image TOP_IMAGE_STAGE=final``): the four slices, the band's
   memories between u_slice1 and u_slice2, and the edge columns.
