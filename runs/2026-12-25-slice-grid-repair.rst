==================================================
Slice with denser M5 straps and a repair on route
==================================================

The slice was built from an empty build folder (``make slice-final
THREADS=8``, then ``slice-views`` and ``slice-image``) with the RTL of
8b97dec, which carries the writeback read path of
runs/2026-12-25-slice-writeback.rst, and two flow changes (f13a72b). Every
slack rests on the banks' typical view, so it is an estimate. The clock
tree's leaf-net driver copies (586ad92, runs/2026-12-25-slice-clock-slew.rst)
came after this build and are not in it.

Changes
=======

The static drop of the layout of acf3c84, 0.79% on VDD against 0.5%, was
worst at large clock buffers at the ends of rows beside the bank halos::

    clkbuf_3_2_0_clk_regs M1 106.1100 74.7900 0.694436
    clkbuf_3_4_0_clk_regs M1 295.3260 34.8300 0.694714

Only 53 of 153,347 supply pins were over 0.5%. Those row ends are fed along
the M1 and M2 rails from one M5 strap only, up to 5.4 um away. The M5
straps now run at 2.7 um, half the M6 pitch (f288afb).

Hold failed by 32.8 ps at FF, 155 pins failed slew at SS and setup failed
by 236.5 ps on that layout, none of which the repair after the tree had
seen. The global route's own repair pass now runs on the routes'
parasitics at the slow and fast corners (``SKIP_INCREMENTAL_REPAIR = 0``).
It repaired 68 slew nets with 102 buffers, inserted 30 buffers and resized
801 cells for setup (-78.5 ps left in its own report), and repaired the
hold of 1,300 endpoints. The global route stage took 26 min 11 s against
about 6 before.

Route
=====

The global route ended with no overflow at 885,888 um. The detailed route
ran to the router's own end and closed in iteration 5 after 2 h 5 min on 8
threads, with a peak of 29.7 GB::

    [INFO DRT-0199]   Number of violations = 45125.
    [INFO DRT-0199]   Number of violations = 11591.
    [INFO DRT-0199]   Number of violations = 10212.
    [INFO DRT-0199]   Number of violations = 403.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 0.

Iteration 0 left 45,125 violations against 35,466 on the layout of
acf3c84, 16,341 of them end-of-line keep-outs on M2, and the route closed
one iteration sooner.

Sign-off
========

``signoff run signoff/htc_slice.toml -j 4 --record`` (signoff 1.6d, commit
f13a72b, 41 min) passes 21 checks, among them routing, DRC (95 of 473
windows, 0 violations), LVS, rtl, equiv, gatesim, bench, coverage and
mutants (27 of 30, 20 of 20). Its verdict is FAIL only because the pending
rows for ir, clocks and rtl had nothing left under them; they are removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - acf3c84 (grid at 5.4 um, no repair on route)
     - f13a72b (this run)
   * - Static drop VDD / VSS
     - 0.795% / 0.731%
     - 0.436% / 0.393% (pass)
   * - Setup at SS / TT
     - -236.5 ps (1,843 endpoints) / -58.9 ps
     - -160.4 ps (521 endpoints) / +9.7 ps
   * - Hold at FF
     - -32.8 ps (16 endpoints)
     - -2.7 ps (1 endpoint)
   * - Clock slew
     - 142.8 ps at TT on 26 pins
     - 58.8 ps (pass)
   * - Slew over 0.32 ns at SS
     - 155 pins
     - 175 pins, worst 353.9 ps
   * - Cell area
     - 12,290 um2
     - 12,477.6 um2
   * - Wire length
     - 737,981 um
     - 736,234 um
   * - Power
     - 80.0 mW
     - 80.5 mW

The worst setup path runs from bank 0's read select into the output FIFO's
data[85], and the only hold miss is a bank's scan shift from
shift_data[125] into shift_data[4]. The project's own checks on the same
layout give 58.74% utilization (against 45 to 55%), 0 SLVT cells, and a
sink spread of 93.8 ps at SS and 81.1 ps at FF against 80 ps, with
insertion from 549.1 to 642.9 ps at SS (``make check-clocks
check-utilization check-slvt LEVEL=htc_slice``, commit f13a72b). The spread
was 79.1 ps at SS on the layout of acf3c84. The leaf-net driver copies of
586ad92 lowered it from 72.5 to 60.9 ps on the flow's global route of a
trial tree, and are not yet on a routed slice.

Not run
=======

No repair runs after the detailed route. The top was not placed on this
slice's views, so the top of runs/2026-12-25-top-route-2.rst reads the views of the
layout of acf3c84, whose pins and outline are the same.

.. figure:: images/2026-12-25-slice-grid-repair.png

   The slice routed clean (f13a72b): twelve banks in facing pairs, cells and
   wires between them.
