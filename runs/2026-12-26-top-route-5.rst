==========================================================
Top on the slice's own tree, routed through iteration 0
==========================================================

The top ``htc`` was built from an empty build folder on main at 1fb4e45
(the seventh timing pass's RTL, the per-layer route capacity, H-tree
buffers at most 100 um apart and the top grid drawn with the slices
covered). Its slice views came from the global route of the slice with
its own clock tree (``make slice-views`` on 5_1_grt.odb with
``SLICE_VIEW_TREE=1``), whose clock arcs run from 246.0 to 305.9 ps at
SS, so the top's tree fed the slices at 276 ps before the registers'
mean arrival. The run was ``make top-place top-cts top-grt THREADS=4``,
then ``make top-final THREADS=6`` with the flow's limit of iteration 0,
beside the slice's detailed route and sign-off run.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Other figures
     - Time
   * - Placement repair
     - -822.4
     - TNS -434.1 ns
     - 21 min from the floorplan
   * - Bounded SLVT swap
     - -536.2
     - TNS -63.9 ns; 8,964 of 90,813 cells SLVT (9.87%)
     - 8 min
   * - Tree and its repair
     - -891.2
     - 240 hold buffers for 539 endpoints; hold +5.2 ps (estimate)
     - 7 min 13 s
   * - Global route
     - -831.1
     - 684 overflowing gcells; hold -207.7 ps at SS
     - 6 min 7 s
   * - Detailed route, iteration 0
     - not timed
     - 69,999 violations; 1,342,052 um
     - 2 h 53 min on 6 threads, 18.4 GB peak

The placement's WNS equals the seventh pass's record (-530.6 ps on the
older slice's routed views) within its placement noise, and the tree
needed 240 hold buffers against 1,325 in runs/2026-12-26-top-congestion.rst,
whose slice views came from a slice without its own tree.

Global route
============

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M4             1450610        452516           31.19%             2 /  0 / 31
    M6             1252804        293562           23.43%             2 /  0 / 650
    M7             4884574        389942            7.98%             1 /  0 /  3
    Total         12083455       2302341           19.05%             5 /  0 / 684

``scripts/congestion_map.py`` with the boxes of the congestion record puts
every overflowing gcell but one over the west ends of u_slice1 (258
gcells, overflow 269) and u_slice2 (368, overflow 407), each without
capacity, as in runs/2026-12-26-top-congestion.rst (1,141 there). They
come from band logic in the west column beside those slices.

The worst setup paths at the global route are the register port's
crossing into ``u_regs`` (-831.1 ps, ``u_regs.pending`` and
``reg_rdata``), the slices' ``test_mode`` pins (-830.3 ps at u_slice3),
the ring table's addresses (-745.1 ps) and the reset synchronizers'
recovery at the slices (-518.7 ps). Hold misses by up to 207.7 ps on scan
inputs in ``u_dequeue.u_block_state``. On the worst of them the capture
register's leaf buffer ``clkbuf_leaf_82_clk`` is driven over a wire of
145.9 ps with a 440 ps slew, while the launch side's leaf net is short::

    clkbuf_5_3__f_clk/Y (BUFx12_ASAP7_75t_R)      64.2 fF   47.3   49.7   731.2
    clkbuf_leaf_82_clk/A                                     440.0  145.9   877.1
    clkbuf_leaf_82_clk/Y (BUFx12_ASAP7_75t_R)                52.5  134.6  1011.7
    u_dequeue.u_block_state.linkvalid[759]/CLK                       1.6  1013.3
    slack (VIOLATED)                                                       -207.7

The tree stage estimates clock wires on M5 and its repair read hold at
+5.2 ps, so the route of that leaf net, not its placement, added the
delay. Why the router lengthened it was not traced.

A repair pass on the global route's parasitics was tried on a copy of the
tree's database (``repair_design``, bounded ``repair_timing -setup`` and
``repair_timing -hold``, then an incremental route; 2 threads). The
design repair put 694 buffers on 267 nets over the slew limit in about
45 minutes, and hold repair then held the worst hold at -126.1 ps for over
an hour without progress. It was stopped after 2 h 11 min and is not in
the flow.

Detailed route
==============

.. figure:: images/2026-12-26-top-route-5.png

   Routed top (``make top-image TOP_IMAGE_STAGE=final``): M7 north-south
   over the slices, M6 east-west in the band.

The slices moved to the abstract of the slice's global-route database
before the route, as the flow does::

    Slices on the abstract of .../views/htc_slice.lef: 640 pins, 100457 obstructions

Pin access took 16 min 47 s. Iteration 0 then ran 2 h 33 min, in tenths
of 12 to 20 minutes, with the router's threads raised in priority from
its fifth tenth on::

    Completing 10% with 10914 violations.
    Completing 50% with 33153 violations.
    Completing 90% with 56550 violations.
    [INFO DRT-0199]   Number of violations = 69999.

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0   1445      0   1024      0    163      0    244      0
    EOL                  0   3012      0   1552      0   1171      0    180      0     34      0      9
    Metal Spacing      762   1719      0   3557      0   1271      0    206      0    119      0     38
    Recheck             13   5126      0   4123      0   1356      0    365      0    111      0     16
    Short               11   5971    351   2946     78   2517    100    944     31   1210     45    238
    eolKeepOut           0  15108      0   4973      0   6040      0   1196      0    489      0    135

The first tenth took 12 min 37 s against 48 min in
runs/2026-12-25-top-route-4.rst (9,866 overflowing gcells), and the whole
iteration 2 h 33 min against 1 h 54 min at d1d0336 (318 gcells, 43,960
violations). Iteration 0 is the flow's limit for the top
(TOP_ROUTE_END_ITERATION), so the GDS carries these violations.

Sign-off checks
===============

The layout and timing checks of sign-off were run on this top, from a
checkout of a850dde, whose top RTL, constraints and flow are the
layout's: ``signoff run signoff/htc.toml -j 8 --only placement,macros,
grid,structure,equiv,crossings,routing,parasitics,corners,slack,clocks,
electrical,sdc,constrained,exceptions,power,ir,lvs`` (signoff 1.6d).
Before it, the slices in the final database were moved to the routed
slice's abstract (flow/htc/slice_abstract.tcl), since the route had run
on the abstract of the slice's global-route database. The lines of the
checks that had ended, without the shift mode's repeats of the same
misses::

    PASS  placement    4 of 4 items passed, 103 s
    PASS  grid         7 of 7 items passed, 147 s
    PASS  structure    7 of 7 items passed, 147 s
    PASS  equiv        6 of 6 items passed, 194 s
    PASS  crossings    8 of 8 items passed, 198 s
    OPEN  lvs          1 of 3 items passed, 330 s
            fail gds/cells: 1 cells differ between the GDS and the database: htc_slice is not drawn as in its library
    PASS  macros       19 of 19 items passed, 532 s
    FAIL  power        4 of 5 items passed, 735 s
            fail pending/*: nothing fails under the pending row htc:power: remove the row
    PASS  parasitics   3 of 3 items passed, 873 s
    OPEN  electrical   1 of 13 items passed, 873 s
            fail slew/func/SS: 3618 pins over; worst _127119_/B2 0.9401 ns (at most 0.32), _109627_/B2 0.9399 ns (at most 0.32)
            fail capacitance/func/SS: 3 pins over; worst u_dequeue.u_block_state.linkvalid[1170]$_SDFFE_PP0P_/QN 56.28 fF (at most 46.08), ...
            fail slew/func/TT: 342 pins over; worst _127119_/B2 0.6305 ns (at most 0.32), _109627_/B2 0.6303 ns (at most 0.32)
            fail slew/func/FF: 114 pins over; worst wire7619/A 0.5891 ns (at most 0.32), _112434_/A2 0.5567 ns (at most 0.32)
    OPEN  slack        32 of 45 items passed, 877 s
            fail setup/func/SS: -0.87954 ns (at least 0), u_dequeue.g_link[1].u_links.u_macro/rdata_out[37] to u_dequeue.fwd_half_successor$_DFF_P_/D; ...
            fail output_setup/func/SS: -0.16158 ns (at least 0), u_slice3/scan_out[1] to scan_out[97]; 16 of 1250 endpoints miss, by 0.6686 ns in all
            fail hold/func/SS: -0.19241 ns (at least 0), u_dequeue.u_block_state.half[103]$_DFFE_PP_/QN to ...
            fail setup/func/TT: -0.35373 ns (at least 0), u_reset.g_phase[0].toggle$_SDFF_PP0_/QN to ...
            fail output_setup/func/TT: -0.013264 ns (at least 0), u_slice3/scan_out[1] to scan_out[97]; 1 of 1250 endpoints miss, by 0.01326 ns in all
            fail hold/func/TT: -0.20767 ns (at least 0), u_dequeue.u_block_state.half[103]$_DFFE_PP_/QN to ...
            fail setup/func/FF: -0.14962 ns (at least 0), u_reset.g_phase[0].toggle$_SDFF_PP0_/QN to ...
            fail hold/func/FF: -0.20817 ns (at least 0), u_dequeue.u_block_state.half[103]$_DFFE_PP_/QN to ...
            fail output_hold/func/FF: -0.000112 ns (at least 0), u_prefetch.hbm_rd_addr[1]$_SDFFE_PP0P_/QN to hbm_rd_addr[1]; 1 of 1249 endpoints miss, ...
    PASS  corners      11 of 11 items passed, 878 s
    OPEN  ir           0 of 2 items passed, 1280 s
            fail drop/VDD: 2.8939 % (at most 1.5), 20.3 mV at u_slice3 (221.265, 461.355)
            fail drop/VSS: 3.2129 % (at most 1.5), 22.5 mV at u_slice1 (221.265, 173.901)

The routing check passes 4 of its 45 items and lists 62,597 markers in
its violations file. The timing audit ended after 3,700 s::

    FAIL  exceptions   3 of 4 items passed, 3694 s
            fail pending/*: nothing fails under the pending row htc:exceptions: remove the row
    OPEN  clocks       11 of 16 items passed, 3694 s
            fail port_skew/func/SS/clk: 0.19788 ns (at most 0.0588), u_writeback.push_entry[2]$_DFF_P_/CLK at 0.854, mean 0.6561; ...
            fail slew/func/TT: 153.36 ps (at most 60), u_ring.hl_busy[960]$_SDFF_PP0_/CLK; 1430 of 12673 pins over
    FAIL  constrained  19 of 20 items passed, 3695 s
            fail pending/*: nothing fails under the pending row htc:constrained: remove the row
    FAIL  sdc          21 of 22 items passed, 3700 s
            fail pending/*: nothing fails under the pending row htc:sdc: remove the row
    SIGNOFF FAIL htc-base (not signed off): 8 passed; failed: power, sdc, constrained, exceptions; open: routing, ir, lvs, ...

Power, sdc, constrained and exceptions pass on this top, and fail only
because their pending rows were still listed; those rows are removed.
The clock check's port skew (197.9 ps at SS against 58.8 ps, 99 of 164
port registers) and clock slew at TT (153.4 ps against 60 ps on 1,430
pins) stay open.

Setup at SS is -879.5 ps on 1,967 endpoints (309 ns in all), worst from
a link table's read data in the dequeue unit, and -353.7 ps at TT. Hold
misses by up to 208.2 ps on 1,320 endpoints at FF, on the scan inputs
that the global route had already shown. Of the output ports only
``scan_out[97]`` and 15 others miss, by up to 161.6 ps, under the half
period that the constraints of this commit give them in func mode. Slew
is over the limit on 3,618 pins at SS. Power passes; the run's instance
table sums to 88.1 mW for the top's own cells, and each slice counts
with the 81.39 mW of its own run (estimate: memories at their stated
power). The static drop is 2.89% on VDD and 3.21% on VSS against 1.5%,
at the slices' centres, where the slice's own drop is counted.

The LVS item that fails is the top's GDS, in which the flow had drawn
``htc_slice`` as an empty cell: sign-off holds each cell of the GDS to
its library's layout. The flow now merges the slice's GDS into the top's
(flow/htc/config.mk, ADDITIONAL_GDS). The GDS of this top was written
again that way (``do-gds``, 52 s; the cell then holds 884,999 shapes), and
``signoff run signoff/htc.toml -j 2 --only lvs`` was run on it.

::

    OPEN  lvs          6 of 7 items passed, 1878 s
            fail shorts: 2822 shorts: _004116_ to _033982_ to _047304_ to _047305_, ... VDD to VSS to _000024_ to _000155_, ...
            note: traced to their pins, and not checked inside: htc_slice

The slice's cell now passes, and the shorts are the detailed route's,
VDD to VSS among them.

Not run and open
================

- The top is routed through iteration 0 alone, so routing, LVS and DRC
  cannot pass on it. DRC was not run.
- Setup, hold, slew and the static drop are open under their rows in
  signoff/pending. The global route's repair pass that was tried is not
  in the flow, and the top's flow has no repair after its tree.
- The flat timing and clock checks of the project (``make
  check-flat-timing``, ``make check-clocks LEVEL=htc``) were not run on
  this top, and neither were gatesim, rtl, mutants or coverage on its
  netlist.
- This top predates the west column's hold in global placement and the
  merged slice GDS, which main took after it was built.
