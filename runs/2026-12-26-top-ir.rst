==========================================
Top static drop at the slices and the band
==========================================

Sign-off's ir check read 2.89% on VDD and 3.21% on VSS against 1.5% on
the routed top of runs/2026-12-26-top-route-5.rst, worst at the centres
of u_slice3 and u_slice1. Behind the slices the same run read 1.64% at the
two 64x64 register files of the replenish unit and 1.33% at a clock
buffer beside a link memory. This record measures the drop at placement
with a flow script of the project, finds where it goes and changes the top
grid. On the new grid the top placed again reads 9.70 mV (1.39%) at its
worst, at u_slice3 on VSS, against 25.41 mV (3.63%) on main's grid at a
standard cell beside a link memory, but its global route overflows more.
Every figure rests on the slice's abstract and power, the memories'
typical views and the tool's default activity for the standard cells, so
all are estimates.

1 Measurement
=============

1.1 Script
----------

flow/htc/ir_report.tcl (``make top-ir``, commit 15032ef) runs
``analyze_power_grid`` on both rails at TT (0.70 V) on a placed database
and lists every slice, the five worst memories and the worst standard
cell. The powers are those of the sign-off run of the routed top, whose
instance table gives the top 88.1 mW: 62.0 mW in the memories and 26.0 mW
in the standard cells. The script sets them as follows.

.. list-table::
   :header-rows: 1

   * - Instances
     - Power
   * - Each slice
     - 81.39 mW, its own run's (``HTC_SLICE_MW``)
   * - Standard cells
     - 26.0 mW together (``HTC_CELL_MW``), shared by their power at the
       tool's default activity
   * - Memories
     - Liberty power at that activity, plus 1.8 mW for each 256x64 and
       1.2 mW for each 64x64, as the specification takes them for the
       static drop (it gives no figure for the 128x64 register files)

M8 and M9 take the resistance of flow/htc/final.tcl, which the kit's RC
settings leave out. The supply is fed at the M9 pin shapes, as sign-off
feeds it. On main's grid at placement the script reads 19.79 mV (2.83%)
on VDD and 22.20 mV (3.17%) on VSS at the slices, against sign-off's
20.3 mV (2.89%) and 22.5 mV (3.21%) on the routed top, with the same
slices worst.

1.2 How a slice is fed
----------------------

OpenROAD's power grid analysis, which sign-off's ir check also runs (the
tool script in its run's ir folder), ties each slice to its pins through
one node at the slice's centre. That node joins the middle of each of the 18 M6 pins of a rail,
so a slice's 116 mA enter the top's grid at the die's north-south centre
line (x 221.265 um), 6.4 mA into each pin, and spread from there along
M6 straps 0.288 um wide (1.32 ohm/um). The rest of the path is the V6
arrays onto the top's M7 straps, the M7 run to the nearest M8 strap, V7,
M8 and V8. The M9 straps are ideal. Each V6 array of the top has 6 cuts
(1.37 ohm), against 147 for V7 and 196 for V8.

1.3 Where the drop goes
-----------------------

To split the drop by layer, the script was run on the floorplan's
database of main (its grid drawn, the standard cells unplaced), once for
each layer with that layer's resistance cut to a thousandth
(a session outside the repository). The table gives the worst slice on
each rail.

.. list-table::
   :header-rows: 1

   * - Layer at a thousandth of its resistance
     - VDD (mV)
     - VSS (mV)
   * - none (main's grid)
     - 19.79
     - 22.20
   * - M6 (the slices' pins and the top's M6)
     - 0.92
     - 0.86
   * - V6
     - 15.11
     - 17.74
   * - M7
     - 14.25
     - 17.15
   * - V7
     - 18.89
     - 21.39
   * - M8
     - 17.05
     - 20.50
   * - V8
     - 19.47
     - 21.72

Nearly all of the drop comes from the current's crowding into the few V6
arrays and M7 straps near the centre line. With the pins ideal the same
current would spread over all 41 crossings of a pin and the drop would be
under 1 mV. The top's M7 straps came every 10.8 um. The nearest VSS strap
stood 1.105 um from the centre line and the nearest VDD strap 0.465 um,
which is why VSS read worse. In the sign-off run's current file
(ir/VSS.current.csv), at u_slice1's top VSS pin, 5.2 mA ran 1.1 um along
the pin to the VSS strap (7.6 mV), 4.3 mA took its V6 array (5.9 mV) and
4.6 mA ran 1.6 um along M7 to the M8 strap (5.4 mV), out of 22.5 mV.

The register files are fed the same way on their M4 pins, 19 per rail
across a macro 8.36 um wide, and one or two M5 strap pairs of the core
grid crossed each of them. The worst standard cells at placement sit at
row ends between two link memories. There the rows run from 154.9 to
164.3 um, the M5 straps at 153.8 and 164.6 um lie in the memories' halos
past the rows' ends, and one stack pair at 159.2 um feeds the rows.

2 Changes
=========

Every change stays on the plan's layers. The grid was redrawn on the
floorplan's tap-cell database for each trial, and the worst slice on
each rail is given below (standard cells unplaced, so only the slices
are compared here).

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD (mV)
     - VSS (mV)
   * - main: M7, M8 and M9 every 10.8 um
     - 19.79
     - 22.20
   * - M8 and M9 pairs 1 um apart
     - 19.97
     - 22.20
   * - M7 every 5.4 um
     - 16.16
     - 17.94
   * - M8 every 5.4 um
     - 14.17
     - 18.81
   * - M7 and M8 every 5.4 um
     - 12.01
     - 15.39
   * - M7 every 2.7 um, M8 every 5.4 um
     - 9.62
     - 11.19
   * - the same, M9 every 5.4 um
     - 8.70
     - 10.87
   * - M7 every 2.7 um centred on the centre line, M8 every 5.4 um
     - 7.88
     - 8.11
   * - M7 every 5.4 um centred, M8 every 5.4 um
     - 9.50
     - 9.98
   * - the same, M9 every 5.4 um, M5 over the memories
     - 8.20
     - 10.15
   * - the same, M9 pair centred (kept)
     - 8.36
     - 9.70

The grid that was kept (flow/htc/pdn.tcl, commit f453ce8) differs from
main's in four ways:

- M7 straps every 5.4 um in place of 10.8, offset so that the VSS and VDD
  straps stand 0.32 um either side of the centre line.
- M8 and M9 straps every 5.4 um, with the M9 pair centred on the same
  line 1.3 um either side.
- M8 and M9 pairs 1 um apart in place of 0.4 um. The kit's DRC deck
  asks 1 um between M8 (and M9) edges that run over 1 um (rules M8.S.8
  and M9.S.8), which main's pairs would break along their whole length.
  DRC was never run on the top, so no report has shown it.
- M5 every 2.7 um in the core grid, and the memory grid's own M5 straps
  every 1.35 um over each memory, joined to M4 and to M6.

M7 every 2.7 um read 1.6 to 1.9 mV lower at the slices. By the route's
resource figures of section 4 it would take about 45% of M7's tracks,
against 23% at 5.4 um, and it was not kept for that reason. Centring the M7 pair
gained 2.5 mV on VDD and 5.4 mV on VSS with M7 every 5.4 um (1.7 and 3.1
mV at 2.7 um), because the analysis feeds each slice on that line. A
change in how sign-off feeds a block, or in the slice's width or pins,
moves that line and the gain with it.

3 Results at placement
======================

The grids were drawn on main's placed database (``make top-place
THREADS=2`` at 191a180), so that the placement is the same in each, and
``make top-ir`` was run on each. The last column is the top placed again
with the kept grid (``make top-place THREADS=2`` and ``make top-ir
THREADS=1``, commit f453ce8). The table gives the worst instance of each
kind.

.. list-table::
   :header-rows: 1

   * - Worst drop, VDD / VSS (mV)
     - Main's grid
     - Kept grid without the M5 change
     - Kept grid
     - Kept grid, placed again
   * - Slices
     - 19.79 / 22.20
     - 8.36 / 9.70
     - 8.36 / 9.70
     - 8.36 / 9.70
   * - Memories
     - 20.88 / 20.66
     - 8.68 / 7.19
     - 8.67 / 7.18
     - 8.66 / 7.17
   * - Standard cells
     - 22.37 / 25.41
     - 18.50 / 20.23
     - 10.40 / 9.22
     - 7.89 / 7.81
   * - Worst in percent of 0.70 V
     - 3.63
     - 2.89
     - 1.49
     - 1.39

On the kept grid the slices read the same on both placements, since only
the grid from M6 to M9 lies between their pins and the supply. The worst standard cells moved with the
placement, from the row ends between the link memories at (163.9, 265.4)
um to (144.4, 281.1) um north of a link memory. Sign-off's run of the
routed top read at most 9.34 mV at a cell and 5.87 mV in the box from x
158 to 166 um and y 258 to 270 um, on its own placement and with the
workload's activity. In the script the cells between the link memories
(x 153 to 166 um) draw 1.06 mW, against 0.85 mW in that run's power
table, so the power there is close, and the cause of the larger drop at
placement on main's grid was not traced beyond the single stack pair of
section 1.3. The top placed
again reads WNS -548.0 ps after the SLVT swap, against -533.4 ps on
main's grid, within the placement's noise.

4 Routing resource
==================

4.1 Same placement
------------------

Main's placed database was routed globally without a tree, once on main's
grid and once on each new grid drawn on it, with the flow's layers,
capacity and router's slice view (flow/htc/route_capacity.tcl and
slice_route_view.tcl, in a session outside the repository, 8 to 9
minutes each on one thread). The table gives each layer's resource and
total overflow.

.. list-table::
   :header-rows: 1

   * - Layer
     - Main's grid
     - Kept grid without the M5 change
     - Kept grid
   * - M2
     - 1,215,534 / 15
     - 1,215,534 / 110
     - 1,215,456 / 114
   * - M3
     - 1,696,283 / 0
     - 1,696,283 / 0
     - 1,655,429 / 0
   * - M4
     - 1,396,132 / 25
     - 1,395,798 / 56
     - 1,382,008 / 54
   * - M5
     - 1,516,673 / 0
     - 1,467,221 / 3
     - 1,422,662 / 2
   * - M6
     - 1,251,739 / 372
     - 1,251,739 / 327
     - 1,251,739 / 430
   * - M7
     - 4,883,384 / 1
     - 4,262,981 / 0
     - 4,262,981 / 2
   * - Total
     - 11,959,745 / 413
     - 11,289,556 / 496
     - 11,190,275 / 602

The new grid takes 13% of M7 and 6% of M5, where M7 is used to 9% and M5
to 20%, yet the overflow rises by 83 without the M5 change and by 189 with
it. It rises in the gcells over the slices' east ends, which have no
capacity (261 on main's grid, 300 and 397 on the new grids), and in the
band (30, 59 and 59). M2, whose resource did not change, goes from 15 to
110 or more. Which nets moved into those regions was not traced.

4.2 Tree and global route on the kept grid
------------------------------------------

The top placed on the kept grid took its tree and global route with
``make top-cts-again THREADS=2`` (after the flow's copy of the SLVT swap's
database to 3_place.odb, as ``make top-cts`` does) and ``make top-grt
THREADS=2`` at f453ce8, 9 min 51 s and about 28 minutes. The route ends
with a total overflow of 1,162, 956 of it on M6::

    M2             1213914        413604           34.07%             2 /  0 / 68
    M4             1382008        467024           33.79%             2 /  0 / 104
    M5             1422662        292883           20.59%             1 /  2 / 15
    M6             1251739        336508           26.88%             3 /  0 / 956
    M7             4262981        401332            9.41%             1 /  1 / 10
    Total         11188733       2436534           21.78%            10 /  5 / 1162

Of the 1,105 that the congestion report lists, 852 lie over the east ends of the
slices (x over 390 um), 128 elsewhere over the slices and channels and
102 in the band. The kept build of runs/2026-12-26-top-congestion-2.rst
ended at 331 on main's grid, but on other slice views (those of the
slice's tree database, where this build reads the routed slice's), so
the two builds do not separate the grid from the views and the placement.
The route's timing reads WNS -1,132.9 ps and TNS -367.7 ns at SS, and
hold -93.6 ps (global-route parasitics; the tree's own repair ended at
-1,151.9 ps), against -831.1 ps after the global route of
runs/2026-12-26-top-route-5.rst, on other views again.

5 Not run and open
==================

- The routing criterion is not met: on the same placement the kept grid
  raises the global route's total overflow from 413 to 602, and the grid
  without the M5 change to 496. A grid that meets 1.5% without adding
  overflow was not found. Denser straps over the slices alone, or M7
  every 5.4 um only where no signal congestion lies, were not tried.
- No detailed route, DRC or LVS ran on the new grid, so the V6, V7 and
  V8 arrays, the memory grid's M5 straps and the M8 and M9 spacing are
  not checked against the deck. On the kept grid pdngen left 670 M4 to
  M5 crossings without a via (PDN-0110), nearly all at the 256x64
  memories' east edges, against 55 on main's grid, and removed 30 V5
  arrays of 4 cuts along the 128x64 register files' north edges
  (PDN-0195).
- The figures rest on the drop analysis's way of feeding a slice at the
  middle of its pins. Centring the M7 pair on that line gains 2.5 mV on
  VDD and 5.4 mV on VSS, and holds only while the slices stay centred on
  the die.
- Sign-off's ir check could not run on the placed top (section 6). Its
  resistances for M8 and M9 (0.401 ohm per square) are higher than the
  flow's (0.336 and 0.356), and it read 0.06% more than the script on
  main's grid.
- The V6 arrays keep 6 cuts a crossing. More cuts would lower the slices'
  drop, but no other array has been checked against the deck's V6 rules.
- The cells' figures use the tool's default activity scaled to 26.0 mW,
  not the workload's.

6 Sign-off's ir check on the placed top
=======================================

The check was started on the top placed on the kept grid, as a variant
whose final database is the placed one (``signoff run signoff/htc.toml
--only ir -D variant=irplaced --out build/so_ir -j 2``, signoff 1.6d,
commit 7f178b0). It cannot run before routing. After 430 s it ended::

    OPEN  ir           0 of 1 items passed, 430 s
            error run: extraction found no routed net; see .../so_ir/parasitics/SS.log

The power that the check takes comes from extracted parasitics, so it
needs signal wires. The error is a failure, shown as OPEN because the
pending row htc:ir covers the check. The check also takes each slice's
power from the slice's own sign-off report (the configuration's report
path under build/signoff), which this build folder does not hold.
Sign-off's figure for the new grid therefore waits for a routed top.

