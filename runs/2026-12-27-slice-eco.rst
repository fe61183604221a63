=====================================================
Slice signed after the post-route ECO: SIGNOFF PASS
=====================================================

The slice of 38df529's RTL was built again from an empty folder
(``make slice-final THREADS=4``, commit 29cd069), repaired by the scripted
post-route ECO (``make slice-eco THREADS=6``) and signed (``signoff run
signoff/htc_slice.toml -j 6 --record``, signoff 1.6d, commit dc07a23)::

    SIGNOFF PASS htc_slice-base: 27 passed; not applicable: frozen, antenna,
      rebuilt, levels, goals, faults, record

The slice RTL of that commit differs from 38df529's only in one named wire
for Icarus (rtl and equivalence pass). It is not the slice RTL of 212abf5,
whose writeback output FIFO holds more beats; that RTL is not yet laid out.

Route
=====

Placement, tree and route repeated those of runs/2026-12-27-slice-route-6.rst
at 4 threads: the detailed route went 40,498, 9,878, 8,720, 379, 6 and 0
violations (1 h 3 min, 14.0 GB), so sign-off before the ECO would read the
same -20.0 ps setup and -3.2 ps hold. The flow's ``finish`` then started the
chain again from synthesis, because a merge into the work tree had changed
rtl/htc_slice.sv; it was stopped, and the routed database was finished with
``make slice-finish``.

ECO
===

Two changes came first (29cd069). The ECO reads the slice's constraints with
``HTC_ROUTED=1``, which drops the 30 ps early ``scan_in`` arrival that the
tree's and global route's hold repair use, so its report now reads what
sign-off reads (hold -3.1 ps on 6 endpoints against sign-off's -3.2 ps on
6). A DRT-1231 stop of the detailed route now ends the session, and make
routes again in a new one with that pin's net unrouted; the stage fails if
any violation is left. Before them, the same repair had ended with 55
violations after a second route in the failed session.

The repair sized 52 cells (20 up, 32 in threshold voltage), swapped pins on
14 and inserted 107 hold buffers. The first route session stopped with
DRT-1231 on ``g_bank[5].u_bank/g_entry[0].shift_data[53]/SE``; the second
went 1,351, 70, 40 and 0 violations in 8 min 22 s. The whole ECO took
34 minutes.

.. list-table::
   :header-rows: 1

   * - Figure (flow mode with HTC_ROUTED=1)
     - Before
     - After
   * - Setup WNS at SS (ps)
     - -20.0
     - 4.5
   * - Setup TNS (ps)
     - -74.8
     - 0.0
   * - Setup endpoints failing
     - 7
     - 0
   * - Hold WNS at FF (ps)
     - -3.1
     - 10.0
   * - Hold endpoints failing
     - 6
     - 0
   * - Slew and cap failing pins
     - 0
     - 0
   * - Routing violations
     - 0
     - 0

Sign-off
========

Every check passed in 22 min 31 s at -j 6, beside a new slice's flow and a
top synthesis. Setup slack +4.2 ps and hold +10.0 ps (0.004219 and
0.010007 ns in runs/signoff.csv), power 83.7 mW, 61,184 timed endpoints.
Slack rests on typical-only bank views. The first sign-off run of this
slice failed its slack check only because the pending row
``htc_slice:slack`` no longer had a miss under it; that run was stopped,
the row was removed and the run started again.

The project's own checks on the same database pass::

    FIGURE insertion_min_slow                 302.4        ps
    FIGURE insertion_max_slow                 379.4        ps
    FIGURE skew_slow                          76.9         ps
    FIGURE skew_fast                          60.0         ps
    FIGURE slvt_cells_pct                     2.38         %
    FIGURE utilization_pct                    54.07        %
    SCAN SHIFT PASS: 24 chains, 1200 shift cycles, icarus

The picture is runs/images/2026-12-27-slice-eco.png.

Not done
========

The top has not been built on this slice's views. The slice RTL of
212abf5 was laid out and signed after this run, with slack open
(runs/2026-12-27-rtl-faults.rst).
