================================================================
Slice setup and slew misses: test enable, data load, flop drive
================================================================

The routed slice of runs/2026-12-26-slice-route-3.rst (main 191a180)
missed setup at SS by 50.7 ps on 150 endpoints and the slew limit on the
SE pins of the arrival buffer's clock gates, at a utilization of 55.00%.
Both misses were traced on copies of that slice's databases and its
sign-off reports. Three changes on branch slicefix (from main c1d645b)
were then judged at placement and at the tree stage against main's flow
built the same way in a second build folder, and the branch alone was
taken through the global route. No change has been routed in detail or
signed.

Slew on the clock gate test enable
==================================

Every clock gate and gate copy takes clock_test on its SE pin, the OR of
test_mode and scan_en (one OR2x6 by the north edge at x 279 um). On the
routed slice a tree of 33 buffers (8.18 um2) carries it to 604 pins. The
12 pins over the limit hang on one net of 85 gate pins (net13080), which
spans 50 by 84 um over the west edge column and pair column 0 from a
BUFx24 at (60.2, 84.5) um. Routed, it is 323.8 um long (44.3 um on M2,
153.3 on M3, 84.8 on M4, 40.7 on M5) with 416 vias, 15.7 kOhm and
54.5 fF::

    u_arrival_buffer.g_entry[5].u_gate.u_icg/SE   320.0  346.1  -26.1 (VIOLATED)
    u_arrival_buffer.g_entry[0].u_gate.u_icg/SE   320.0  346.0  -26.0 (VIOLATED)

The net is neither dont_touch nor ideal. The flow mode leaves test_mode
and scan_en free and drops only scan_en's setup, so repair sees it. The
tree builder's repair buffers the test enable once the copies exist, the
BUFx24 was added after placement (the placed database has no cell of
that name), and the global route's repair, which works to 256 ps, left
the net as it was. Its estimate reads low on nets with many pins. Timed
once with placement parasitics and once with the extracted SPEF, the six
test enable nets of 40 to 85 pins read 1.28 to 1.91 times their
estimated slew at SS (1.30 to 1.99 at FF). The 22 nets of at most 30 pins
read 0.79 to 1.35 times, and none came within 77 ps of the limit. A fit
of the extracted resistance against routed length by layer and via count
over 11,085 nets agrees with the kit's layer values (median ratio 0.93),
so the layer values are not the cause. The estimate's single wire value and Steiner
tree leave out the pin access and its vias, about 7.0 kOhm of this net's
15.7 kOhm at the kit's via values.

The test enable is now rebuilt in the tree builder's hook once the gates
have their copies (flow/htc_slice/test_enable.tcl, commit 0770bdd). The
buffers that the placement's repair put on it are taken out, the gate
pins are grouped under BUFx2 leaves of at most 16 pins within 70 um, the
leaves under BUFx4 taps of at most 8 within 150 um, and the hook's
repair buffers the OR gate's net to the taps. Run on a copy of the routed
slice, the rebuild took the 33 buffers out (8.18 um2), put 61 in
(4.65 um2), and its repair added 4 (1.28 um2), with the worst SE pin at
185.6 ps on the placement estimate. Leaves of 16 pins within 35 um gave
124 buffers (9.56 um2), more area than they replace, and leaves of 24
pins were not taken because no routed net of that size was measured.

Setup at SS
===========

The 150 failing endpoints of the sign-off run fall into seven groups, of
which the writeback chains into the output FIFO's data word are one.

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints
     - Worst (ps)
     - Total (ns)
   * - bank read selects to the output FIFO's data word
     - 36
     - -50.7
     - -0.770
   * - bank read selects to dep_data
     - 5
     - -33.8
     - -0.092
   * - wb_ready to the FIFO's read pointers, stage and valid copies
     - 15
     - -33.3
     - -0.280
   * - wb_ready to the FIFO's data word
     - 29
     - -17.9
     - -0.181
   * - arrival_slot to the bank staging entries
     - 41
     - -25.9
     - -0.350
   * - fill buffer read index to the bank staging entries
     - 21
     - -26.2
     - -0.139
   * - arrival buffer read index to the bank staging entries
     - 3
     - -7.5
     - -0.017

Both writeback chains miss, the odd one from bank 1 at -50.7 ps and the
even one from bank 0 at -44.9 ps. The two banks of a pair face the same
pair column (the left bank mirrored, the right one not), so both chains
cross the same six columns, and the six gates of one bit stand in one row
(y 45.6 to 47.3 um for bit 66 of the odd chain, 76.4 to 78.0 um for bit
114 of the even chain). The odd chain's last gate stands 12 um further
east, in bank 11's half of the column. The worst path spends its time as
follows.

.. list-table::
   :header-rows: 1

   * - Segment
     - Cells
     - Delay (ps)
   * - read select flop, clock to output
     - SDFHx1
     - 105.6
   * - select net
     - three BUFx2 in series
     - 123.0
   * - staging read
     - OAI22, OR3
     - 77.9
   * - writeback chain, banks 1 to 11
     - six AO221x2, 76.7 to 101.6 each
     - 554.3
   * - FIFO's next word
     - AO32, OR3x2
     - 161.2
   * - hold multiplexer and ready select
     - OA21x2, AO21
     - 92.1

The FIFO's next word is formed beside its entries in the rows above
bank 10 (x 334 to 344 um), and the data register stands in the east
column at x 413 um, so the OR3x2 drives 18.7 fF over 70 um.

The buffers on the select net come from the placement's resize step.
Scan flops are on the dont-use list, so that synthesis maps plain flops
for the scan replacement, and no repair can size a flop after that. On
main's flow the resize step adds 9,508 buffers (1,420 um2), and at the
end of placement 2,514 buffers (228.6 um2) stand under the 480 read
select flops of the banks. A select of 33 pins within 9 by 22 um has
nine buffers six deep, 255 ps before its first gate.

Two changes act on this path. In the output FIFO (commit 4ac2894) the
data word loads through one AND-OR gate a bit (htc_slice_load_select,
kept in synthesis), whose load and hold selects are kept nets, each
formed from ready and a valid copy of its own, so ready meets two gates
and the crossbar's word one. With one copy, synthesis formed the hold
select as the inverse of the load select, a third gate for ready. The
cycle behaviour is unchanged: assertion data_load_form compares the
select with the former hold multiplexer and ready select in every bench
run, beside data_select_form on the register. In the flow (commit
f4dd597) every scan flop that drives 16 pins or more is given x4 drive
before the resize step (flow/htc_slice/resize.tcl). On the globally
placed slice of c1d645b that sizes 403 flops, and the step then adds
6,597 buffers instead of 9,508 (166 um2 less), with the worst read select
to the data word at -149.3 ps before the placement's setup repair where
it read -236.7 ps (placement estimate, ideal clocks).

Judging
=======

Main (c1d645b) and the branch (f4dd597) were each built by
``make slice-place slice-report slice-cts slice-tree-report THREADS=3``
in a build folder of their own (the branch's later commits change
comments and this record only). The placed and tree figures use
placement parasitics and the trial global route of ``make
slice-report``, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - c1d645b
     - f4dd597
   * - Placement, setup at SS (``make slice-report``, ideal clocks)
     - -1.86 ps, -4.99 ps total
     - +3.10 ps, 0
   * - Resize step (3_4_place_resized.log)
     - 9,508 buffers on 1,251 nets
     - 401 flops to x4, 6,301 buffers on 925 nets
   * - Placement, cells and area (``make check-utilization CHECK_STAGE=placed``)
     - 63,193 cells, 10,910.3 um2, 51.36%
     - 59,665 cells, 10,651.0 um2, 50.14%
   * - Trial global route overflow, wirelength
     - 805, 876.0 mm
     - 783, 868.5 mm
   * - Tree stage, flow's own report after its repair (4_1_cts.log)
     - -15.85 ps, -159.6 ps total, 16 endpoints
     - -12.41 ps, -164.5 ps total, 23 endpoints
   * - Hold buffers of the repair after the tree, worst hold after it
     - 1,847, +10.0 ps
     - 2,055, +10.0 ps
   * - Tree stage, saved database timed again at SS and FF
     - -13.56 ps, -36.7 ps total, 9 endpoints
     - +1.76 ps, 0
   * - Read selects to the data word (same session)
     - -13.6 ps
     - +1.8 ps
   * - wb_ready to the data word, to the read pointers (same session)
     - +12.2, -2.9 ps
     - +10.3, +3.6 ps
   * - Test enable at the tree stage (SS, placement parasitics)
     - 605 pins on 20 nets, up to 88 a net, worst 373.2 ps, 98 pins over 256 ps
     - 619 pins on 54 nets, at most 16 a net, worst 190.3 ps
   * - Pins over the slew limit at the tree stage (SS)
     - 35
     - 0
   * - Cell area at the tree stage
     - 11,617.3 um2, 11,477 buffers (1,870.0 um2)
     - 11,419.9 um2, 8,664 buffers (1,640.0 um2)
   * - Clock arrivals at SS (``make slice-tree-report``)
     - 284.6 to 332.0 ps (47.4)
     - 300.5 to 347.9 ps (47.4)
   * - Clock arrivals at FF
     - 200.8 to 249.6 ps (48.9)
     - 206.3 to 266.0 ps (59.7)
   * - Clock trim buffers
     - 388 (39.6 um2)
     - 653 (66.6 um2)

Both tree-stage rows come from the same databases. The flow's report is
taken inside its session after the hold repair, and its worst endpoint
is a read pointer of the FIFO from wb_ready in both builds. Timed again
from the saved database, with the parasitics estimated before the
constraints are read as the port budgets need, main reads 2.3 ps better
and the branch 14.2 ps better than in the flow's own report. The cause
of that difference was not traced, and the branch's wb_ready group is
therefore taken as unchanged, not as closed.

The branch's tree reaches its registers 15.9 ps later at SS, and its
spread at FF grows by 10.8 ps, with 265 more trim buffers. The latest
sink moved behind a tap of 23 gates with 140.5 ps of slew, and the trim
then delays more branches. Whether the x4 flops' clock pins or the
different grouping of 619 gates causes it was not separated.

Global route
============

The branch's tree database was taken through the flow's global route
and its repair (ORFS step 5_1_grt on 3 threads, 43 min 41 s). Main's was
not run, so the figures stand beside those of the slice of
runs/2026-12-26-slice-route-3.rst (191a180) at the same stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - 191a180
     - f4dd597
   * - Overflow after the global route
     - 0
     - 0
   * - Slew repair on the route's estimate
     - not recorded
     - 68 violations, 77 buffers on 39 nets, none on the test enable
   * - Setup after the repair (flow's report)
     - -3.1 ps
     - -11.6 ps, -73.0 ps total, 19 endpoints, worst a FIFO read pointer from wb_ready
   * - Hold buffers of the repair
     - 246
     - 245
   * - Cell area, utilization (``make check-utilization`` on the database)
     - 11,682.7 um2, 55.00% after the detailed route
     - 11,474.6 um2, 54.02%

The test enable keeps its 54 leaf nets of at most 16 pins through the
route's repair, and the worst SE pin reads 190.3 ps on the placement
estimate of that database. The detailed route adds no logic cells, so
the branch would route at about 54.0%, a point under the limit, before
any post-route repair.

Bench and mutants
=================

``signoff run signoff/htc_slice.toml --only lock,design,bench -j 1 --out
build/so_bench`` at 4ac2894 passes, bench 15 of 15 with main's figures
(1 cell a cycle in, 0.9415 out, writeback 0.5 blocks a cycle, latency 8).
On a scratch copy of f4dd597 whose load select took the load value for
the hold value as well (not committed), the same bench stopped all 12
of its runs on data_load_form::

    %Error: htc_slice_output_fifo.sv:139: Assertion failed in
      htc_tb.dut.u_slice0.u_output_fifo.g_load[0].data_load_form

``signoff run signoff/htc_slice.toml --only mutants -j 2 --out
build/so_mutants`` at f4dd597 passes 2 of 2 items in 680 s, with the
three survivors of the pending row (staging_overflow's and fill_done_tag's
reset values at htc_slice.sv:317, bank 8's lost-arrival flag at
htc_slice_bank.sv:69) and no new one.

ECO or rebuild
==============

The data load select changes the synthesized netlist and the flop drive
acts before the resize step, so the first needs a rebuild from synthesis
and the second from placement. The test enable rebuild takes out 33
buffers and puts in 65 on about 70 nets of the routed slice, and could in
principle be made there, but the post-route stage
(``make slice-eco``) has no hook for it and would need the tree
builder's grouping procedures, so it was not tried there. All three go
into the next build.

Not run
=======

No build of the branch was routed in detail, so sign-off's slack, electrical,
utilization and clock checks, gatesim, equivalence, the rtl check and
coverage were not run on it. The bench's and mutants' figures are the
only sign-off figures here. The groups from arrival_slot and the capture
buffers' read indexes into the bank staging, where the resize step put
chains of up to ten buffers on the staging entries' selects, were not
worked on.
