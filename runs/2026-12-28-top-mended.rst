=====================================================================
Top on the mended RTL: dequeue timing pass and the close flags placed
=====================================================================

The top ``htc`` was placed with ``make top-place THREADS=4`` and reported
with ``make top-report``. The mended RTL read the routed slice's views of
4a58220 (abstract and Liberty at SS, TT and FF, written one corner a session
after the slice's SLVT ECO, runs/2026-12-27-slice-eco-slvt.rst), and the
dequeue pass the views that the slice build of 434384e had written. Timing is setup in func mode
at SS with 5% OCV, placement parasitics and ideal clocks, from the placed
database after the repair rounds and the bounded SLVT swap. The SRAM views
are typical only and the slice is an abstract, so every slack here is an
estimate.

Dequeue pass
============

On main's RTL of 931bd7d the top placed at -482.0 ps (TNS -56.1 ns), and on
its tree the worst path ran from a head-table read through a daisy chain of
22 slew buffers (a net of over 100 loads) into ``u_dequeue.d3_linkvalid``;
the next families all started at ``u_dequeue.fwd_tags_moved``. Four commits
changed only ``rtl/htc_dequeue.sv`` and ``rtl/htc_nfb.sv``:

- 7ee6059: the head table's flag lookup is split at the D3 register. D2 ends
  at the 16 half and 16 linkvalid columns of the head's word, and D3 picks
  the bit. Both forwarded-tag outcomes are reduced before their select.
- 7c92ee4: the new-first-block buffer's slot flags are registers, set on push
  and cleared when the head departs; the close slot is picked one-hot, and
  the buffer's count is formed ahead with the push selecting last.
- f23e2aa: the successor flag lookup is split the same way, the drain pick is
  one-hot from registered masks, and the lookahead's liveness is registered.
- e76eed1: the decision is formed without the filled test, and the written
  lane, the commit and the moved flags are built both ways, with
  ``head_filled`` selecting last.

Each restructure carries an assertion against its former form
(``a_split_flag_pick``, ``a_entry_valid``, ``a_close_pick``,
``a_drain_pick``, ``a_look_live``, ``a_filled_pick``), and each of them
failed the bench when broken on purpose in a copy of the RTL. The fixed
dequeue latency is unchanged (``bench_deq_latency_cycles=8``). The top gains
143 flops.

The table gives each placement of this pass, on main's RTL with the
dequeue's commits alone.

.. list-table::
   :header-rows: 1

   * - RTL
     - WNS (ps)
     - TNS (ns)
     - Dequeue WNS (ps)
     - Dequeue failing endpoints
   * - 931bd7d (main)
     - -482.0
     - -56.1
     - -491.7 (tree)
     - not counted
   * - 7c92ee4
     - -263.3
     - -28.9
     - -185.2
     - 88
   * - f23e2aa
     - -273.2
     - -42.7
     - -183.8
     - 134
   * - e76eed1
     - -151.4
     - -4.03
     - -115.1
     - 21

f23e2aa mended six dequeue families and still came out worse overall,
because other units placed differently with no change to their RTL. Part of
the last step is therefore placement noise, and each figure is one run.

Mended RTL
==========

The close copies of runs/2026-12-27-closes-under-load.rst (three more
``fakeregfile_128x64``, 1,024 ``closed`` flags and their two lookups) and
the dequeue pass were merged (6242326, the RTL of 002e1fd). The bench
passes 16 of 16, coverage passes and mutants catch 29 of 30 and 19 of 20
in control logic (``signoff run signoff/htc.toml -j 4 --only
lock,design,bench,coverage,mutants``, commit 002e1fd, 14 min 7 s).

Its first placement read -779.3 ps after the repair rounds and -388.4 ps
(TNS -44.4 ns) after the SLVT swap, with 99,162 cells and 11.82% SLVT. The
worst endpoint was the new ``u_enqueue.c2_closed``::

    Startpoint: u_replenish.clear_held_qid[2]$_DFF_P_
    ...
      30.7  132.3 v wire17727/Y (BUFx3_ASAP7_75t_SL)
    ...
      30.6  273.7 v load_slew17722/Y (BUFx3_ASAP7_75t_SL)
      44.8  321.1 v _104611_/Y (AND2x2_ASAP7_75t_SL)
    ...
            -388.4   slack (VIOLATED)

Synthesis had merged the close stage's queue register ``c1_qid`` with the
replenish unit's register of the same ring value, and placement put that
flop near the replenish unit, about 300 um east of the flags, so the path
crossed the band through nine buffers before its first gate. ``c2_qid``
had no flop of its own either. Both are now kept (aa087b8). The synthesized
top then has 87,888 cells and 13,576 flops, and its 24 top chains hold at
most 585 flops.

The table gives both placements of the mended RTL (``make top-place
THREADS=4`` and ``make top-report``).

.. list-table::
   :header-rows: 1

   * - RTL
     - After repair (ps)
     - After SLVT swap (ps)
     - TNS (ns)
     - Hold at FF (ps)
     - Cells, SLVT
   * - 6242326
     - -779.3
     - -388.4
     - -44.4
     - not reported
     - 99,162, 11.82%
   * - ac1ecf8 (aa087b8 on main)
     - -733.3
     - -378.5
     - -38.2
     - -0.3
     - 97,826, 10.64%

The close flag path fell to -162.8 ps. The dequeue's families are worst
again, led by ``u_dequeue.d3_half_column`` (-378.5 ps),
``fwd_queue_filled`` and ``fwd_queue_tags`` (-359.3 ps) and
``d3_linkvalid_column`` (-331.4 ps), where the dequeue pass alone had left
them at -115.1 ps. The head table's read still drives the column select of
the 1,536 half and linkvalid flags, which is a net of over a hundred loads
behind a daisy chain of 12 slew buffers and long wires. With 22 macros in
the band, the logic columns between them narrow from about 9.4 to 5.1 um
(design review K3), and the 5,300 cells of the flags and copies take room
that the dequeue's flags had used. The picture,
runs/images/2026-12-28-top-mended-placed.png, shows the band full on both
sides of its macro row.

The trial global route of ``make top-report`` reads an overflow of 754,497
on this top, against 52,351 on the dequeue pass alone, but the two are not
comparable. That route reads the slices' own abstract, and the global
router copies a block's obstructions below its top layer onto the top layer
(flow/htc/slice_route_view.tcl gives the flow's own route view for this).
The views of this run come from the slice of 4a58220 after its SLVT ECO,
while the dequeue pass read the views that the slice build of 434384e had
written, and the M7 capacity that the router saw fell from 2,962,338 to
1,158,862 between them. The flow's own global route (``make top-grt``)
reads the route view instead.

Tree
====

``make top-cts-again THREADS=4`` on that placement (17 min 46 s, slow and
fast corners loaded) inserted 342 buffers in the design repair, 86 in the
setup repair and 664 hold buffers. ``make top-tree-report`` on the tree's
database, with placement parasitics (estimates)::

    Corner slow    setup wns    -522.3 tns    -110158.5   hold wns    -86.9 tns    -4776.9
    Corner fast    setup wns     -17.7 tns        -18.5   hold wns    -85.6 tns   -11208.4
    ... after the setup and hold repair
    Corner slow    setup wns    -463.3 tns     -77495.0   hold wns     17.0 tns        0.0
    Corner fast    setup wns      -8.5 tns         -8.5   hold wns     -0.2 tns       -0.2

    top registers, free         11022  min   628.7  mean   654.6  max   673.6  spread   44.9
    top memories                   54  min   635.5  mean   655.9  max   673.9  spread   38.4
    all sinks                   13538  min   614.6  mean   653.6  max   695.9  spread   81.3

Every sink is clocked over the 595 ps insertion limit, as on the earlier
tops, and the tree's setup repair leaves the dequeue's flag lookups worst.

Not done
========

``make top-grt THREADS=6`` on the tree's database (the flow's global route
on the slice route view, with its congestion rounds) started at 01:14 UTC
and had not ended after 67 minutes, where the tops of
runs/2026-12-27-top-corners.rst took 31. It was stopped with the session,
so no overflow figure is recorded, and the band's routability with 22
macros (design review K3) is still unmeasured. No detailed route, GDS, DRC
or whole sign-off was run on this top.
