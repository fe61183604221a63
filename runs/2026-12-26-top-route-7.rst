=====================================================================
Top on the slice with the test enable tree, through its detailed route
=====================================================================

The top ``htc`` was built from an empty build folder at 71ffd44 and
e98f651 (same RTL, constraints and flow): main's RTL of c1d645b with the
scan and test ports at a token 50 ps in func (a6dbcc4), the detailed
placement improvement after the tree's legalization (1d31988) and 30
rounds of rip-up and reroute in the global route (ed1e0e3). Its slice
views came from the tree database of the slice of
runs/2026-12-26-slice-route-5.rst (``make slice-views
SLICE_VIEW_DB=.../4_cts.odb``, so the slice's own tree is in its clock
arcs) for placement and the tree, and from that slice routed for the
global and detailed route. The run was ``make top-place top-cts
THREADS=4``, ``make top-grt THREADS=4``, then ``make top-final
THREADS=10`` with the flow's limit of iteration 0, beside the slice's
build, sign-off and ECO. The slice is its abstract and timing views and
the memories have typical views only, so every figure here is an
estimate.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Other figures
     - Time
   * - Synthesis (twice, as the flow does)
     - not timed
     - ``make top-synth``, then the flow's own netlist inside ``make top-place``
     - 8 and 13 min
   * - Placement repair
     - -674.0
     - TNS -247.9 ns
     - 19 min from the floorplan
   * - Bounded SLVT swap
     - -290.7
     - TNS -22.4 ns; 8,267 of 94,453 cells SLVT (8.75%)
     - 5 min
   * - Tree, its repair and the detailed improvement after it
     - -325.4
     - TNS -46.4 ns; 68 hold buffers, hold +6.8 ps; 260 balance buffers; HPWL -2.1% after the improvement
     - 13 min
   * - Global route on the tree-stage slice abstract (judged, not kept)
     - -431.1
     - 0 overflow; TNS -85.9 ns; hold -2.2 ps at SS
     - 14 min 25 s
   * - Global route on the routed slice's abstract
     - -495.8
     - total overflow 65 (M6 45, M4 16, M5 3, M2 1), 1,761,531 um; TNS -137.9 ns; hold -87.1 ps at SS
     - 36 min 28 s
   * - Detailed route, iteration 0
     - not timed
     - 70% with 64,531 violations at the last commit
     - started after 21:05 on 10 threads; pin access 2 min

The placement reads within 7.2 ps of a6dbcc4's in the tenth timing pass
(-283.5 ps, -17.2 ns on the older slice's views), and the global route
ends with 65 overflowing units against 420 on main's tree of c1d645b
(runs/2026-12-26-top-route-6.rst) and 684 before the route of
runs/2026-12-26-top-route-5.rst.

.. figure:: images/2026-12-26-top-route-7-placed.png

   Placed top (``make top-image``, placement density, reduced to 480
   pixels): the four slices and the memories full, the band's logic
   between ``u_slice1`` and ``u_slice2``.

Tree
====

``make top-tree-report THREADS=2`` on the tree database (placement
parasitics) reads at SS::

    top registers, free          9784  min   624.5  mean   641.8  max   656.0  spread   31.5
    top registers, gated         2808  min   622.3  mean   638.5  max   656.4  spread   34.1
    top memories                   45  min   633.2  mean   642.3  max   654.7  spread   21.6
    slice registers                 8  min   612.0  mean   656.2  max   700.5  spread   88.5
    all sinks                   12645  min   612.0  mean   641.1  max   700.5  spread   88.5
    Port registers against the top registers' mean of 641.1 ps: worst -17.5 ps at u_prefetch.tag_block[213]$_DFFE_PP_/CLK
    Clock pin slew at slow on clk: worst 29.0 ps at u_dequeue.u_block_state.linkvalid[163]$_SDFFE_PP0P_/CLK, 0 of 12637 pins over 60 ps
    Clock pin slew at slow on reg_clk: worst 80.8 ps at u_regs.req_wdata[10]$_DFFE_PP_/CLK, 41 of 88 pins over 60 ps

The slice pins are fed at 335.5 to 337.7 ps, and the slice's own tree
adds 276.5 to 362.9 ps behind its pin. Every sink of clk is within
88.5 ps, but the latest at 700.5 ps, over the insertion limit of 595 ps.
The register port's clock reg_clk has 41 of 88 clock pins over 60 ps of
slew at SS.

Global route
============

The route on the routed slice's abstract took 36 min against 14 min on
the tree-stage abstract, and its overflow lies on M6 and M4, where the
routed slice's M6 obstructions outside the top's keep-out are drawn on
the top. Its hold misses at SS (-87.1 ps) are in the dequeue's D3
registers (``u_dequeue.d3_drain``, ``d3_drain_index``, ``d3_valid``) and
the scan inputs of ``u_dequeue.u_nfb.entry_qid``; the route on the
tree-stage abstract had read -2.2 ps on the same tree, so the longer
routes round the slice's M6 shapes change the clock and data wires of
these registers. Which wires moved was not traced.

Logic checks
============

``signoff run signoff/htc.toml --only design,bench,coverage,mutants,size
-j 3`` on this build's synthesized netlist (signoff 1.6d, e98f651),
868 s::

    PASS  design       14 of 14 items passed
    OPEN  size         1 of 2 items passed
            fail cells: 74358 cells (at most 48000), buffers and ties aside; 32000 planned
    PASS  bench        16 of 16 items passed
    PASS  coverage     4 of 4 items passed
    PASS  mutants      2 of 2 items passed

The bench gives the same figures as main's earlier runs (dequeue 0.9415
and prefetch 0.4695 cells and blocks a cycle, latency 8 cycles).
Coverage reads 99.73% of lines (2,206 of 2,212) and 99.69% of branches
(954 of 957). The mutant draw catches 28 of 30 and 20 of 20 in control
logic, with the two survivors of the pending row
``mutants/htc/survivors``. The size check counts 74,358 cells against
72,599 on the netlist of 3b9780e (seventh timing pass); the eighth pass's
copies and decodes came in between (runs/2026-12-26-top-timing-9.rst),
and their share was not counted.

Detailed route
==============

``make top-final`` first moved the slices to the routed slice's abstract
(flow/htc/slice_abstract.tcl) and then started the detailed route with
the flow's limit of iteration 0. Its tenths came every 9 to 33 minutes, the later ones beside a run of .ci/run::

    Completing 10% with 13195 violations.
    Completing 20% with 18517 violations.
    Completing 30% with 26999 violations.
    Completing 40% with 43628 violations.
    Completing 50% with 47370 violations.
    Completing 60% with 59871 violations.
    Completing 70% with 64531 violations.

The iteration had not ended at the last commit, so the top has no
database, GDS or sign-off run from this build. Route-5's iteration 0
(runs/2026-12-26-top-route-5.rst) reached 56,550 violations at 90% from a
global route with 684 overflowing gcells.
