============================================
Slice rtl check: merged and copied registers
============================================

The rtl check of signoff 1.6d compares the slice's netlist with the RTL
register by register. On the final netlist of the slice built from
191a180 it fails, while equiv (final netlist against synth.v), bench and
coverage pass. The same RTL and synthesized netlist pass the check, and
every database of that build from global placement on fails it. Two kinds of flops have no
partner of their own name on the other side: the banks' valid flags,
which synthesis merges into a read-select copy, and the read queues'
pointer copies that the memory passes add. Each bank now drives its
valid flags from its first copy, and the read queues' arrays are mapped
to flops before those passes run. The scanned slice at global placement
then passes, with 14,006 of 14,006 registers paired.

1 Cause
=======

The check reported the following on the final netlist of 191a180, and the
same on an unplaced database made from that netlist (final.v)::

    FAIL  rtl          5 of 6 items passed, 217 s
      fail registers: 1214 of 13988 registers' next states differ from the RTL: dep_data[0], ...
      note: 50 registers of the RTL have no partner: u_output_fifo.g_cell[0].write_select[2], ...
      note: 30 registers of the final netlist have no partner: _16623_, _16624_, _16625_, _16626_,
            g_read_queue[0].u_read_queue.count[0] and 25 more

Two groups in those lists have no flop of the same name on the other side.
The table below gives them as they stand in the synthesized netlist.

.. list-table::
   :header-rows: 1

   * - Registers
     - In the RTL
     - In the netlist
   * - ``g_bank[*].u_bank.departure_data_valid``, ``writeback_data_valid``
     - 24 flops with the next state of ``g_read[*].select_departure`` and
       ``select_writeback``
     - none: merged into ``g_read[1]`` of each bank
   * - pointer copies of ``g_read_queue[*].u_read_queue.read_pointer``
     - none
     - ``_16623_`` to ``_16626_``, with the pointer's own next state
       (``_16626_`` and ``read_pointer[1]`` share their D net)

The copies come from the read queues' entry arrays, the slice's only
memories. memory_dff takes the read pointer into the array's read port,
and memory_map gives that port a pointer of its own, whose wires have no
name. The other names in the lists are paired by name, and they appear
because the failure spreads from these two groups. ``write_select``,
``read_select`` (printed as its alias ``read_next``), ``count`` and
``read_pointer`` feed back on themselves and read the flags or the
copies, and they are listed without partner. ``access_read``,
``access_write``, ``writeback_row``, the output FIFO's entries, the output
stage and ``dep_data`` are listed as differing.

The check pairs both groups on the synthesized netlist, so neither the
alias ``read_next`` nor the kept select modules stop it. The run on each
database of the 191a180 build is given below. The floorplan database has
its scan flops before the chains are stitched, with their scan pins open,
so its figure says nothing of the pairing.

.. list-table::
   :header-rows: 1

   * - Netlist (191a180)
     - Result
     - Registers that differ
     - No partner (RTL, netlist)
     - Time
   * - synth.v, ``make slice-synth-db THREADS=2``
     - PASS, 6 of 6
     - none of 14,471
     - 0, 0
     - 218 s
   * - 2_floorplan.odb (scan pins open)
     - FAIL, 5 of 6
     - 14,006 of 14,010
     - 24, 0
     - 175 s
   * - 3_3_place_gp.odb (chains stitched)
     - FAIL, 5 of 6
     - 1,216 of 13,990
     - 47, 27
     - 189 s
   * - 3_place.odb
     - FAIL, 5 of 6
     - 1,216 of 13,990
     - 47, 27
     - 194 s
   * - final.v (unplaced database)
     - FAIL, 5 of 6
     - 1,214 of 13,988
     - 50, 30
     - 217 s

Every run is ``signoff run signoff/htc_slice.toml -D variant=NAME --only
rtl -j 2`` with the database in build/htc_slice/NAME. The synthesized
netlist of 32fa09c has the same merged flags and the same four unnamed
copies, and the whole slice run of 32fa09c passed rtl in 2,857 s
(runs/2026-12-26-slice-route-tree.rst). What in the newer layout keeps the
check from pairing them was not found. Between synthesis and global
placement the flow swaps every flop for a scan flop, runs the
floorplan's repair (unbuffer, sizeup, swap, vt_swap) and stitches the
chains, and these steps were not tried apart.

2 Fix
=====

The bank's valid flags are now the first read-select copy
(``copy_departure[0]``, ``copy_writeback[0]`` in rtl/htc_slice_bank.sv).
The RTL loses the two flops per bank that synthesis removed anyway, and
the function is unchanged. flow/htc_slice/synth.tcl maps the slice's
arrays to flops at canonicalization (``memory_collect``, ``memory_map``),
as the top's synthesis does, so the entries keep their names and the
pointer has no copy. No register is listed as retimed, because none is
moved.

``make slice-synth-db`` writes the synthesized netlist as an unplaced
database in build/htc_slice/synth for ``-D variant=synth``.

3 Results
=========

The runs after the fix are those of commit 620b34d, which differs from the
branch's last commit in comments alone. They used the same check and
options as above and are listed below.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
     - Registers
     - Time
   * - synth.v, ``make slice-synth-db THREADS=2``
     - PASS, 6 of 6
     - 14,006 of 14,006 proved
     - 83 s
   * - 3_3_place_gp.odb, ``make slice-gp THREADS=2``
     - PASS, 6 of 6
     - 14,006 of 14,006 proved
     - 87 s

The check's lines for the placed and scanned slice::

    PASS  rtl          6 of 6 items passed, 87 s
            note: compared only with scan_en = 0, test_mode = 0

Synthesis gives 58,204 cells in place of 58,207 (``grep -c ASAP7`` on
synth.v), and 14,006 flops in place of 14,010, all of them named. ABC maps
the changed banks differently, so about 800 AO222x2 cells of the banks
are RVT where they were LVT, and about 200 OA21x2 cells of the top module
the other way. The scan stitch at global placement makes 24 chains, the
longest of 584 flops.

The slice's bench (``signoff run signoff/htc_slice.toml --only
lock,design,bench -j 2``) passes 15 of 15 items in 110 s, and the top's
(``signoff run signoff/htc.toml --only lock,design,bench -j 2``) 16 of 16
in 100 s, both at 4227301. Their figures are those of main: 1.0 cell
enqueued and 0.9415 dequeued a cycle, 0.5 writeback and 0.4695 prefetch
blocks a cycle, a dequeue latency of 8 cycles.

4 Not checked
=============

The fix was not routed, and no timing was run on it, so the effect of
the cells that ABC now chooses on setup is not known. The check ran on the
globally placed slice, not on a final netlist, and gatesim, equiv and
mutants were not run.
