=====================================================
Slice clock slew and the clock gates' trees
=====================================================

The whole sign-off of the routed slice (signoff 1.6d, commit acf3c84, base
revision) failed the clock-pin slew limit at TT and the Liberty slew limit
at SS::

    slew/func/TT  fail  142.82 ps (at most 60), u_output_fifo.g_cell[0].g_entry[0].value[10]$_DFF_P_/CLK; 26 of 13954 pins over
    slew/func/SS  fail  155 pins over; worst u_output_fifo.g_cell[0].g_entry[3].value[10]$_DFF_P_/SI 0.5009 ns (at most 0.32),
                        u_departure_gate.u_icg/ENA 0.4924 ns (at most 0.32)

The routed database of that run was read in an OpenROAD session of its own
with its SPEF, the RVT, LVT and SLVT Liberty of the corner and the bank's
typical view. It gives the same clock figures as sign-off (142.8 ps, 26
pins). The bank views are typical only, so every figure below is an
estimate.

Cause
=====

The tree builder clusters sinks under leaf buffers only on a clock net with
more than 200 of them. Every clock gate's net has 128 registers (output
FIFO, arrival and fill buffers, departure register) or 136 (bank staging
entries), so its registers hang directly on the last buffers of an H-tree,
which stand at the tree's branch points and not at their sinks. Where a
branch point fell on a bank, its buffer was moved beside the bank. The four
last buffers of output FIFO entry ``g_cell[0].g_entry[0]`` stand together
at x = 358 um, east of bank 10, while their registers lie west of bank 9
and above the banks, up to 112 um away.

The slowest leaf nets of the routed slice are listed below.

.. list-table::
   :header-rows: 1

   * - Leaf net (driver BUFx24 in each)
     - Sinks
     - Routed wire (um)
     - Slew at TT (ps)
   * - ``clknet_4_4_0`` of output FIFO entry 0 of cell 0
     - 6
     - 135 (M3 87, M2 41)
     - 142.8
   * - ``clknet_4_0_0`` of entry 3 of cell 0
     - 4
     - 110 (M3 84, M2 20)
     - 93.6
   * - ``clknet_4_10_0`` of entry 2 of cell 0
     - 11
     - 93 (M3 45, M2 43)
     - 86.0
   * - ``clknet_4_4_0`` of entry 2 of cell 0
     - 6
     - 133 (M5 73, M6 38)
     - 73.0
   * - ``clknet_leaf_39_clk_regs``, with bank 11's clock pin
     - 14
     - 75 (M2 33, M3 21, M4 20)
     - 66.6
   * - ``clknet_leaf_32_clk_regs``, with bank 8's clock pin
     - 19
     - 58 (M2 30, M3 20)
     - 65.7

Over all 1,623 leaf nets, the 1,508 whose pins span at most 35 um (half
perimeter, driver included) have at most 41.6 ps, and the 49 that span more
than 50 um reach 142.8 ps. The layers that the router chose decide the rest,
as the two nets of entries 0 and 2 show. The two free-register leaves that
fail each carry a bank clock pin, which flow/lib/post_cts.tcl had joined to
the nearest leaf. That pin takes 25 fF, as much as about 40 flops, and
raises the driver's own slew (27 to 35 ps on the twelve leaves with a bank
pin, 10 to 25 ps on all others).

Fix
===

Two steps were added to flow/lib/post_cts.tcl ahead of the clock trim. Each
bank clock pin is driven by a copy of the nearest leaf driver, placed beside
it on the same input net. Then flow/lib/clock_leaves.tcl splits every leaf
net whose pins span more than ``HTC_CLOCK_LEAF_SPAN_UM`` (35 um) into
groups that fit the span, by halving along the longer side. The group
nearest the driver stays on it, and every other group gets a copy of the
driver at its centre, on the driver's input net. A copy keeps the tree's
depth. A BUFx12 in series was tried first, on a copy of the tree of the
routed slice, and made the moved sinks 35 ps later at TT (446 against
412 ps), which the trim would then have added to every other branch.

Results
=======

Both runs are ``make slice-cts THREADS=2`` on the same placement of
8d75ab5, one with the flow of 8d75ab5 (``HTC_CLOCK_LEAF_SPAN_UM=`` and the
post_cts.tcl of 8d75ab5) and one at 586ad92. The change was built twice,
before its comments were settled and at 586ad92, and the flow's log gives
the same database hash for both. The flow's global route (its step
5_1_grt, pin access and global route with no repair) was then run on each
tree, and both routed with no overflow (885,431 and 885,327 um). Each
database was read in sessions of its own, with placement parasitics, with
the parasitics of the flow's global route, and with those of a quicker
global route run in the same session (the slice's layer adjustments, clock
on M4 to M6, no pin access). SDC derates are taken off for the arrivals.

Both global-route estimates were first checked on the routed slice. On
that slice's own tree, the flow's global route reads 159.8 ps at TT with
32 pins over 60 ps and the global route of a session 135.0 ps with 41,
where the routed SPEF reads 142.8 ps with 26.

The table compares the two trees.

.. list-table::
   :header-rows: 1

   * - Figure
     - 8d75ab5
     - 586ad92
   * - Clock-pin slew at TT, placement parasitics (worst, pins over 60 ps)
     - 57.7 ps, 0
     - 39.5 ps, 0
   * - Clock-pin slew at TT, the flow's global route
     - 70.8 ps, 5
     - 39.1 ps, 0
   * - Clock-pin slew at SS, the flow's global route
     - 79.6 ps, 17
     - 44.3 ps, 0
   * - Clock-pin slew at TT, global route of the session
     - 94.2 ps, 9
     - 48.6 ps, 0
   * - Sink spread at SS and FF, placement parasitics (clock wires as M5)
     - 56.0, 61.5 ps
     - 50.7, 54.4 ps
   * - Sink spread at SS and FF, the flow's global route
     - 72.5, 71.4 ps
     - 60.9, 55.0 ps
   * - Sink spread at SS and FF, global route of the session
     - 63.7, 66.3 ps
     - 57.8, 47.6 ps
   * - Latest sink at SS, the flow's global route
     - 641.0 ps
     - 632.2 ps
   * - ``make check-clocks LEVEL=htc_slice``, skew at slow and fast
     - 199.5, 195.7 ps
     - 180.3, 179.7 ps
   * - Clock cells (tree, dummy loads, trims, copies)
     - 1,942, 446.0 um2
     - 2,224, 522.0 um2
   * - All cells
     - 67,886, 12,331.2 um2
     - 67,960, 12,395.0 um2
   * - Flow's setup after repair (WNS, TNS)
     - -89.3 ps, -29.22 ns
     - -88.5 ps, -24.98 ns
   * - Flow's hold after repair (worst)
     - -0.6 ps
     - +10.0 ps

Placement parasitics read the tree of 8d75ab5 under 60 ps as well, so
only the global routes tell the two apart. The change adds 129 copies on
86 of 1,637 leaf nets, 12 bank copies and 141 trim buffers (76.1 um2 in
all). The worst clock pin left is a bank's
own (``g_bank[4]``, 39.1 ps at TT on the flow's global route), and no
register pin is over 28 ps.

``make check-clocks LEVEL=htc_slice CHECK_STAGE=NAME SLICE_DB=FILE
CHECK_PARASITICS=estimated CHECK_CLOCKS=propagated`` read both databases
and fails skew on both. Its estimate gives every net the platform's signal
wire resistance, with no layer, which puts 143 ps at SS on one trunk net of
the tree of 8d75ab5 (``clkbuf_1_0_1_clk`` to a leaf 142 um away) and makes
the departure register the latest sink at 783.6 ps. The flow estimates
clock wires as M5, and the global routes put them on M4 to M6. They read
the spread as 48 to 73 ps.

Signal slew
===========

The 155 pins over the limit at SS lie on 19 nets of the routed slice. Every
one is a long net from a small driver. The flow repaired no slew after the
tree, and this change leaves them.

.. list-table::
   :header-rows: 1

   * - Nets
     - Driver
     - Wire (um)
     - Worst slew at SS (ps)
   * - 11 scan and data nets from register QN outputs (output FIFO, fill
       buffer, bank staging), fanout 2 or 3
     - SDFHx1
     - 86 to 120
     - 500.9
   * - ``departure_arrives`` to ``u_departure_gate.u_icg/ENA``
     - OR5x1
     - 186
     - 492.4
   * - ``departure_bank[11]`` and ``writeback_bank[9]``
     - AND5x2, AND3x1
     - 174, 96
     - 403.8
   * - 3 bank select nets, fanout 32
     - INVx1
     - 25 to 36
     - 350.3
   * - 2 input buffer nets, fanout 16
     - BUFx2
     - 147, 156
     - 344.6

Not run
=======

No detailed route and no sign-off ran on the new tree, so the routed clock
slew is not measured. The global-route figures were compared with a routed
SPEF on one layout only (the routed slice, see Results), where they came
within 20 ps of the worst routed slew. The
35 um span is taken from one routed slice. The flow's own repair at global
route (``SKIP_INCREMENTAL_REPAIR = 0``) is expected to take the signal
slews, which was not checked here.

The slice's latest sink at SS is 620 to 641 ps with placement (clock wires
as M5) and global-route parasitics, before and after the change, against a
block insertion limit of 595 ps that also holds the trunk (slice tree
budget 250 ps). The trim lifts every branch to within 50 ps of the latest
sink of its first round, which is 649.3 ps in both runs against 548.4 ps
on the tree of the routed slice. With all 391 trim buffers taken out of the
tree of 8d75ab5 in a session of its own, the flow's estimate at SS reads
463.2 to 649.3 ps with a median of 542.7 ps. The 1,242 sinks after 600 ps
all belong to bank staging entries behind their clock gates, and the 272
after 625 ps are the registers of two of them (entries 0 and 4 of bank 5).
Those two subtrees set the target that the trim lifts the rest of the slice
to. This was not changed here.
