===========================================
Slice rtl check: the read pointer's copies
===========================================

The rtl check of signoff 1.6d compares the slice's netlist with the RTL
register by register. On the final netlist of the slice built from
191a180 it fails, while equiv (final netlist against synth.v), bench and
coverage pass. The same RTL and synthesized netlist pass the check, and
every database of that build from global placement on fails it. The
cause is a copy of each read queue's pointer that the synthesis
script's memory passes add without a name. The slice's synthesis now
maps the read queues' arrays to flops before those passes run, and the
scanned slice at global placement passes. The RTL is unchanged.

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
   * - copies of ``g_read_queue[*].u_read_queue.read_pointer``
     - none
     - ``_16623_`` to ``_16626_``, with the pointer's own next state
       (``_16626_`` and ``read_pointer[1]`` share their D net)

The copies come from the read queues' entry arrays, the slice's only
memories. memory_dff takes the read pointer into the array's read port
(its log reads ``merged address FF to cell``), and memory_map gives that
port a pointer of its own, whose wires have no name. The other names in
the lists have a flop of their own name on the other side, and they
appear because the failure spreads. ``write_select``, ``read_select``
(printed as its alias ``read_next``), ``count`` and ``read_pointer`` feed
back on themselves and depend on the copies, directly or through the
flags, and they are listed without partner. ``access_read``,
``access_write``, ``writeback_row``, the output FIFO's entries, the
output stage and ``dep_data`` are listed as differing.

The check pairs both groups on the synthesized netlist, so neither the
alias ``read_next`` nor the kept select modules stop it. The run on each
database of the 191a180 build is listed below. The floorplan database
has its scan flops before the chains are stitched, with their scan pins
open, so its figure says nothing of the pairing.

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
rtl -j 2`` with the database in build/htc_slice/NAME. Between synthesis
and global placement the flow swaps every flop for a scan flop, runs the
floorplan's repair (unbuffer, sizeup, swap, vt_swap) and stitches the
chains, and these steps were not tried apart. The synthesized netlist of
32fa09c has the same four unnamed copies and the same merged flags, and
the whole slice run of 32fa09c passed rtl in 2,857 s
(runs/2026-12-26-slice-route-tree.rst). What in the newer layout keeps the
check from pairing the copies was not found.

2 Fix
=====

flow/htc_slice/synth.tcl maps the slice's arrays to flops at
canonicalization (``memory_collect``, ``memory_map``), as the top's
synthesis does. The entries keep their names and the pointer has no
copy. The merged valid flags stay as they are, because the check pairs
them once the copies are gone. No register is listed as retimed, because
none is moved.

``make slice-synth-db`` writes the synthesized netlist as an unplaced
database in build/htc_slice/synth for ``-D variant=synth``.

A first fix also drove each bank's valid flags from its first
read-select copy in the RTL (620b34d), so that nothing was merged. It
passed as well (14,006 of 14,006 registers at global placement, 87 s),
but it changed the RTL and ABC's mapping of every bank, and it was
withdrawn in 5cf8607 once the synthesis change alone had passed.

3 Results
=========

The runs on the fix of 5cf8607 used the same check and options as above,
and the branch's later commits change comments and documents alone.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
     - Registers
     - Time
   * - synth.v, ``make slice-synth-db THREADS=2``
     - PASS, 6 of 6
     - 14,090 of 14,090 proved
     - 89 s
   * - 3_3_place_gp.odb, ``make slice-gp THREADS=2``
     - PASS, 6 of 6
     - 14,090 of 14,090 proved
     - 94 s

The check's lines for the placed and scanned slice::

    PASS  rtl          6 of 6 items passed, 94 s
            note: compared only with scan_en = 0, test_mode = 0

Synthesis gives 58,208 cells in place of 58,207 (``grep -c ASAP7`` on
synth.v), and 14,006 flops in place of 14,010, all of them named. ABC maps
the top module and banks 8 and 9 differently. About 200 OA21x2 and 80
AO32x1 cells of the top module are LVT where they were RVT, 132 AO222x2
cells of bank 8 are LVT in place of RVT, and in bank 9 169 go the other
way, with 66 AO22 cells at x1 in place of x2. The other ten banks are
mapped as on main. The scan stitch at global placement makes 24 chains,
the longest of 584 flops.

With the RTL unchanged the bench was not run again. With the first fix
(RTL of 4227301) the slice's bench (``signoff run
signoff/htc_slice.toml --only lock,design,bench -j 2``) passed 15 of 15
items in 110 s and the top's (``signoff run signoff/htc.toml --only
lock,design,bench -j 2``) 16 of 16 in 100 s, with main's figures.

4 Not checked
=============

The fix was not routed, and no timing was run on it, so the effect of
the cells that ABC now chooses on setup is not known. The check ran on
the globally placed slice, not on a final netlist, and gatesim, equiv
and mutants were not run.
