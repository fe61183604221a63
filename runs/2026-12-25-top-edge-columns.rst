==================================================
Top edge columns closed to cells (withdrawn)
==================================================

The global route of the top on the routed slice's views (595b575) ended
with 2,849 overflowing gcells, 2,421 of them on M6. This run tested one
cause and withdrew the fix. Flow of 8d75ab5 to ec636b9, RTL of 8b97dec,
5 threads, slice views of the routed slice of acf3c84. Every slack rests on
those views and on the banks' typical view, so it is an estimate.

Diagnosis
=========

The congestion report of 595b575 puts 1,850 of the overflowing gcells at
x below 40 um and y from 160 to 360 um, beside u_slice1, the band and
u_slice2, most with a capacity of 0::

    violation type: Horizontal congestion
        srcs: net:net9001
        comment: capacity:0 usage:1 overflow:1
        bbox = (13.1100, 312.9300) - (13.6800, 313.5000) on Layer -

The nets there join band logic that the placer had spread into the west
edge column (6,572 cells and 926 um2 west of the slices, 4,575 cells and
618 um2 east) with cells in the band. Their guides climb over the slice in
steps of M6 and M7, across the slice's M6 keep-out. The slices' 256 west
and 258 east data pins connect only to port buffers beside them, so the
column's vertical tracks serve these nets alone. Closing the columns
beside the slices to cells, except a 1.62 um strip at the die edge for the
port buffers, was taken as the fix.

Runs
====

.. list-table::
   :header-rows: 1

   * - Form of the keep-out
     - Result
   * - Placement blockages, routability-driven placement (8d75ab5)
     - global placement diverged: overflow 0.34 at iteration 390, then 0.97,
       ``GPL-0305`` after 6,850 iterations and 18 min
   * - Placement blockages, placement not routability-driven
     - diverged again, ``GPL-1010`` at 5,000 iterations after 15 min 43 s
   * - Rows cut before the end caps (flow/htc/rows.tcl)
     - placement converged in 1 min 22 s; WNS -1,154.8 ps after the
       placement's repair, -1,144.8 ps after the tree with 6,133 hold
       buffers; global route 114,405 overflowing gcells

The blockages covered the end caps of the column rows, which global
placement counted twice, and that is the likely cause of both divergences.
Cutting the rows avoided it. The global route with the columns closed is
far worse::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1303911        519955           39.88%            10 /  1 / 18957
    M4             1238307        498435           40.25%            10 /  1 / 19449
    M6              953015        378760           39.74%            10 /  1 / 64471
    Total         10192138       2980388           29.24%            33 / 28 / 114405

Of the 32,385 overflow in the congestion report, 15,209 lie in the band
(8,179 horizontal, 7,030 vertical) and 10,448 over u_slice0 and u_slice1
with no capacity. Setup after the global route reads -1,656.8 ps and hold
-210.6 ps.

Outcome
=======

The cells that the columns had held went to the band, which was already
the densest part of the top, and its own routes then spilled over the
slices. The columns relieve the band, so they are open to cells again
(862a3d4), and the top is routed with the flow of 595b575. The cause of
the 2,849 overflowing gcells is therefore the band's routing demand, not
the columns. Two differences from the 318 overflowing gcells of d1d0336
remain untested: the slice's abstract, now written from the routed slice,
whose obstructions reach the slice's edge on M2 to M6, and the placement's
setup repair, added at 595b575.

.. figure:: images/2026-12-25-top-rows-cut-placed.png

   Placement density of the top with the edge columns closed (ec636b9):
   the band and its channels carry every top cell.
