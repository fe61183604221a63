==================================================================
Slice of 212abf5's RTL signed after an ECO with SLVT: SIGNOFF PASS
==================================================================

The routed slice of 212abf5's RTL (built at 434384e,
runs/2026-12-27-rtl-faults.rst) missed setup at sign-off by 12.4 ps on 7
endpoints, all of them port paths from ``wb_ready`` into the read selects of
the output FIFO's cell-1 side. Its ECO had sized cells with RVT and LVT
only and stopped at -11.1 ps in its own report.

Cause
=====

The budget leaves 301 ps inside the slice for the pop. Sign-off's worst path
(timing/func/SS/setup.rpt) spends it on three LVT buffers, a long wire and
the two gates of the late select::

    0.8400    1.1633 v input external delay
    0.0236    1.1930 v input847/Y (BUFx12f_ASAP7_75t_L)
    0.0349    1.2279 v load_slew6723/Y (BUFx16f_ASAP7_75t_L)
    0.0755    1.3034 v wire6722/Y (BUFx16f_ASAP7_75t_L)
    0.0633    1.3668 v u_output_fifo.g_cell[1].u_read_select/_21_/Y (AND2x4_ASAP7_75t_L)
    0.0288    1.3955 v u_output_fifo.g_cell[1].u_read_select/_22_/Y (AO21x2_ASAP7_75t_L)
                                        -0.0124   slack (VIOLATED)

The capture flop is clocked 45 ps ahead of the registers' mean arrival, to
which the port budget refers. The ECO keeps every routed net, so it could
not buffer or move this net, and the slice's dont-use list barred SLVT.

Fix
===

``flow/lib/eco_timing.tcl`` now frees SLVT for the setup repair alone when
``HTC_ECO_SLVT`` is 1, which the slice's settings set (b1a63c0). The
level's other dont-use patterns still bar the SLVT flops, clock gates and
small cells, and SLVT is barred again before hold repair. A swap keeps the
cell's footprint and pins, so the nets keep their routes.

``make slice-eco THREADS=6`` ran on the same routed database (36 min). Setup
repair resized 64 cells with 5 pin swaps, and hold repair inserted 156
buffers. The first route session stopped with DRT-1231 on
``g_bank[5].u_bank/g_entry[0].shift_data[8]/SE``; the second went 1,438,
142, 99, 7, 7 and 0 violations in 10 min 53 s.

The table gives the ECO's own report (flow mode with HTC_ROUTED=1).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup WNS at SS (ps)
     - -25.4
     - 11.9
   * - Setup TNS (ps)
     - -97.8
     - 0.0
   * - Setup endpoints failing
     - 9
     - 0
   * - Hold WNS at FF (ps)
     - -10.3
     - 8.4
   * - Hold endpoints failing
     - 39
     - 0
   * - Slew and cap failing pins
     - 0
     - 0
   * - Routing violations
     - 0
     - 0

Sign-off
========

``signoff run signoff/htc_slice.toml -j 6 --record`` (signoff 1.6d, commit
4a58220, 27 min 44 s)::

    SIGNOFF PASS htc_slice-base: 27 passed; not applicable: frozen, antenna,
      rebuilt, levels, goals, faults, record

Setup slack is +10.4 ps and hold +8.4 ps (0.010426 and 0.008356 ns in
runs/signoff.csv), with power at 84.5 mW. Slack rests on typical-only bank
views. The first run of this database failed its slack check only because
the pending row ``htc_slice:slack`` no longer had a miss under it. That run
was stopped, the row was removed, and the run was started again.

The project's own checks on the same database::

    FIGURE insertion_min_slow                 283.6        ps
    FIGURE insertion_max_slow                 349.1        ps
    FIGURE skew_slow                          65.5         ps
    FIGURE skew_fast                          69.8         ps
    FIGURE slvt_cells_pct                     2.82         %
    FIGURE utilization_pct                    55.71        %
    FAIL   utilization_pct                    55.71% of the core less macros and halos (45% to 55%, base)
    SCAN SHIFT PASS: 24 chains, 1232 shift cycles, icarus

Clocks, SLVT and scan pass. Utilization misses on the routed database: the
placed database reads 51.08% (60,367 cells) and passes, and the routed one
before the ECO already read 55.64%, so the tree, the repairs and the hold
buffers add 4.6 points to the larger output FIFO of this RTL. The miss
stands in ``signoff/pending`` as ``check-utilization/htc_slice``.

The picture is runs/images/2026-12-27-slice-eco-slvt.png.

Not done
========

The top has not been built on this slice's views. The fault mends and the
dequeue's timing work of the same day change only the top's RTL.
