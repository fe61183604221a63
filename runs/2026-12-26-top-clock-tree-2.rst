==============================================
Top clock tree built ahead of the tree builder
==============================================

On main's flow the top's tree reached its own registers 673.1 to 944.7 ps
after the clk port at SS and the slices' clock pins at 355.2 to 437.0 ps,
so the block's sinks spread over 350.1 ps against a skew limit of 100 ps.
The top now builds its own tree for clk in the PRE_CTS hook, as the slice
does (flow/htc/clock_tree.tcl): a trunk from the port to a junction in the
band, a branch from the junction to each slice pin, and a register tree for
each strip between the slices and each edge column. After the tree,
flow/htc/clock_balance.tcl pads the early branches, so that the top's
registers come after the slice pins by the slice's own mean insertion. At
the tree stage every sink of clk now comes within 92.3 ps at SS and 84.5
ps at FF, and no clk pin has more than 60 ps of slew at TT. The insertion
limit of 595 ps is still missed, by 74.3 ps, in the slices' registers.

Every figure here rests on placement parasitics with the clock wires
estimated as M5, on the memories' typical views and on the slice's abstract
and timing views, so it is an estimate. No global or detailed route ran on
these trees.

1 Build and runs
================

The top of main (191a180) was built in this worktree's build folder with
the slice views of runs/2026-12-26-slice-route-tree.rst copied into
build/htc_slice/base/views, where config.mk reads them, so the slice was
not rebuilt: ``make top-place top-cts THREADS=3`` (placement repair -862.1
ps, SLVT swap -533.4 ps, main's tree in 7 min 50 s). Each tree after it ran
on that placement with ``make top-cts-again`` and was read with ``make
top-tree-report`` (flow/htc/tree_report.tcl at SS, FF and TT, placement
parasitics, the SDC's derates taken off). A slice's registers are taken at
its pin's arrival plus the slow view's clock tree arcs (239.5 and 329.7 ps
at SS, 172.6 and 250.4 ps at FF, 195.4 and 276.8 ps at TT).

Trials t1 to t3 ran the flow's do-cts target in a variant folder holding a
copy of the same placement, with ``HTC_POST_CTS_REPAIR=0``, and final1 ran
``make top-cts-again THREADS=2`` with its repair, all from the uncommitted
files that the table in section 4 describes. final4 is the committed flow.
With ``HTC_OWN_TREE=0`` the committed flow builds main's tree again: run
that way without repair, it held out the same 242 clock pins, moved the
slices to the same nets and gave the top's registers 672.9 to 944.6 ps at
SS.

2 Where main's tree spent the time
==================================

The latest top register's clock path on main's tree reads as follows at SS
(``make top-tree-report``)::

    wire19964           BUFx10  (  5.7,  61.8)  in  29.5  slew  61.4  out  71.5  fanout  1
    wire19963           BUFx12  (107.9, 117.5)  in 107.3  slew 119.4  out 160.5  fanout  1
    wire19962           BUFx12  (164.5, 229.0)  in 200.2  slew 131.2  out 251.7  fanout  2
    clkbuf_0_clk        BUFx12  (221.2, 243.5)  in 266.7  slew  58.3  out 339.9  fanout  3
    clkbuf_1_0_0_clk    BUFx12  (120.8, 243.5)  in 361.0  slew 110.6  out 434.3  fanout  2
    clkbuf_2_1_0_clk    BUFx12  (184.9, 251.6)  in 447.7  slew  67.9  out 511.4  fanout  4
    clkbuf_4_7_0_clk    BUFx12  (176.7, 256.0)  in 515.4  slew  54.4  out 566.8  fanout  2
    clkbuf_5_15__f_clk  BUFx12  (141.6, 293.8)  in 577.7  slew  47.2  out 644.5  fanout 10
    clkbuf_leaf_85_clk  BUFx12  (143.9, 285.4)  in 649.3  slew  74.3  out 718.5  fanout 35
    _144372_            ICGx2   (143.4, 281.3)  in 719.8  slew  50.8  out 836.8  fanout 14

The entry wire's three buffers take the clock to the root in the band at
266.7 ps, and the root and four more BUFx12 levels, 55 to 95 ps each with
their wires, reach the leaf at 649.3 ps. The leaf drives 35 pins, one of
them the clock gate. The 2,808 gated registers hang on their gate's own
net, so they come 101.7 ps after the free ones on average (827.1 against
725.4 ps), and this gate's net of 14 registers gives them 452.8 ps of
clock slew at SS. At TT, 1,101 clk pins exceed the 60 ps that sign-off
allows (worst 372.0 ps, on the same net). The slices' pins hang on tree
nets chosen for their arrival and come 81.8 ps apart.

3 Tree
======

The tree is listed below from the port down. Every cell is SLVT and every
net is left out of CTS, which builds reg_clk alone.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Rule
   * - Trunk
     - 4 BUFx24
     - one at the port, then at most 110 um apart along the south rows to
       the slices' centre line (x = 221.2 um), and one in the channel
       between u_slice0 and u_slice1
   * - Junction
     - BUFx24
     - on the centre line halfway between the two slice pins that face the
       band (221.2, 261.7 um)
   * - Slice drivers
     - 4 BUFx24
     - 4 um off each slice pin, all on the junction's net, sized after the
       tree where a pin is still early
   * - Register root
     - BUFx24
     - beside the junction, one branch to each region's tree, repeated at
       most 110 um apart in free places along the way
   * - Region trees
     - BUFx24
     - six regions (south rows, the two channels, the band, the west and
       east columns), taps of at most 24 gates and free leaves within 100
       um, and levels of at most 4 within twice the span of the level below
   * - Gate
     - ICGx1 copy or BUFx4
     - a copy of its clock gate beside every gated leaf, a BUFx4 above every
       free leaf and every memory clock pin's leaf
   * - Leaf
     - BUFx24
     - at most 32 registers within 35 um, or one memory clock pin
   * - Padding
     - BUFx4
     - ahead of early slice drivers and taps (section 3.1)

Each region has a tree of its own so that no net of it crosses a slice,
where no buffer can stand. A group's driver goes to the centre of its loads
and, where that falls on a slice or a memory, to the nearest side of its
keep-out. The 186 clock gates on clk got 65 copies, and the tree has 735
leaves, 484 of them for free registers and memory clock pins, under 63
taps. The clock gates of reg_clk are still cloned and sized as before.

3.1 Balance
-----------

The block's skew limit holds over the top's and the slices' registers
together, and the slice's tree adds 239.5 to 329.7 ps behind its pin, so
the top's registers must come about that much after the slice pins rather
than with them. With the SDC read on the tree and its derates taken off,
the slice pins are aimed at the latest one, and each tap's registers at that pin plus the
slice's own insertion (284.6 ps, the mean of the slow view's arcs). An early
branch or tap gets BUFx4 delay buffers ahead of its driver, one for each
30 ps that it is early and at most three a round. After the rounds a slice
driver still more than 3 ps early takes the size from BUFx2 to BUFx24 that
brings its pin nearest the latest one. The parasitics are estimated again
for each size tried, because a new size drops the estimate of the
junction's net. Sized without that, in a run that was stopped, the slice
pins ended up to 55.5 ps from their target. In the committed run the
rounds added 152 delay buffers, the slice pins came within 1.9 ps of each
other, and no driver was resized. No tap came late in any run, so the
tree's own spread, not the padding, sets the window of the top's
registers.

4 Trials
========

The table gives each tree at SS from ``make top-tree-report``. Each row's
flow differs from the one above it as stated.

.. list-table::
   :header-rows: 1

   * - Tree
     - Change against the row above it
     - Top registers (ps)
     - Slice pins (ps)
     - All sinks (ps)
   * - main
     - tree builder, 191a180
     - 673.1 to 944.7
     - 355.2 to 437.0
     - 594.6 to 944.7 (350.1)
   * - t1
     - own tree with one register tree of two cuts in halves and taps, the
       trunk 100 um apart, no region trees
     - 537.9 to 749.5
     - 369.0 to 371.7 after padding
     - not read (the report stopped)
   * - t2
     - a register tree for each region, repeated branches
     - 599.8 to 633.9
     - 347.7 to 349.8
     - 587.2 to 679.5 (92.3)
   * - t3
     - trunk stops 110 um apart, u_slice0's driver on the trunk's channel
       stop
     - 586.3 to 620.6
     - 319.7 to 334.0
     - 559.2 to 663.7 (104.5)
   * - final1
     - balance without derates, the slice drivers sized, reg_clk's gate
       cloned again; with repair
     - 598.4 to 630.9
     - 320.0 to 334.0
     - 559.5 to 663.7 (104.3)
   * - final4
     - u_slice0's driver on the junction again, a slice driver sized only
       where its pin is over 3 ps early; with repair
     - 603.9 to 642.0
     - 337.5 to 339.6
     - 577.0 to 669.3 (92.3)

In t1 each of the four drivers of the second cut drove 5 to 9 taps spread
over up to 290 by 230 um, with up to 158 ps of wire and 183 ps of slew at
the farthest tap, so the taps' inputs spread from 458 to 631 ps at SS. The
region trees of t2 took the top's registers to a spread of 34.1 ps.

Hung on the trunk's stop in the channel (t3, final1), u_slice0's pin came
110 ps early at SS and took that in delay buffers, while u_slice3's branch
is mostly wire. At FF the cells gain more than the wires, and u_slice0's
pin came 26.8 ps ahead of u_slice3's (233.0 against 259.8 ps), so the
block's sinks spread over 104.6 ps there. With every slice on the junction
the two pairs of branches match in wire and cell, and the slice pins stay
within 6.6 ps at FF.

5 Results
=========

The table compares main's tree with the committed one (final4, commit
8196269, ``make top-cts-again THREADS=3`` and ``make top-tree-report
THREADS=3``). Slack and hold buffers come from the flow's own report in
post_cts.tcl (derates on, SS and FF).

.. list-table::
   :header-rows: 1

   * - Figure
     - Main's tree
     - Own tree
   * - Top registers at SS
     - 673.1 to 944.7 ps (free 673.1 to 869.8, gated 719.9 to 944.7)
     - 603.9 to 642.0 ps (free 607.5 to 642.0, gated 603.9 to 633.8)
   * - Memory clock pins at SS
     - 701.2 to 768.5 ps
     - 613.3 to 635.7 ps
   * - Slice pins at SS
     - 355.2 to 437.0 ps
     - 337.5 to 339.6 ps
   * - All sinks at SS (spread)
     - 594.6 to 944.7 ps (350.1)
     - 577.0 to 669.3 ps (92.3)
   * - All sinks at FF (spread)
     - 406.0 to 583.4 ps (177.4)
     - 429.2 to 513.7 ps (84.5)
   * - All sinks at TT (spread)
     - 477.5 to 709.7 ps (232.2)
     - 480.7 to 565.9 ps (85.2)
   * - Port registers at SS, against the top registers' mean
     - 683.2 to 927.7 ps against 748.1 ps, worst +179.7 ps
     - 606.9 to 634.9 ps against 620.0 ps, worst +14.9 ps
   * - Worst port register against the mean at FF and TT
     - +116.1 and +136.5 ps
     - +24.7 and +20.3 ps
   * - clk pins over 60 ps of slew at TT
     - 1,101 of 12,630 (worst 372.0 ps)
     - 0 (worst 25.4 ps)
   * - Buffers below clk
     - 404 and 289 dummy loads
     - 1,228, of them 152 delay buffers
   * - Flow's setup before repair, WNS / TNS
     - -833.1 ps / -227.4 ns
     - -778.1 ps / -185.5 ns
   * - Flow's setup after repair, WNS / TNS
     - -999.6 ps / -363.8 ns
     - -797.4 ps / -149.3 ns
   * - Hold after repair, hold buffers
     - +5.2 ps, 352
     - +6.0 ps, 63
   * - Cells, cell area, SLVT (``make check-slvt LEVEL=htc`` on the tree's database)
     - 92,529, 13,684.9 um2, 9.87%
     - 93,356, 14,007.7 um2, 11.52%
   * - Tree stage on 3 threads
     - 7 min 50 s
     - 8 min 35 s

The latest top register's clock path on the new tree at SS::

    clktree_trunk_0                  BUFx24 (  2.3,   6.2)  in   7.4  slew  22.9  out  32.9  fanout  1
    clktree_trunk_1                  BUFx24 (111.7,   6.2)  in  52.3  slew  64.2  out  84.7  fanout  1
    clktree_trunk_2                  BUFx24 (221.2,   6.2)  in 104.3  slew  65.7  out 137.0  fanout  1
    clktree_trunk_3                  BUFx24 (221.2, 119.9)  in 158.6  slew  71.6  out 192.6  fanout  1
    clktree_junction                 BUFx24 (218.3, 261.6)  in 224.8  slew 104.7  out 265.0  fanout  5
    clktree_root                     BUFx24 (218.3, 261.4)  in 268.9  slew  41.5  out 305.0  fanout  6
    clktree_strip1_level2_0_branch_0 BUFx24 (221.2, 229.2)  in 328.9  slew  92.7  out 364.7  fanout  1
    clktree_strip1_level2_0          BUFx24 (233.2, 120.2)  in 387.9  slew  77.4  out 426.8  fanout  3
    clktree_strip1_level1_2          BUFx24 (370.8, 120.4)  in 458.4  slew 107.5  out 495.9  fanout  4
    clkpad_2520275                   BUFx4  (391.6, 120.2)  in 499.6  slew  29.7  out 525.3  fanout  1
    clkpad_12020370                  BUFx4  (388.5, 121.0)  in 525.5  slew  14.5  out 549.8  fanout  1
    clktree_strip1_tap6              BUFx24 (385.5, 120.2)  in 550.3  slew  16.5  out 578.2  fanout 14
    clktree_gate_202                 BUFx4  (396.5, 119.6)  in 582.5  slew  31.7  out 614.4  fanout  1
    clktree_leaf_453                 BUFx24 (375.0, 119.6)  in 616.7  slew  25.2  out 641.3  fanout  8

6 Not run and open
==================

- The insertion limit of 595 ps is missed by the slices' registers, whose
  latest comes at 669.3 ps at SS, the slice adding up to 329.7 ps behind
  its pin. The pin of u_slice3 lies 628 um from the port by any path, and
  on the M5 estimate the trunk's BUFx24 stages cost about 0.5 ps a micron,
  so no slice pin comes much before 330 ps at SS. Within the plan's budget
  of 250 ps for the slice's tree, the slices' registers would come by about
  590 ps. The plan's trunk on M7 and M6, whose resistance is 35 to 40%
  below M5's, was not built: the tree stage estimates every clock net as
  M5, and no route was run. As a what-if, the committed tree was read once
  at SS with every clock net estimated as M7 (a copy of tree_report.tcl
  outside the repository): u_slice0's and u_slice3's pins then come at
  272.8 ps and their registers by 602.5 ps, so even a trunk wholly on M7
  would leave the slices' registers about 8 ps over the limit with the
  slice's present views. That tree was not balanced again for M7 (the pins
  of u_slice1 and u_slice2 came 10.8 ps later, and the block's sinks
  spread over 101.0 ps).
- The slices' views are those of the routed slice, whose tree differs from
  the slice's present one, and the top's tree is balanced to their arcs.
- Sign-off's clocks check (port skew and clock slew) was not run on these
  trees, and neither were ``make check-clocks LEVEL=htc`` or the flat
  timing, which need a routed top. The port registers of the tree report
  are those at either end of a timed port path (193); sign-off's count of
  164 is its own and was not compared.
- reg_clk is built by the tree builder as before, and 41 of its 88 clock
  pins are over 60 ps of slew at SS (84.7 ps), none at TT, as on main.
- The gate copies and SLVT clock gates at the top were not run through the
  scan shift simulation, gatesim, equivalence or the bench.
- Global routing may lengthen the trunk's and branches' nets, which carry
  up to 142.9 ps of slew at SS on the estimate.
- The flow's hold repair after the tree takes setup from -778.1 to -797.4
  ps, as it took main's from -833.1 to -999.6 ps. The worst setup endpoint
  is still u_slice3/test_mode.
