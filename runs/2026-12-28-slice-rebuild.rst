==============================================
Slice rebuilt from an empty folder at 1421af9
==============================================

The build folder was empty at the start of this run (new machine), so the
slice ``htc_slice`` of main's RTL at 1421af9 was built again from its RTL
with ``make signoff-slice THREADS=8 SIGNOFF_THREADS=8``. The slice's RTL,
constraints and flow are those of the signed slice of 4a58220
(runs/2026-12-27-slice-eco-slvt.rst). Timing rests on typical-only bank
views, so the slack figures are estimates.

Result
======

The run took 2 h 56 min on 8 threads: placement 10 min, detailed route
1 h 2 min (clean after its 7th iteration), the post-route ECO, the views
and the whole sign-off run (1,582 s). It reproduces the earlier build to the
last figure::

    ECO setup_wns_slow_ps           -25.4         11.9
    ECO hold_wns_fast_ps            -10.3          8.4
    ECO hold_failing                   39            0
    SIGNOFF PASS htc_slice-base: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - 4a58220 (runs/signoff.csv)
     - This run
   * - Setup slack at SS (ns)
     - 0.010426
     - 0.010426
   * - Hold slack at FF (ns)
     - 0.008356
     - 0.008356
   * - Synthesized cells
     - 58,396
     - 58,396
   * - Wire length (um)
     - 756,355
     - 756,355
   * - Power (mW)
     - 84.48
     - 84.48

The views of this build (abstract, Liberty at SS, TT and FF, netlist,
SPEF, GDS and the SDC of each mode) served the top's global and detailed
route of runs/2026-12-28-top-route-9.rst; the top's placement and tree
read views written from this build's placed and tree databases.

Not covered
===========

The slice RTL changed after this run: the writeback read threshold of
``htc_slice_bank`` (runs/2026-12-28-writeback-slots.rst). The slice of the
new RTL has not been laid out or signed. The routed utilization check
(``make check-utilization LEVEL=htc_slice``) was not run again; it reads
55.71% on the identical build of 4a58220.
