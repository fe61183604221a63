==========================================
Top timing: tenth pass, scan budget in func
==========================================

The block top ``htc`` was placed with ``make top-place THREADS=3`` and
reported with ``make top-report THREADS=3`` in a worktree of its own, on
one copy of the routed slice's views of runs/2026-12-26-slice-route-3.rst
(abstract and Liberty at SS, TT and FF, main 191a180). The RTL at the start
is main's of c1d645b, which equals that of 011aeda in the ninth pass.
Timing is setup in func mode at SS with 5% OCV and 35 ps uncertainty, from
``find_timing_paths`` on the placed database (after the repair rounds and
the SLVT swap) with placement parasitics and ideal clocks, in a session of
its own that reads the committed ``constraints/htc.sdc``. The failing
endpoints are sorted into the groups of the ninth pass by a short script
outside the repository, with the scan ports in a group of their own. The
SRAM views are typical only and the slice is an abstract, so every slack
here is an estimate.

Scan and test ports in func mode
================================

Main's constraints gave ``scan_en``, ``test_mode``, ``scan_in`` and
``scan_out`` half the period in func mode (588 ps), and on the placements
of the ninth pass ``scan_out[97]`` from ``u_slice3`` set the WNS at
-441.7 ps and worse. A budget of 0 fails sign-off's sdc check, which wants
every timed port's maximum above 0. In func mode the tester holds
``scan_en``, ``test_mode`` and ``scan_in`` static and does not sample
``scan_out``, so no data crosses these ports at the functional period. They
now take a token 50 ps (a6dbcc4), in the constraints, in sign-off's own
entry for the scan ports in func mode and in the specification (Timing
budgets), where the slices' 400 ps on their scan pins is split as 50 ps
outside the top and 350 ps for the top's port buffer and run between the
south edge and the slice. ``scan_en`` and ``test_mode`` are also held by
case analysis in func mode, so their budget times nothing there.

``signoff run signoff/htc.toml --early build/ref011aeda/placed.odb -j 2
--out build/so_early`` on a6dbcc4, with a copy of the ninth pass's placed
database of 011aeda (main's RTL), passes sdc 21 of 21, constrained 19 of 19
and exceptions 3 of 3 in 448 s, beside lock and the taps. The constraints as
read in each mode (``write_sdc`` in OpenROAD on the same database, main's
SDC against a6dbcc4's) are the same in ``shift`` line for line. In ``func``
they differ in 242 lines, the ``-max`` delays of the 122 scan and test
inputs and the 120 scan outputs, from 588 to 50 ps.

Read on that database without placing again, the new budget takes every
scan endpoint off the failing list:

.. list-table::
   :header-rows: 1

   * - Figure
     - 588 ps (ninth pass, 011aeda)
     - 50 ps (a6dbcc4, same database)
   * - WNS (ps)
     - -441.7
     - -242.9
   * - TNS (ns)
     - -28.9
     - -16.3
   * - Failing endpoints
     - 308
     - 230
   * - Worst scan output slack (ps)
     - -441.7
     - +124.4

Placement
=========

Cells count standard cells with the placement's buffers, without tap
cells, as the swap counts them, and the SLVT share is the swap's own count.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Cells
     - SLVT share
   * - a6dbcc4
     - scan and test ports at 50 ps in func
     - -283.5
     - -17.2
     - 202
     - 93,913
     - 8.55%

On the placement of a6dbcc4 no scan endpoint fails. The worst scan output
is ``scan_out[119]`` at +25.0 ps: the slice's pin switches at 421.1 ps and
the port buffer beside ``u_slice3`` (x 416 um, y 406 um) and the wire to
the south edge bring it to the port at 1,066.0 ps, against 1,091 ps
(1,176 - 35 - 50). The top's run takes 644.9 ps of the 350 ps that the
slice's budget leaves it, so the two levels' budgets still do not close on
their own, and the port passes on the slice's early arrival. Against the
same RTL read on the ninth pass's database (-242.9 ps, -16.3 ns, 230), the
new placement is 40.6 ps worse in WNS and fails 28 fewer endpoints. The
repair reads the new budget too, so one placement cannot part the effect
of the constraints from the placer's response to them.

.. list-table::
   :header-rows: 1

   * - Group (end)
     - a6dbcc4 (ps, endpoints)
   * - D2 flag lookups (``d3_half``, ``d3_linkvalid``)
     - -283.5, 2
   * - D3 forwarded state
     - -107.7, 13
   * - D1 head table address
     - -13.3, 8
   * - new-first-block buffer
     - -64.3, 4
   * - D3 decision registers
     - -200.7, 86
   * - free list
     - -49.3, 3
   * - ring table address and write data
     - -194.7, 45
   * - ring, other flops
     - -156.3, 17
   * - replenish group maxima and pick
     - -12.6, 2
   * - enqueue
     - -87.2, 20
   * - other (clock gate enables)
     - -143.0, 2
   * - scan ports
     - met

By start point, 88 failing endpoints (-7.9 ns) start at
``u_prefetch.issued_last`` and 46 (-5.6 ns) at ``u_writeback.beats_out``,
together 134 of the 202 and 13.5 of the 17.2 ns.

- From ``u_writeback.beats_out[3]`` (x 408 um, y 232 um) the writeback
  FIFO's ``wbq_valid`` is formed in the band by 308.0 ps, then runs down
  the east edge column to the channel above ``u_slice0`` (x 421 um,
  y 118 um) and up it to the channel under ``u_slice3`` (x 416 um,
  y 404 um), through the deferred block's choice, and back to the band,
  where the ring table's bank address of ``g_pair[1]`` is reached at
  1,285.7 ps (-194.7 ps). ``wbq_valid`` decides between the oldest ready
  deferred entry and the oldest entry, so the deferred candidate's row and
  its flag lookup waited for it.
- From ``u_prefetch.issued_last`` (x 377 um, y 229 um) the busy tag flags
  run to the tag compares in the south rows (x 270 um, y 5 um, 351.2 ps)
  and the results come back to the band's D3 logic (x 165 um, y 231 um,
  926.8 ps) and to ``close_request_qid[6]`` at 1,302.0 ps (-200.7 ps).
