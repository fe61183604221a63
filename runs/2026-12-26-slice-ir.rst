====================================================
Slice static drop and clock slew at the tree's cells
====================================================

The slice routed from the tree database of the flow of 959e220, the first
routed slice with the slice's own clock tree, fails two checks of its
whole sign-off run (signoff 1.6d). The ir check reads a static drop of
0.539% on VDD and 0.638% on VSS against 0.5%, worst at the tap
``clktree_0_0_tap1``. The clocks check reads 62.3 ps of clock slew at TT
against 60 ps, on 14 of 14,009 clock pins. Both come from the tree
script: its large buffers land at row ends beside the banks, and its
leaves of 34 registers are the slowest. The tree script now puts its
BUFx24 cells over supply via stacks and makes leaves of at most 32
registers. At the tree stage the flow's static drop falls from 0.66% to
0.26%. The routed clock slew of the new leaves is not yet measured.

1 Static drop
=============

1.1 Where the drop is
---------------------

The flow's own analysis (``analyze_power_grid`` at SS, 0.63 V, as the
flow's final report runs it) is in flow/htc_slice/ir_report.tcl, which
also lists the worst cells with their power, their distance to their
row's end and to the nearest M2 via stack of their rails. It was run as
follows, with the SS Liberty of the flow and the bank's view in
``HTC_LIBS``, and without ``HTC_SPEF`` on a tree database::

    HTC_ODB=final.odb HTC_SPEF=final.spef HTC_LIBS="..." \
    HTC_SDC=constraints/htc_slice.sdc HTC_VOLTAGE=0.63 HTC_OUT=ir \
    FLOW_HOME=$FLOW_HOME openroad -exit -no_init -no_splash -threads 2 \
      flow/htc_slice/ir_report.tcl

On the routed database and its SPEF (commit 311d6ca) it reads 4.11 mV
(0.65%) on VDD and 4.10 mV (0.65%) on VSS, the figures of the flow's
final report for the same database. Sign-off reads 3.78 mV on VDD and 4.47
mV on VSS at TT with its own power, and the same cells lead both lists.
The worst cells of the flow's analysis are listed below.

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Location (um)
     - Drop (mV)
     - Power at SS (uW)
     - To the nearest stack (um)
   * - ``clktree_1_0_tap2``
     - BUFx24 (SLVT)
     - 294.52, 75.60
     - 4.11 (VDD)
     - 34.0
     - 1.43
   * - ``clktree_0_0_tap1``
     - BUFx24 (SLVT)
     - 19.60, 48.06
     - 4.10 (VSS)
     - 35.9
     - 1.56
   * - ``wire2379``, beside ``clktree_1_0_tap2``
     - BUFx12
     - 294.52, 75.87
     - 4.09 (VDD)
     - 1.6
     - 1.81
   * - ``clktree_0_0_tap5``
     - BUFx24 (SLVT)
     - 105.30, 29.70
     - 3.94 (VSS)
     - 36.5
     - 1.65
   * - ``clkmacro_8`` and ``clktree_leaf_622``
     - BUFx24 (SLVT)
     - 294.52, 83.70 and 83.43
     - 3.57 (VSS)
     - 22.9 and 16.8
     - 1.43
   * - ``clktree_1_0_tap0``
     - BUFx24 (SLVT)
     - 294.52, 22.95
     - 3.32 (VDD)
     - 29.3
     - 1.43
   * - ``clktree_0_0_tap0``
     - BUFx24 (SLVT)
     - 19.60, 19.44
     - 3.25 (VSS)
     - 33.8
     - 1.56

Every one of them stands in the last sites of a row segment beside a
bank, against the row's end cap. The taps and cuts of the tree draw 29 to
39 uW at SS and a leaf 7 to 20 uW, where a flop draws about 1 uW and the
other cells at these row ends 0.1 to 4.1 uW. The average drop is 0.22
mV.

1.2 Why the row ends
--------------------

The followpin rails on M1 and M2 reach the M5 straps through via stacks
where a strap crosses them, every 2.7 um. A strap pair that falls in a
bank's halo crosses no rail. The row of ``clktree_0_0_tap1`` (y 48.06 to
48.33 um) runs from 2.16 to 21.33 um and stops at the halo of bank 0.
Its last stacks are at 18.66 um (VSS) and 18.85 um (VDD), and the next
strap pair, at 21.30 to 21.61 um, lies at the rail's end and in the halo
and takes no via. The tap covers 19.60 to 21.22 um, so its whole current
runs up to 2.6 um along a rail fed from one side. The taps
``clktree_1_0_tap2`` and ``clktree_0_0_tap5`` and the others stand the
same way in the first sites of rows that start beside banks 2 and 8.

The tree script placed each cell at the centre of its loads, and
detailed placement moved it to the nearest free sites. For 36 of the 716
BUFx24 cells that centre lies over a bank or its halo. The 21 gates of
``clktree_0_0_tap1`` have their centre at (24.97, 48.23) um, over bank
0. In all, 100 of the 716 large clock buffers had a rail fed from
one side, and the worst drop among those fed from both sides was 2.00
mV, against 4.15 mV for the others (tree stage, section 3).

1.3 Fix
-------

Every tree cell whose master matches ``HTC_TREE_ON_STACKS`` (BUFx24 of
SLVT for the slice) is moved to the nearest free site whose centre is a
VSS and VDD via stack pair, and that pair must not be the first or the
last of its row, so each rail has a stack under the cell and one on each
side of it within the row (``htc_place_on_stack`` in
flow/lib/htc_procs.tcl). A site takes one cell, so two tree cells never
compete for one spot in legalization. The bank clock copies of
flow/lib/post_cts.tcl are placed the same way. A cell lands within half
a strap pitch of its loads' centre unless that site is taken, and where
the centre is over a bank it lands on the second stack pair from the
end of the nearest row.

No change to the grid was needed. Taps split into smaller buffers and
denser straps beside the banks were not tried.

2 Clock slew
============

2.1 Slow pins
-------------

The routed database was read with its SPEF at TT in func mode (a session
outside the repository). The 14 pins over 60 ps are on two leaf nets,
and the third-worst leaf comes close, as the table below shows.

.. list-table::
   :header-rows: 1

   * - Leaf net
     - Pins over 60 ps
     - Registers
     - Sinks' box (um)
     - Farthest sink (um)
     - Wire (fF)
     - Driver slew / worst sink (ps)
   * - ``clktree_leaf_326_net`` (bank 6 staging)
     - 7
     - 34
     - 11.0 by 21.9
     - 16.1
     - 17.9
     - 17.9 / 62.3
   * - ``clktree_leaf_371_net`` (bank 4 staging)
     - 7
     - 34
     - 9.6 by 22.7
     - 18.2
     - 15.0
     - 16.4 / 62.1
   * - ``clktree_leaf_543_net`` (bank 0 staging)
     - 0
     - 34
     - 10.9 by 18.1
     - 15.5
     - 13.5
     - 16.3 / 58.9

Each is driven by a BUFx24 (SLVT), the kit's largest buffer, whose output
slew is 16 to 18 ps, so the rest is the leaf's wire and its 34 clock
pins. The leaves' worst slew at TT follows their register count, as the
table below shows for all 661 leaves of the routed slice.

.. list-table::
   :header-rows: 1

   * - Registers on the leaf
     - Leaves
     - Mean of the worst pin (ps)
     - Worst pin (ps)
   * - 1 to 8
     - 225
     - 9.0 to 12.3
     - 16.3
   * - 15 to 17
     - 102
     - 13.9 to 17.3
     - 25.3
   * - 32
     - 58
     - 28.4
     - 43.1
   * - 34
     - 276
     - 32.2
     - 62.3

The leaves of 34 are those of the bank staging entries, whose clock gates
each take 136 registers and were halved twice. The distance to the
farthest sink does not set them apart: 240 leaves reach 14 to 16 um and
one of them exceeds 55 ps.

2.2 Fix
-------

``HTC_TREE_LEAF_SINKS`` goes from 40 to 32, and a group over the count is
cut along its longer side in the ratio of the fewest parts that meet it,
in place of halves. A staging entry's 136 registers thus get five leaves
of 27 or 28 in place of four of 34, while the gates of 128 registers keep
four leaves of 32 and the free registers keep their groups. The tree
gains 60 leaves and as many clock gate copies.

3 Results at the tree stage
===========================

The three trees stand on the same placement, that of the flow of 959e220
from which the routed slice was made. Its work folder was copied into a
build folder of this worktree, and the tree stage alone was run again
with ``make slice-cts THREADS=2``. The figures come from ``make
slice-tree-report``, from flow/htc_slice/tree_report.tcl run with the TT
Liberty (``HTC_CORNER=typical``), from flow/htc_slice/ir_report.tcl at SS
on placement parasitics, and from the flow's report after the tree's
repair. The cell count and area were counted outside the repository. The
table gives the three trees.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree of 959e220
     - Cells on stacks (a96e3c8)
     - Cells on stacks and leaves of 32 (ce86c27)
   * - Static drop at SS, VDD / VSS
     - 4.15 mV (0.66%) / 3.97 mV (0.63%)
     - 1.57 mV (0.25%) / 1.60 mV (0.25%)
     - 1.63 mV (0.26%) / 1.58 mV (0.25%)
   * - Worst cell
     - ``clktree_1_0_tap2``
     - ``clktree_1_0_tap3``
     - ``wire3080`` (BUFx10, 3.4 uW, first sites of a row)
   * - Large clock buffers, with a rail fed from one side
     - 716, 100
     - 714, 0
     - 775, 0
   * - Worst drop at a large clock buffer (mV)
     - 4.15
     - 1.60
     - 1.58
   * - Sinks at SS, min / max (spread) (ps)
     - 269.2 / 316.3 (47.1)
     - 264.9 / 311.9 (47.0)
     - 268.4 / 315.7 (47.3)
   * - Sinks at TT (ps)
     - 217.6 / 261.6 (44.0)
     - 212.9 / 256.4 (43.5)
     - 216.9 / 260.9 (44.0)
   * - Sinks at FF (ps)
     - 191.2 / 234.2 (43.0)
     - 186.2 / 228.2 (41.9)
     - 190.6 / 234.3 (43.7)
   * - Worst clock pin slew at SS / TT / FF (ps)
     - 31.0 / 25.6 / 24.0
     - 31.9 / 26.6 / 25.0
     - 29.6 / 25.2 / 23.7
   * - Staging leaves, mean / worst slew at TT (ps)
     - 34 registers: 23.4 / 25.6
     - not counted
     - 27 registers: 19.7 / 22.5, 28 registers: 20.4 / 23.6
   * - Leaves, gate copies, taps
     - 661, 450, 34
     - 661, 450, 32
     - 721, 510, 33
   * - Flow's setup before the tree's repair, WNS / TNS
     - -220.8 ps / -36.81 ns
     - -186.0 ps / -33.57 ns
     - -152.6 ps / -31.47 ns
   * - Flow's setup after the tree's repair, WNS / TNS
     - -51.8 ps / -2.17 ns
     - -58.3 ps / -2.48 ns
     - -55.2 ps / -2.23 ns
   * - Flow's hold after repair, worst; hold buffers
     - +10.0 ps; 2,079
     - +10.0 ps; 2,134
     - +10.0 ps; 2,315
   * - Standard cells, area
     - 63,157, 11,331.7 um2
     - 63,199, 11,335.7 um2
     - 63,505, 11,396.5 um2

At the tree stage the flow's analysis gives 0.66% on the tree of 959e220,
against 0.65% on the routed slice built from it, so the tree stage
predicts the routed drop within 0.01 points. On the new trees the worst
drop is 0.26%, and the worst cells are now repair buffers of 3.4 uW in
the first sites of rows beside the banks. The tree's arrivals and spread
stay within 5 ps of those of 959e220.

The placement estimate does not show the routed clock slew. It gives the
leaves of 34 a worst of 25.6 ps at TT where the routed slice reads 62.3
ps. The leaves of 27 and 28 come 13 to 16% lower on average and 2 to 3
ps lower at their worst in that estimate. On the routed slice the leaves of 32
reached at most 43.1 ps, so the leaves of 27 and 28 are expected to stay
under 60 ps at TT, but that is not measured.

The worst setup after the tree's repair reads 3.4 to 6.5 ps worse than on
the tree of 959e220, at the same endpoint
(``u_output_fifo.g_cell[1].read_lap``), although the new trees start the
repair 34 to 68 ps better. The repair works through the worst tenth of
the failing endpoints and its end point varies by this much between
trees. The 60 extra leaves and gate copies and 236 more hold buffers add
64.8 um2 (0.6%) of cells, which the slice's utilization, already over its
range, does not gain from.

4 Not run
=========

No global or detailed route and no sign-off ran on the new trees, so the
routed static drop and the routed clock slew are not measured, and every
figure in section 3 is an estimate on placement parasitics and the banks'
typical view. The global route's repair pass adds buffers after the tree
stage, and any of them that lands in the first sites of a row beside a
bank draws its current as the taps did, though at a tenth of their
power. The scan shift simulation, gatesim and equivalence were not run on
a netlist with the 60 extra gate copies. The project's clock check was
not run at the tree stage.
