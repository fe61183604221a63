=====================================================================
Slice of 98f8848's RTL: wb_ready's registers at the pin, leaves of 24
=====================================================================

The slice ``htc_slice`` of main's RTL at 98f8848 (the writeback read
threshold of runs/2026-12-28-writeback-slots.rst) was built from an empty
folder with ``make signoff-slice THREADS=4 SIGNOFF_THREADS=4``, the thread
counts that ``make signoff`` takes by default. Its whole sign-off run
failed three items that ``signoff/pending`` does not hold, with the same
figures, to the last digit, as a clean checkout of 98f8848 gives on other
machines::

    fail setup/func/SS: -0.035342 ns (at least 0), wb_ready to u_output_fifo.g_cell[0].read_select[3]$_DFF_P_/D; 5 of 31202 endpoints miss, by 0.07659 ns in all
    fail slew/func/TT: 71.969 ps (at most 60), u_arrival_buffer.g_entry[3].value[6]$_DFF_P_/CLK; 12 of 14397 pins over
    fail slew/shift/TT: 71.969 ps (at most 60), u_arrival_buffer.g_entry[3].value[6]$_DFF_P_/CLK; 12 of 14397 pins over

The record check compares a run with runs/signoff.csv, which held the
figures of the slice of 212abf5's RTL, so the setup slack and the 60,181
synthesized cells (58,396 recorded) lie outside its bounds too. This run
was stopped in its mutants, before the record check had printed. Timing rests on typical-only
bank views, so every slack and slew figure here is an estimate.

Causes
======

Setup from wb_ready
-------------------

The port's budget of 840 ps leaves about 300 ps inside the slice for the
pop. On the tree database of that build the placer had put the output
FIFO's read pointers and the stage's ``valid`` and ``next_cell`` registers
at x = 264 to 321 um, y = 91 to 95 um, with the ``wb_ready`` pin at
x = 425 um, y = 50.6 um: each read pointer bit selects 128 entry bits
across the FIFO, whose entries span x = 252 to 421 um, and those loads
pulled the register away from the pin. The post-route ECO (sizing and
threshold-voltage swaps only, so that every net keeps its route) took the
slice from -61.9 ps to -35.3 ps at SS in its own report, with the five
``wb_ready`` endpoints left.

Clock slew at TT
----------------

The failing pins hang on one leaf of arrival buffer entry 3, 32 registers
in a column about 10 um wide and 22 um tall (half perimeter 32.3 um) with
its BUFx24 in the middle, among the leaves of the other arrival buffer
entries. The fill buffer's entries stand in the same kind of column at the
east edge. On the global route of the same build, timed at TT in a session
of its own with the route's parasitics, 12 leaves of 27 or 32 registers
read 54 to 83 ps at their registers while their drivers' own output slew
was 13 to 22 ps, so the wire's resistance on M2 and M3 sets the slew, not
the driver. The leaf of entry 3 read 83.0 ps there and 72.0 ps in sign-off.

Fixes
=====

1. ``flow/htc_slice/place.tcl`` puts the output stage's control registers
   behind ``wb_ready`` (both FIFOs' read pointers and lap bits with their
   select modules, and the stage's ``valid`` and ``next_cell`` with theirs,
   48 cells) in a region of 8 by 8 um, 2 um inside the core's east edge and
   centred on the pin, for global placement. The region is released before
   detailed placement, as the bank regions are. The read pointers' own
   loads are register-to-register paths with a whole cycle.
2. ``flow/htc_slice/config.mk`` sets ``HTC_TREE_LEAF_SINKS`` to 24: a
   128-register entry now gets six leaves of 21 or 22 and a bank staging
   entry six of 22 or 23, where 32 gave four of 32 and five of 27 or 28.
   The tree has 893 leaf buffers and 672 clock gate copies, against 853 and
   652.

Each fix was judged at the tree and the global route before the detailed
route: the box alone (run A, same flow otherwise) and both fixes (run B,
from run A's placement, which the box alone decides).

Results
=======

Every build ran on 4 threads. The flow's figures are its own reports at SS
(the ECO's rows time the port paths as sign-off does).

.. list-table::
   :header-rows: 1

   * - Figure
     - 98f8848 as it was
     - Box alone (A)
     - Box and leaves of 24 (B)
   * - Read pointers' place (um)
     - x 264 to 321, y 91 to 95
     - x 413 to 415, y 49 to 54
     - as A
   * - Setup WNS / TNS after the tree's repair (flow)
     - -74.1 ps / -1,007 ps
     - 0.0 / 0.0
     - 0.0 / 0.0
   * - Worst clock pin slew at TT, global route (estimate)
     - 83.0 ps, 158 pins over 45 ps
     - 57.4 ps
     - 46.8 ps, 16 pins over 40 ps
   * - Setup WNS before the ECO
     - -61.9 ps, 68 endpoints
     - -33.0 ps, 15 endpoints
     - -41.1 ps, 14 endpoints
   * - Setup WNS after the ECO
     - -35.3 ps, 5 endpoints
     - +25.7 ps
     - +24.7 ps
   * - Hold WNS at FF after the ECO
     - +9.8 ps
     - +10.0 ps
     - +10.0 ps

The worst path before the ECO in A and B is no longer a port path: it runs
from a bank's read select through the read crossbar's chain of AO221 gates
over six banks into the output stage's data word, which the ECO's sizing
and SLVT swaps then close.

Sign-off
========

Run B's routed database after its ECO (``make slice-final THREADS=4``: the
detailed route went 45,831, 12,296, 11,024, 549, 24, 1, 1 and 0
violations in iterations 0 to 7, the ECO route clean on its
second session after a DRT-1231 stop on
``g_bank[5].u_bank/g_entry[2].shift_data[6]/SE``), then ``make
slice-views THREADS=4`` and ``signoff run signoff/htc_slice.toml -j 12 -D
variant=base --record`` (signoff 1.6d, commit 468387d, 17 min 36 s)::

    SIGNOFF PASS htc_slice-base: 27 passed; not applicable: frozen, antenna,
      rebuilt, levels, goals, faults, record
    pass setup/func/SS: 0.024722 ns (at least 0), g_bank[1].u_bank/g_read[0].select_entry[2]$_DFF_P_/QN to u_output_fifo.data[31]$_DFF_P_/D
    pass hold/func/FF: 0.009963 ns (at least 0), u_output_fifo.data[92]$_DFF_P_/QN to u_output_fifo.data[90]$_DFF_P_/SI
    pass slew/func/TT: 44.954 ps (at most 60), g_bank[11].u_bank/g_entry[2].shift_data[92]$_DFF_P_/CLK; 0 of 14397 pins over
    pass all (mutants): 93.333 % (at least 85), 28 of 30 caught (1 set aside)

The run wrote runs/signoff.csv: 60,181 synthesized cells, setup +24.7 ps,
hold +10.0 ps, 11,887.4 um2 of cells, 764,965 um of wire and 85.36 mW.

The project's own checks on the same database::

    FIGURE insertion_min_slow                 280.1        ps
    FIGURE insertion_max_slow                 353.0        ps
    FIGURE skew_slow                          72.9         ps
    FIGURE skew_fast                          71.7         ps
    FIGURE slvt_cells_pct                     2.98         %
    FIGURE utilization_pct                    55.96        %
    FAIL   utilization_pct                    55.96% of the core less macros and halos (45% to 55%, base)
    SCAN SHIFT PASS: 24 chains, 1232 shift cycles, icarus

Clocks, SLVT and scan pass. Utilization misses on the routed database as
it did on the slice of 212abf5's RTL (55.71%); the placed database reads
51.08% (60,761 cells, ``CHECK_STAGE=placed``) and passes. The miss stands
in ``signoff/pending`` as ``check-utilization/htc_slice``.

Run A's ECO ended at +25.7 ps, but with three pins over the slew limit at
SS (its own report), and its whole sign-off run, started as a fallback,
failed electrical on them (0.3233 ns against 0.32 at
``g_bank[3].u_bank/_6877_/B``) and was stopped before its end.

The picture is runs/images/2026-12-29-slice-ready-leaves.png.

Not done
========

The top has not been built on this slice. Run B started from run A's
placement files, so its placement was not made again in B's own folder; a
build from an empty folder (``make signoff-slice``) makes the same
placement, since placement does not read the leaf setting. The whole run
of the build as it was (base column) was stopped in its mutants, so its
mutants and record checks did not print.
