=======================================================
Slice with the test enable tree, routed and signed
=======================================================

The slice ``htc_slice`` was built from an empty build folder by
``make slice-final THREADS=10`` at e98f651, the first routed build with
the three changes of runs/2026-12-26-slice-fix.rst: the test enable drawn
as a tree of its own, the output data word loaded through one AND-OR gate
(``htc_slice_load_select``), and scan flops of fanout 16 or more sized to
x4 before the resize step. The slice RTL and flow are main's at e98f651.
It ran beside the top's synthesis, placement and tree (4 threads) and one
run of .ci/run (4 jobs).

Stages
======

The flow's own figures are taken in its flow mode (scan_en free), so they
are estimates until the sign-off run below. The placed, tree and global
route figures equal those of the branch in runs/2026-12-26-slice-fix.rst
to the last digit.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Time
   * - Synthesis to placement with its setup repair
     - as in runs/2026-12-26-slice-fix.rst for f4dd597
     - 11 min
   * - Tree and its repair (4_1_cts.log)
     - setup -12.41 ps, -164.5 ps total; 2,055 hold buffers, hold +10.0 ps
     - 9 min
   * - Global route with its repair pass (5_1_grt.log)
     - 0 overflow (881,182 um); 77 buffers on 39 nets for 68 slew misses; setup -11.6 ps, -73.0 ps total; 245 hold buffers
     - 16 min
   * - Detailed route (5_2_route.log)
     - 40,216, 9,901, 8,875, 345, 4, 3 and 0 violations in iterations 0 to 6
     - 47 min 6 s on 10 threads, 14.8 GB peak
   * - Antenna check, fill, final report, GDS
     - 0 antenna violations; the flow's static drop 0.25%
     - 7 min

The build took 1 h 31 min in all, against 2 h 26 min for the slice of
runs/2026-12-26-slice-route-4.rst on 8 threads, whose detailed route ran
eight iterations in 1 h 22 min.

.. figure:: images/2026-12-26-slice-route-5.png

   Routed slice (``make slice-image``, reduced to 1,000 pixels): twelve
   banks in facing pairs, the logic columns between them.

Sign-off
========

``make slice-views THREADS=4``, then ``signoff run signoff/htc_slice.toml
-j 5 --record`` (signoff 1.6d, e98f651), 46 min: drc ended at 2,684 s
and mutants, the last check, at 2,787 s::

    SIGNOFF FAIL htc_slice-base (not signed off): 25 passed; failed: electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

electrical fails only because its pending row was still listed
(``nothing fails under the pending row htc_slice:electrical: remove the
row``): no pin is over the slew limit at any corner (worst 295.5 ps at
SS on ``_15711_/A`` against 320 ps), so the row is removed. The same
command at b757a9b, with the row removed and the same layout, ended in
69 min (beside the top's detailed route)::

    SIGNOFF OPEN htc_slice-base (not signed off): 26 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

In both runs drc, lvs,
routing, rtl, equiv, clocks (clock pin slew 46.1 ps at TT against 60),
ir (0.209% on VDD), power (82.8 mW at TT), sdc, constrained, exceptions,
bench (15 of 15), gatesim (24 of 24), coverage and mutants pass. The
lines that stay open::

    fail setup/func/SS: -0.035822 ns (at least 0), g_bank[1].u_bank/g_read[2].select_entry[2]$_DFF_P_/QN
         to u_output_fifo.data[69]$_DFF_P_/D; 20 of 30303 endpoints miss, by 0.3419 ns in all
    fail hold/func/TT: -0.001476 ns (at least 0), scan_in[19] to g_bank[10].u_bank/g_entry[4].shift_data[121]$_DFF_P_/SI;
         1 of 30303 endpoints miss
    fail hold/func/FF: -0.00771 ns (at least 0), scan_in[19] to g_bank[10].u_bank/g_entry[4].shift_data[121]$_DFF_P_/SI;
         8 of 30303 endpoints miss, by 0.02225 ns in all

Shift mode repeats the two hold lines. Against the slice of
runs/2026-12-26-slice-route-4.rst:

.. list-table::
   :header-rows: 1

   * - Figure
     - c1d645b
     - e98f651
   * - Setup at SS, func
     - -68.7 ps, 140 endpoints, 2.059 ns
     - -35.8 ps, 20 endpoints, 0.342 ns
   * - Setup at TT, FF
     - +18.0, +51.0 ps
     - +90.2, +123.9 ps
   * - Hold at FF, TT, SS
     - -5.0 ps (1 endpoint), -0.08, +5.2 ps
     - -7.7 ps (8 endpoints), -1.5, +9.9 ps
   * - Pins over the slew limit at SS
     - 9
     - 0
   * - Cell area, synthesized cells, wire
     - 11,677.7 um2, 58,208, 736,656 um
     - 11,474.6 um2, 57,809, 735,615 um
   * - Power at TT, static drop on VDD
     - 82.3 mW, not kept
     - 82.8 mW, 0.209%

The setup misses left are the read selects of the odd banks into the
output FIFO's data word, the group that the load select shortened. The
hold misses are all paths from ``scan_in`` ports straight into a bank's
first scan flop, with no cell of their own between port and flop; no
stage of the flow repairs hold on them after the route.

Post-route ECO
==============

``make slice-eco THREADS=4`` ran the scripted repair round on a copy of
this routed slice (55 min): the design repair put 48 buffers on 32 nets,
the setup repair 23 buffers, 8 resizes and one clone, the hold repair
100 hold buffers, on 340 changed nets in all. Its detailed route went
from 2,258 violations after iteration 0 to 0 after iteration 6 (2,258,
106, 63, 10, 6, 6, 0). The stage's own report (flow mode, extracted
parasitics, so estimates):

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed slice
     - After the ECO
   * - Setup at SS
     - -35.8 ps, 20 endpoints, -341.9 ps
     - -27.0 ps, 26 endpoints, -252.9 ps
   * - Hold at FF
     - -8.6 ps, 9 endpoints
     - +9.8 ps, none
   * - Pins over the slew limit
     - 0
     - 21, worst 567.5 ps
   * - Pins over the capacitance limit
     - 0
     - 2
   * - Instances
     - 151,312
     - 151,494

The round clears every hold miss but leaves 21 slew misses: the enables
of the fill buffer's clock gates in entries 2 and 7 (545 to 568 ps) and
of the arrival buffer's entry 5 (360 to 370 ps), all behind buffers that
the design repair had put on those nets (``wire10603``, ``wire10604``,
``wire10610``), the first driving 29.0 fF against its 23.0 fF limit. The
routed nets behind those buffers came out longer than the estimate on
which the repair sized them, as in runs/2026-12-26-slice-route-3.rst.
Signed as it is, the ECO's slice would fail electrical, which the
routed slice passes, so its result was not kept: the routed slice of
record is the one signed above, and the stage stays off.

Own checks
==========

On the routed slice with its extracted parasitics (e98f651):

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - ``make check-clocks LEVEL=htc_slice``
     - insertion 299.0 to 372.7 ps at SS (skew 73.7 ps), 205.5 to 266.2 ps at FF (60.7 ps); passes (at most 80 ps in a slice)
   * - ``make check-utilization LEVEL=htc_slice``
     - 54.02% of the core less macros and halos (45% to 55%), 64,308 cells, 11,474.6 um2; passes
   * - ``make check-slvt LEVEL=htc_slice``
     - 2.38% of 64,308 cells; passes
   * - ``make scan-sim-slice``
     - 24 chains of 14,014 flops (longest 584), 1,200 shift cycles, no mismatch

Against the slice of c1d645b the cell area is 203.1 um2 (1.7%) lower and
the tree 14.0 to 30.4 ps later at SS, with its skew 16.4 ps wider, as the
tree stage had shown (runs/2026-12-26-slice-fix.rst, Judging). The skew
stays within the slice's 80 ps.
