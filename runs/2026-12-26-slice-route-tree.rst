=====================================================
Slice with its own clock tree, routed and signed
=====================================================

The slice ``htc_slice`` with its own clock tree (flow/htc_slice/clock_tree.tcl,
runs/2026-12-26-slice-tree.rst) was taken from its global route to GDS
and through a whole sign-off run. The global route is the one of that
record (do-5_1_grt on 4 threads, 0 overflow, setup -61.2 ps, hold +10.0
ps). Its database was built from the flow of 959e220, whose slice RTL and
flow equal main's at 32fa09c (the commits between them change comments,
the top's RTL and flow, and the bench). A fresh ``make slice-synth`` at main gave the same
netlist, line for line once sorted, so the database was kept. The run was
``make slice-droute slice-finish THREADS=8`` beside the top's build and
detailed route (load 14 to 19 on 15 cores).

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Time
   * - Tree (own tree, then CTS on the rest)
     - setup -51.8 ps after the tree's repair (estimate)
     - 11 min
   * - Global route with its repair pass
     - 0 overflow, setup -61.2 ps, hold +10.0 ps
     - 31 min 36 s on 4 threads
   * - Detailed route
     - 40,034, 10,514, 8,887, 368 and 0 violations in iterations 0 to 4
     - 1 h 20 min on 8 threads, 14.5 GB peak
   * - Fill, final report, GDS
     - the flow's static drop 0.65%
     - 9 min

The route closed three iterations earlier than the slice of
runs/2026-12-25-slice-clock-leaves.rst (iteration 7, 3 h 34 min on 10
threads, 30.2 GB), on a machine as loaded.

.. figure:: images/2026-12-26-slice-route-tree.png

   Routed slice (``make slice-image``): twelve banks in facing pairs, the
   logic columns between them.

Clocks, utilization and scan
============================

The project's own checks on the routed slice with its extracted
parasitics (main at 32fa09c) pass::

    FIGURE insertion_max_slow                 339.5        ps
    FIGURE insertion_min_slow                 260.8        ps
    pass   skew_slow                          78.7 ps within the slice (at most 80)
    FIGURE insertion_max_fast                 254.8        ps
    FIGURE insertion_min_fast                 183.6        ps
    pass   skew_fast                          71.3 ps within the slice (at most 80)
    NOTE   slice tree 339.5 ps against its budget of 250 ps
    pass   utilization_pct                    53.60% of the core less macros and halos (45% to 55%, base)
    pass   slvt_cells_pct                     2.16% of 63880 cells of htc_slice are SLVT (at most 25%)
    SCAN SHIFT PASS: 24 chains, 1200 shift cycles, icarus

.. list-table::
   :header-rows: 1

   * - Figure
     - Older tree (3b8f885)
     - Own tree (this run)
   * - Insertion at SS
     - 537.9 to 611.3 ps
     - 260.8 to 339.5 ps
   * - Insertion at FF
     - 310.9 to 356.1 ps
     - 183.6 to 254.8 ps
   * - Skew at SS / FF
     - 73.4 / 45.1 ps
     - 78.7 / 71.3 ps
   * - Cells
     - 69,002
     - 63,880
   * - Utilization
     - 58.74%
     - 53.60%
   * - SLVT cells
     - none
     - 2.16%

The slow view's clock arcs run from 239.5 to 329.7 ps (``make
slice-views`` on this layout), so the slice's tree still exceeds its
budget of 250 ps in the plan by about 80 ps, and the skew is within
1.3 ps of the slice's limit of 80 ps.

Sign-off
========

``signoff run signoff/htc_slice.toml -j 4 --record`` (signoff 1.6d, main
at 32fa09c) on this layout. The clock check's slew at TT had no row in
signoff/pending when the run started, so it reads FAIL; the row is added
with this record.

The run took 5,487 s to its mutants and ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 94 s
    PASS  design       14 of 14 items passed, 103 s
    PASS  structure    6 of 6 items passed, 106 s
    PASS  grid         7 of 7 items passed, 168 s
    PASS  lvs          7 of 7 items passed, 516 s
    PASS  macros       7 of 7 items passed, 522 s
    PASS  equiv        6 of 6 items passed, 607 s
    PASS  placement    4 of 4 items passed, 816 s
    PASS  crossings    2 of 2 items passed, 1505 s
    PASS  coverage     3 of 3 items passed, 1758 s
    OPEN  electrical   7 of 13 items passed, 1956 s
            fail slew/func/SS: 113 pins over; worst g_bank[7].u_bank/g_entry[2].shift_data[3]$_DFF_P_/SI 0.3633 ns (at most 0.32), ...
            fail slew/func/TT: 8 pins over; worst g_bank[9].u_bank/g_entry[1].u_gate.u_icg/SE 0.325 ns (at most 0.32), ...
    PASS  parasitics   3 of 3 items passed, 1961 s
    PASS  corners      11 of 11 items passed, 1963 s
    OPEN  slack        35 of 36 items passed, 1966 s
            fail setup/func/SS: -0.14563 ns (at least 0), g_bank[0].u_bank/u_ram.u_macro/rd_out[93] to u_output_fifo.data[93]$_DFFE_PP_/D; 276 of 30221 ...
    PASS  power        3 of 3 items passed, 2119 s
    PASS  bench        15 of 15 items passed, 2328 s
    PASS  rtl          6 of 6 items passed, 2857 s
    PASS  exceptions   3 of 3 items passed, 2897 s
    PASS  constrained  19 of 19 items passed, 2898 s
    FAIL  clocks       8 of 10 items passed, 2898 s
            fail slew/func/TT: 62.341 ps (at most 60), g_bank[6].u_bank/g_entry[3].shift_data[45]$_DFF_P_/CLK; 14 of 14009 pins over
    PASS  sdc          20 of 20 items passed, 2899 s
    PASS  routing      6 of 6 items passed, 3013 s
    OPEN  ir           0 of 2 items passed, 3105 s
            fail drop/VDD: 0.53943 % (at most 0.5), 3.78 mV at clktree_0_0_tap1 (20.412, 48.33)
            fail drop/VSS: 0.63843 % (at most 0.5), 4.47 mV at clktree_0_0_tap1 (20.412, 48.06)
    PASS  gatesim      24 of 24 items passed, 4217 s
    PASS  drc          3 of 3 items passed, 5270 s
    PASS  mutants      2 of 2 items passed, 5487 s
    SIGNOFF FAIL htc_slice-base (not signed off): 23 passed; failed: clocks; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, ...

Setup fails only at SS. The worst path is the read crossbar's chain
(runs/2026-12-24-slice-route.rst): bank 0's read data passes an AO221 in
each of banks 2, 4, 6, 8 and 10 before the output FIFO, 130 to 150 ps a
stage with slews up to 230 ps, 0.94 ns from the bank's output to the
FIFO's D pin. Against the older tree's slice, the failing endpoints fell
from 839 to 276 and the total from 24.09 to 7.65 ns, hold now passes at
every corner, and slew misses fell from 208 to 113 pins at SS.

The static drop rose from 0.502% to 0.539% on VDD and reads 0.638% on
VSS. Its worst point is the tree's tap buffer ``clktree_0_0_tap1``
(BUFx24, SLVT) at (20.41, 48.33 um), in the rows west of bank 0. The
clock check's slew limit of 60 ps fails at TT alone, on 14 clock pins
of bank 6 (62.3 ps); SS and FF pass.

Not run and open
================

- Setup at SS, slew, static drop and the clock slew at TT are open under
  their rows in signoff/pending. No fix was run on this layout.
- The slice's tree is 339.5 ps at SS against the plan's 250 ps.
- make slice-eco was not run on this layout.
