=====================================================
Slice at main c1d645b, routed and signed
=====================================================

The slice ``htc_slice`` was built from an empty build folder by
``make slice-final THREADS=8`` at main c1d645b, the first build since the
slice's synthesis maps the memories first and keeps every flop's name
(runs/2026-12-26-slice-rtl-names.rst). It ran beside one top route. Its
build folder and logs were not kept past the session; the figures below
were read from them at the time, and the sign-off figures stand in
runs/signoff.csv, which ``--record`` wrote.

Stages
======

The flow's own figures are taken in its flow mode (scan_en free), so they
are estimates until the sign-off run below.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Time
   * - Placement's setup repair
     - as in runs/2026-12-26-slice-fix.rst for c1d645b
     - 5 min 30 s
   * - Tree and its repair (4_1_cts.log)
     - setup -15.85 ps, -159.6 ps total; 1,847 hold buffers
     - 11 min
   * - Global route with its repair pass
     - 0 overflow, setup -35.4 ps after the repair, 267 hold buffers
     - 27 min
   * - Detailed route
     - 41,346, 10,887, 9,391, 343, 10, 8, 8 and 0 violations in iterations 0 to 7
     - 1 h 21 min 54 s on 8 threads
   * - Antenna check, fill, final report, GDS
     - 0 violations left
     - about 7 min

The build took 2 h 26 min in all.

.. figure:: images/2026-12-26-slice-route-4.png

   Routed slice (``make slice-image``): twelve banks in facing pairs, the
   logic columns between them.

Sign-off
========

``make slice-views THREADS=4``, then ``signoff run signoff/htc_slice.toml
-j 5 --record`` (signoff 1.6d, main c1d645b), 69 min 58 s, of which the
kit's drc deck took 62 min::

    SIGNOFF FAIL htc_slice-base (not signed off): 24 passed; failed: rtl; open: slack, electrical

rtl fails only because its pending row was still listed (``nothing fails
under the pending row htc_slice:rtl: remove the row``): the check now
pairs every register of the routed netlist with the RTL, so the row is
removed. drc, equiv, routing, ir, clocks, sdc, constrained, exceptions,
power (82.3 mW), bench (15 of 15), coverage, mutants and gatesim pass.
The lines that stay open:

.. list-table::
   :header-rows: 1

   * - Check
     - c1d645b
     - 191a180 (runs/2026-12-26-slice-route-3.rst)
   * - Setup at SS, func
     - -68.7 ps, 140 of 30,273 endpoints, 2.059 ns in all
     - -50.7 ps, 150 of 30,280 endpoints, 1.83 ns
   * - Setup at TT, FF
     - +18.0, +51.0 ps
     - +39.3, +73.9 ps
   * - Hold at FF, TT, SS
     - -5.0, -0.08, +5.2 ps
     - +1.6 ps at FF
   * - Pins over the slew limit at SS
     - 9, worst ``_10256_/A2`` 327.2 ps, ``load_slew6707/A`` 326.9 ps
     - 12, the arrival buffer's clock gate SE pins
   * - Cell area, synthesized cells, wire
     - 11,677.7 um2, 58,208, 736,656 um
     - 11,682.7 um2, 58,207, 737,062 um
   * - Power at TT
     - 82.3 mW
     - 81.9 mW

The worst setup path runs from bank 0's read select
``g_bank[0].u_bank/g_read[1].select_entry[5]`` into the output FIFO's
``data[54]``, the same group as in runs/2026-12-26-slice-route-3.rst. The
hold miss is a single endpoint, ``scan_in[16]`` into the scan input of
``g_bank[9].u_bank/access_read`` (func and shift, -5.0 ps at FF, -0.08 ps
at TT): the path from the port has no cell of its own to delay it, and no
stage of the flow repairs hold on a port path after the route. The nine
slew misses are on data nets, no longer on the arrival buffer's clock
gates.

The changes of runs/2026-12-26-slice-fix.rst (test enable tree, output
data load through AO22, scan flops of high fanout sized before the resize
step) aim at the setup group and the slew misses; they were not in this
build.

Own checks
==========

On the routed slice with its extracted parasitics (main c1d645b):

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - ``make check-clocks LEVEL=htc_slice``
     - insertion 285.0 to 342.3 ps at SS (skew 57.3 ps), 201.9 to 258.9 ps at FF (57.0 ps); passes
   * - ``make check-utilization LEVEL=htc_slice``
     - 54.97% of the core less macros and halos (45% to 55%), 67,312 cells, 11,677.7 um2; passes
   * - ``make check-slvt LEVEL=htc_slice``
     - 2.23% of cells; passes
   * - ``make scan-sim-slice``
     - 24 chains, no mismatch

Not run
=======

No post-route ECO was run on this slice. The slice's views for the top
were written from it, and the top's global route on them is in
runs/2026-12-26-top-route-6.rst.
