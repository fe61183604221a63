==========================================================
Top global route on the slice of c1d645b, route not ended
==========================================================

The placement and tree of main's top at c1d645b from
runs/2026-12-26-top-west-band.rst (section 4, built on the views of the
slice of runs/2026-12-26-slice-route-3.rst) were routed again on the
views of the slice of runs/2026-12-26-slice-route-4.rst, with main's flow
of c1d645b (10 rounds of rip-up and reroute). ``make top-grt THREADS=8``
took 12 min 50 s and reads, at SS in func with global-route parasitics
(estimates, since the slice is its abstract and timing views and the
memories have typical views only):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice views of 191a180
     - Slice views of c1d645b
   * - Overflow, total
     - 387 (355 gcells)
     - 420
   * - Setup WNS, TNS
     - -500.5 ps, -95.8 ns
     - -609.1 ps, -90.8 ns
   * - Hold at SS
     - -30.7 ps
     - -17.5 ps

The slice's pins are the same in both abstracts, so the overflow stays
near that of the older views; the WNS moved with the slice's timing arcs
and was not traced further.

``make top-final TOP_ROUTE_END_ITERATION=64 THREADS=8`` then started the
detailed route on that global route. Pin access ended and iteration 0
was running when the machine stopped, so no iteration ended, and no
database, log or figure of the detailed route was kept. The top of
record for the detailed route remains that of runs/2026-12-26-top-route-5.rst.
