=========================================
Top clock tree: clusters, buffers and taps
=========================================

The top's tree was built again on the repaired placement of the top of
47b6d9a (RTL and flow of main, ``make top-cts THREADS=5``), with the slice's
views of that top, by ``make top-cts-again THREADS=2 HTC_POST_CTS_REPAIR=0``
on the commits named below. Each tree was read with ``make
top-tree-report`` (flow/htc/tree_report.tcl), which times the tree's
database at SS and FF with placement parasitics, the clock on M5 and the
SDC's derates taken off. A slice's registers are taken at its pin's
arrival plus the view's shortest and longest clock tree arcs (492.5 and
571.4 ps at SS, 288.9 and 353.6 ps at FF). Every figure rests on the
slice's abstract, the memories' typical views and placement parasitics, so
it is an estimate. No global route was run on these trees.

1 Starting tree
===============

On the tree of 47b6d9a the builder chose leaf clusters of 10 registers
within 50 um, which gave 974 leaf buffers under an H-tree of 7 levels, 832
dummy loads and 11 to 12 buffers from the root. The H-tree is built of
BUFx8, repeated every 40 to 50 um, at 45 to 55 ps a stage at SS. The wire
from the southwest port to the root in the band carries the three buffers
that placement put on it (``wire19659`` to ``wire19657``), and it reaches
the root at 264 ps at SS in run 1, whose entry wire is the same. The clock
gates hang on their nearest leaf, so their registers come one gate delay
(about 100 ps at SS) after the free ones.

2 Runs
======

The table gives each run's change and its figures at SS. Insertion is the
range of clock arrivals over every sink on ``clk`` (top registers,
memories and the slices' registers), and skew is its spread. WNS is that
of post_cts.tcl once the slices are placed on the tree, before repair,
with the SDC's derates. Run 0 is the database of 47b6d9a, with its repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Insertion min / max (ps)
     - Skew (ps)
     - Clock buffers
     - Hold buffers
     - WNS after the tree (ps)
   * - 0
     - 47b6d9a
     - none
     - 784.9 / 1,062.8
     - 277.9
     - 1,238 and 832 dummy loads
     - 479
     - -1,164.0 (-1,136.8 after repair)
   * - 1
     - ecf57a1
     - clusters of up to 30 registers within 100 um
     - 734.8 / 1,055.2
     - 320.5
     - 410 and 41 dummy loads
     - not run
     - -1,138.1
   * - 2
     - run 1 with its post_cts.tcl changed
     - clock gates on the leaf's driving net, a slice tap, slices at the
       middle of their arcs
     - 798.8 / 1,080.3
     - 281.5
     - 410 and 41 dummy loads
     - not run
     - -1,212.4
   * - 3
     - run 1 with its config.mk and post_cts.tcl changed
     - BUFx12 alone, a slice tap, slices at the middle of their arcs, reach
       400 um
     - 916.8 / 1,280.7
     - 364.0
     - 410 and 41 dummy loads
     - not run
     - -1,136.5
   * - 4
     - 6703e9d
     - run 1 with BUFx12 alone, a slice tap, slices at the middle of their
       arcs
     - 760.8 / 1,030.4
     - 269.6
     - 410 and 41 dummy loads, and the slice tap
     - not run
     - -1,136.3

Runs 2 and 3 were built from uncommitted files, whose changes are given
in the table and in section 3. In run 0 the sinks' figures come from the
first version of the report, which did not yet split the gated registers
from the free ones, and its slices' registers are reckoned from their pins
and the arcs.

The next table splits the sinks of each run at SS (ps).

.. list-table::
   :header-rows: 1

   * - Run
     - Free registers
     - Gated registers
     - Memories
     - Slice pins (u_slice0 to u_slice3)
   * - 0
     - 812.4 to 1,062.8 with the gated ones
     -
     - 876.4 to 960.4
     - 292.4, 323.3, 439.8, 468.8
   * - 1
     - 808.9 to 968.6
     - 875.6 to 1,043.5
     - 847.5 to 914.8
     - 242.2, 338.7, 454.8, 483.9
   * - 2
     - 800.0 to 1,080.3
     - 814.3 to 1,077.3
     - 838.8 to 962.0
     - 306.2, 354.0, 428.1, 459.0
   * - 3
     - 1,032.8 to 1,201.3
     - 1,097.6 to 1,280.7
     - 1,075.6 to 1,132.7
     - 465.1, 424.2, 524.0, 686.7
   * - 4
     - 760.8 to 929.3
     - 825.6 to 1,008.7
     - 803.5 to 860.7
     - 306.2, 354.0, 428.1, 459.0

3 Findings
==========

Larger clusters removed two levels of the H-tree, two thirds of its
buffers and nearly all dummy loads. The top registers' latest arrival fell
by 19 ps only, because the gated registers, 2,808 of 12,643, come about
100 ps after the free ones and set it. The skew grew, since u_slice0 took
an earlier net of the entry wire and its registers came 50 ps earlier. The
gated registers and the far slices set the skew. On the present entry wire
no slice pin came earlier than 242 ps at SS (u_slice0 in run 1), and the
slice's own tree adds 492.5 to 571.4 ps, so the slices' registers come at
735 ps or later. The specification's insertion of 595 ps cannot be met
with the slice's present tree unless a slice's pin gets the clock within
24 ps of the port.

Clock gates on the net that drives their nearest leaf (run 2) made the
gated registers' mean 32 ps earlier, but they loaded the last H-tree
level with up to 35 pins and their wires. The leaf buffers' input slew
rose to 481 ps, the free registers' latest arrival grew by 112 ps, and
the change was withdrawn.

The slice tap (a BUFx24 amid the slices' clock pins on the root's input
net) brought u_slice2 and u_slice3 25 to 27 ps earlier in run 2. With a
reach of 400 um (run 3) the slice buffers moved instead onto the entry
wire's nets, whose slew rose to 632 ps. The root's input then came 247 ps
later and the free registers' mean 225 ps later, and the tap was left
unused and removed. The reach stays at 200 um.

BUFx12 alone for the H-tree (run 3) took the root's output to the last
branch in 374 ps, against 427 ps with BUFx8 in run 1, in the same 8
stages.

4 Flow as committed
===================

The flow keeps the clusters of run 1, the BUFx12 tree and the slice tap,
and places the slices so that their registers straddle the top's mean (run
4). Against run 0, which had its repair, the latest top register comes 54
ps earlier at SS (1,008.7 against 1,062.8 ps) and the spread over all
sinks falls from 277.9 to 269.6 ps. At FF the sinks come at 465.5 to 671.8
ps (206.3 ps). The slices' pins come at 306.2, 354.0, 428.1 and 459.0 ps
at SS, and u_slice3's registers are the latest sinks::

    top registers, free          9835  min   760.8  mean   812.0  max   929.3  spread  168.5
    top registers, gated         2808  min   825.6  mean   913.8  max  1008.7  spread  183.1
    slice registers                 8  min   798.8  mean   918.8  max  1030.4  spread  231.6

The latest top register's path at SS runs through the three entry
buffers (root input at 266.3 ps), the root (354.8 ps), 8 BUFx12 stages
to the last branch (726.2 ps), a BUFx24 that the builder's wire repair
added, the leaf buffer on 40 pins (874.5 ps) and an ICGx2 on 11
registers (987.6 ps). ``report_clock_skew`` gives 628.4 ps of setup skew
at SS on this tree, because it takes the slice's pin (299.9 ps) as the
target without the slice's own tree.

5 Open
======

The tree of run 4 was built once more with its repair
(``make top-cts-again THREADS=2`` on 6703e9d). It gave the same slice pins
and WNS before repair, but it was stopped after 20 minutes in setup repair, at iteration
800 with a WNS of -1,114.3 ps, before hold repair began. The hold buffers
and the WNS after repair of the new trees are therefore not known.

The insertion limit of 595 ps and the skew limit of 100 ps are not met on
any tree. The entry wire's three buffers were to be resized to BUFx24 in
clock.tcl, but the walk from the port found none of them (0 resized),
and the cause was not found, so the change is left out. The per-net
trunk with ``clock_tree_synthesis -clk_nets`` from the port to the band,
the gated registers' delay and the hold repair on the new trees were not
run. No tree was routed, and the figures were not compared with flat
timing.
