=================================================
Top timing: ninth pass, the eighth on main's flow
=================================================

The ten RTL changes of the eighth pass (runs/2026-12-26-top-timing-8.rst)
were taken onto main of 191a180 in their own order, without the scan
ports' zero func budget of 8893f1a, which sign-off's sdc check rejects.
Main's constraints, with the half-period func budget on the scan ports,
and main's flow, which holds the west edge column to 10% in global
placement (flow/htc/post_global_place.tcl), are read by every run here.
The commits of the eighth pass map to these:

.. list-table::
   :header-rows: 1

   * - Eighth pass
     - This branch
     - Item
   * - a7a722e
     - 0747c35
     - 1, ring table read from candidate queues
   * - 336f033
     - 72afe40
     - 2, issue credits copy
   * - 1537c42
     - 86f682d
     - 3, S0 group selects
   * - 2655109
     - 7d0c579
     - 4, D2 flag lookup sources
   * - ad890be
     - 95f0ece
     - 5, ring busy row
   * - 0f80c53
     - f8c10d9
     - 6, defer store matches
   * - 92cfc96
     - e9ac4b4
     - 7, head table read from candidate queues
   * - abcefac
     - 011aeda
     - 8, D3 successor decode
   * - 064ae17
     - ef9255b
     - 9, issue copies for the tag compares
   * - d27e7b5
     - d038ea6
     - 10, late link copy

The block top was placed with ``make top-place THREADS=2`` and reported
with ``make top-report THREADS=2`` in worktrees of its own, on one copy of
the routed slice's views of runs/2026-12-26-slice-route-tree.rst (abstract
and Liberty at SS, TT and FF). These are not the views of the eighth pass,
so its figures do not compare with the ones here. Timing is setup in func
mode at SS with 5% OCV and 35 ps uncertainty, from ``find_timing_paths``
on the placed database (after the repair rounds and the SLVT swap) with
placement parasitics and ideal clocks, in a session of its own that reads
the committed ``constraints/htc.sdc``. The failing endpoints are sorted
into the groups of the eighth pass by a short script outside the
repository. The SRAM views are typical only and the slice is an abstract,
so every slack here is an estimate.

Logic checks
============

On the branch head (60bad4f, whose RTL is that of d038ea6),
``signoff run signoff/htc.toml --only lock,design,bench -j 2`` passes:
lock 2 of 2, design 14 of 14 and bench 16 of 16 in 118 s, with the same
figures as main::

    figures: bench_enq_cells_per_cycle=1 bench_deq_cells_per_cycle=0.9415
      bench_wb_blocks_per_cycle=0.5 bench_pf_blocks_per_cycle=0.4695
      bench_cycles=5753 bench_deq_latency_cycles=8

``signoff run signoff/htc.toml --only mutants -j 2`` passes on 60bad4f in
2,171 s, beside two placements: 28 of 30 caught and 20 of 20 in control
logic. The two survivors are those of the pending row
``mutants/htc/survivors``, which are taken as equivalent at the ports of
``htc`` there:

- ``rtl/htc_word_fifo.sv:162``, bit 18 of ``tail_entry[k]`` stuck at 1,
  in the logic of ``u_writeback.u_fifo.incoming``
- ``rtl/htc_replenish_pick.sv:53``, ``u_replenish.u_pick.top[4]`` stuck
  at 1 in ``level[g] & top``

No mutant of this draw falls in the lines that the ten changes added, so
the draw says nothing of their select logic.

``make top-synth-db THREADS=2`` and ``signoff run signoff/htc.toml -D
variant=synth --only rtl -j 2`` on the synthesized netlist of 60bad4f pass
7 of 8 items in 1,187 s, as in the eighth pass. The eighth item is the
pending row ``htc:rtl``, under which nothing fails any more. 8 of 43,283
compare points rest on 20,000 random cycles (``u_ring.defer_older``), as
before. Synthesis took 15 min 52 s.

Placement
=========

Main at 191a180 was placed first, then 95f0ece (items 1 to 5, as ad890be
in the eighth pass) and the branch head 60bad4f (items 1 to 10). Cells
count standard cells with the placement's buffers, without tap cells, as
the swap counts them, and the SLVT share is the swap's own count.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Cells
     - SLVT share
   * - 191a180
     - main, baseline
     - -533.4
     - -54.4
     - 566
     - 91,435
     - 9.77%
   * - 95f0ece
     - items 1 to 5
     - -494.1
     - -77.2
     - 754
     - 93,220
     - 9.90%
   * - 60bad4f
     - items 1 to 10
     - -494.0
     - -54.7
     - 491
     - 95,171
     - 8.22%

Main's constraints give the scan ports half the period in func mode, so
on every placement here the north slice's scan outputs fail by about
-494 ps (``scan_out[97]`` from ``u_slice3/scan_out[1]``) and set the WNS
of both RTL commits. On the head the slice's pin switches at 504.5 ps, and
with the port buffer (x 375 um, y 406 um) and the wire to the south edge
the port is reached at 1,047.0 ps, where the budget ends at about 553 ps
(1,176 - 35 - 588). These 79 endpoints
(``scan_out`` and the scan inputs of ``u_slice3``) stay apart from the RTL
and are set aside in the next table:

.. list-table::
   :header-rows: 1

   * - Commit
     - Internal WNS (ps)
     - Internal TNS (ns)
     - Internal failing endpoints
     - Scan port WNS (ps)
     - Scan port TNS (ns)
   * - 191a180
     - -533.4
     - -41.3
     - 487
     - -493.9
     - -13.1
   * - 95f0ece
     - -360.1
     - -63.9
     - 675
     - -494.1
     - -13.3
   * - 60bad4f
     - -298.4
     - -41.3
     - 412
     - -494.0
     - -13.4
