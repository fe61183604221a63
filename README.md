# Tvertsa-HTC

Tvertsa-HTC is the head-tail cell cache that sits between a router's traffic
manager (west) and its HBM packet buffer controller (east), one instance per
400G-class port group. It accepts one 64-byte cell per cycle on 1,024 queues,
keeps the newest cells of each queue in a tail cache, writes full 128-byte
blocks to a per-queue ring in HBM, fetches them back ahead of departure into a
head cache, and returns one cell per cycle on request. It is built in ASAP7
for 850 MHz at SS, 0.63 V, 100 C, as four 128-bit slice partitions
(`htc_slice`, 12 banks of 256x128 each) and the top (`htc`) that holds all
queue state.

![Top after its clock tree, placement density](runs/images/2026-12-27-top-route-8-cts.png)

The picture shows the placement density of the top `htc` after its clock
tree, on the views of the slice's tree database (made by `make top-image
TOP_IMAGE_STAGE=cts` on the first tree of runs/2026-12-27-top-route-8.rst,
commit 38df529): the four slices and the memories show full, and the
control logic sits in the top band between `u_slice1` and `u_slice2`,
in its two channels and in the edge columns. The routed slice is in
runs/images/2026-12-27-slice-route-6.png, and the top routed through the
first iteration of its detailed route in
runs/images/2026-12-26-top-route-5.png.

This revision is not signed off. The slice, built from an empty folder
at 38df529 (its own clock tree, the departure chain cut in two, the test
enable drawn as a tree of its own, the output data word loaded through
one AND-OR gate, and the scan inputs' hold repaired against an arrival
30 ps early), routes clean in six iterations, and its whole sign-off run
ends SIGNOFF OPEN with slack alone open: DRC, LVS, routing, rtl,
equivalence, electrical, clocks, static drop, power, bench, gatesim,
coverage and mutants pass (26 checks). Setup at SS misses by 20.0 ps on 7 endpoints, a bank's read
select through the even banks' AND-OR chain into the output FIFO's data
word, and hold at FF by 3.2 ps on 6 paths from command ports; every
`scan_in` path now passes. The project's clock skew (76.9 ps),
utilization (54.02%), SLVT and scan checks pass on it
(runs/2026-12-27-slice-route-6.rst). The scripted post-route ECO
(`make slice-eco`), now setup repair by sizing only, reads +0.5 ps
setup and +10.0 ps hold after its route (estimate), but its route
leaves 55 violations (shorts and spacing), so it is not signed.

The top was built at 38df529 on that slice's tree views (main's RTL of
e98f651). It places at -276.2 ps at SS (-21.3 ns, 9.32% SLVT), its tree
reads -337.6 ps once the HB delay cells are kept out of the tree's setup
repair (68fdb01; -486.0 ps before), every clk sink lies within 62.9 ps
but not within the insertion limit of 595 ps (613.1 to 676.1 ps at SS),
and its global route overflows by 11 at -454.4 ps with hold -9.7 ps at
SS (estimates, runs/2026-12-27-top-route-8.rst). Its detailed route was
not started, since setup is far from met. The latest top signed in part
is that of runs/2026-12-26-top-route-5.rst (1fb4e45, 69,999 violations
after iteration 0), on which placement, grid, structure, equivalence,
crossings, macros, parasitics, corners, power, sdc, constrained and
exceptions pass and setup, hold, slew, static drop, port skew and LVS
stay open; its DRC has never run. The RTL is not frozen. The final
(cut-through) revision is not built, so the RTL has no cut-through and
`STATUS[1]` is always 0. Every open item stands in `signoff/pending` with
its figure and cause.

## Targets and measured results

The table holds the specification's targets against the latest figures.
Each figure names the run that made it; the records are in runs/. Timing
figures rest on typical-only SRAM views and, at the top, on the slice's
abstract, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Enqueue throughput | 1.0 cell/cycle | 1.0 | bench `+test=workload`, signoff 1.6d, commit 43233d4 |
| Dequeue throughput | 1.0 cell/cycle | 0.9415 (open) | same run |
| Writeback | 0.5 block/cycle | 0.5 | same run |
| Prefetch | 0.5 block/cycle | 0.4695 (open) | same run |
| Dequeue latency, no contention | at most 8 cycles | 8 | bench `+test=latency`, same commit |
| Bench runs | all pass | 16 of 16 bench items at the top, 15 of 15 at the slice; `closes` passes from seeds 1 to 8 and `cache` from seeds 1 to 7 (seed 8 needs 20,020 of the 20,000 cycles allowed, limitation L1), and `reset_both` from seeds 1 to 200 from random and zero starts; run `registers` from seeds 1 to 40 in a local build; every run also passed on the top's synthesized and final netlists at d239706, before the stages refresh slots and every tag in flight of run `registers` (not run since) | signoff 1.6d bench, commit cf17305 (top); local Verilator build of `registers`, commit cf17305 (runs/2026-12-26-mutant-prefetch.rst); whole slice run, commit f13a72b; gatesim on the top, commit d239706; `reset_both` seeds on a local Verilator build, commit 96ad315 (runs/2026-12-25-reset-both-watchdog.rst) |
| Slice cells (synthesis) | 42,000 locked (63,000 allowed) | size passes (sign-off's figure in the whole run of 38df529); 57,809 synthesized cells at e98f651 | whole slice run, signoff 1.6d, commits 38df529 and e98f651 |
| Slice utilization with scan | about 50% (45 to 55%) | 54.02% after routing (11,474.3 um2 of cells, 64,290 cells); passes | `make check-utilization LEVEL=htc_slice` on the routed slice, commit 38df529 (runs/2026-12-27-slice-route-6.rst) |
| Slice setup WNS at SS | 0 at sign-off | -20.0 ps at SS (7 endpoints, 0.075 ns in all, a bank's read select through the even banks' AND-OR chain into the output data word); hold -3.2 ps at FF on 6 paths from command ports (open); every `scan_in` path passes; the ECO by sizing only reads +0.5 ps and hold +10.0 ps after its route (estimate), but its route leaves 55 violations, so it is not signed (estimates: typical-only bank views) | whole slice run, signoff 1.6d, commit 38df529 (runs/2026-12-27-slice-route-6.rst) |
| Slice routing | 0 violations | 0: the detailed route closes in iteration 5 (1 h 2 min on 10 threads); routing, LVS and DRC pass | whole slice run, signoff 1.6d, commit 38df529 (runs/2026-12-27-slice-route-6.rst) |
| Top cells (synthesis) | 32,000 locked (48,000 allowed) | 74,358 without buffers and ties on the netlist of e98f651 (main's RTL), 72,599 on that of 3b9780e (seventh timing pass) (open) | `signoff run --only size`, commits e98f651 (runs/2026-12-26-top-route-7.rst) and d58bdcf |
| Top setup WNS at SS | 0 at sign-off | top of 68fdb01 (RTL of e98f651): -276.2 ps at placement (-21.3 ns), -337.6 ps after the tree with the HB delay cells kept out of its setup repair (-486.0 ps with them in it), -454.4 ps and -91.1 ns at the global route with hold -9.7 ps at SS (estimates, runs/2026-12-27-top-route-8.rst); top of e98f651: -290.7 ps at placement (-22.4 ns), -325.4 ps after the tree, -495.8 ps and -137.9 ns at the global route on the routed slice's abstract with hold -87.1 ps at SS (estimates, runs/2026-12-26-top-route-7.rst); -879.5 ps at SS on the routed top (1,967 endpoints, 309 ns in all), -353.7 ps at TT; hold -208.2 ps at FF on 1,320 endpoints (open, estimates: routed through iteration 0 only, typical-only memory views); -536.2 ps at that build's placement and -530.6 ps for the seventh RTL pass on the older slice's views (runs/2026-12-26-top-timing-7.rst); the RTL of 25eff7d (the eighth timing pass without its items 9 and 10, as 011aeda) places at -441.7 ps from scan_out[97] and -242.9 ps away from the scan ports, against -533.4 ps for 191a180 on the same views (estimates) | `make top-place top-cts-again` and the global route of `make top-grt` on the slice tree database's abstract, commits 38df529 and 68fdb01; `make top-place top-cts top-grt`, commit e98f651; `signoff run signoff/htc.toml --only ...`, signoff 1.6d, commit a850dde, on the top of runs/2026-12-26-top-route-5.rst (RTL of 1fb4e45); `make top-place top-report`, commits 011aeda and 191a180 (runs/2026-12-26-top-timing-9.rst) |
| Top routing | 0 violations | top of 68fdb01: global route total overflow 11 (M2 5, M4 3, M6 3), not routed in detail (open); a covering slice abstract stalled the global route and gave 1,070,357 violations at 10% of iteration 0, and was withdrawn; top of e98f651: global route total overflow 65 (M6 45, M4 16, M5 3, M2 1); its detailed route at 70% of iteration 0 with 64,531 violations at the last commit (open); 69,999 violations after iteration 0 of the detailed route (2 h 53 min on 6 threads) from a global route with 684 overflowing gcells (open); with the west column held, the global route ends with 331 (estimate, not routed); the combined flow of 965d0b6 on the rebuilt slice's views overflows on 10,826 gcells in the west part of the band (open, estimate) | runs/2026-12-27-top-route-8.rst, commit 68fdb01; runs/2026-12-26-top-route-7.rst, commit e98f651; runs/2026-12-26-top-route-5.rst, commit 1fb4e45; runs/2026-12-26-top-congestion-2.rst; runs/2026-12-26-top-grt-slice-3.rst |
| SLVT share | at most 25% per level | 2.38% (routed slice, the tree's cells); 9.32% at the top's placement (bounded swap) | `make check-slvt LEVEL=htc_slice`, commit 38df529; `make top-place`, commit 38df529 (runs/2026-12-27-top-route-8.rst) |
| Clock insertion / skew | 595 ps / 100 ps, 80 ps in a slice | routed slice with its own tree: 302.4 to 379.4 ps at SS, skew 76.9 ps at SS and 60.2 ps at FF (skew passes); sign-off's clocks check passes on the slice; top at the tree stage on that slice's tree views: every clk sink at 613.1 to 676.1 ps at SS (spread 62.9 ps), top registers 623.4 to 660.0 ps, 41 of 88 reg_clk pins over 60 ps of slew (insertion open, estimate); on the routed top of 1fb4e45 port skew 197.9 ps at SS against 58.8 ps and clock slew 153.4 ps at TT on 1,430 pins (open) | `make check-clocks LEVEL=htc_slice` and the whole slice run, commit 38df529 (runs/2026-12-27-slice-route-6.rst); `make top-tree-report` on the first tree, commit 38df529 (runs/2026-12-27-top-route-8.rst); top layout checks, commit a850dde (runs/2026-12-26-top-route-5.rst) |
| Scan | chains of at most 600 flops | slice 24 chains (longest 584) shift clean on the routed slice of 38df529; top 120 chains shift clean | `make scan-sim-slice`, `make scan-sim-top` |
| Coverage | 90% of lines and branches | top 99.73% of lines (2,206 of 2,212) and 99.69% of branches (954 of 957); the slice passes | `signoff run --only coverage`, signoff 1.6d, commit e98f651 (top) and the whole slice run of e98f651 |
| Mutants caught | at least 85% | top 28 of 30 (93.3%) and 20 of 20 at e98f651, with the two survivors of the pending row; top 28 of 30 and 20 of 20 on the RTL of 25eff7d, with the two survivors of the pending row; top 28 of 30 (93.3%) and 20 of 20 on the RTL of the seventh timing pass, where tag 40's term of the prefetch's `response_known` held at 0, which survived at 1fb4e45 (27 of 30), is caught by stage every tag in flight of run `registers` (runs/2026-12-26-mutant-prefetch.rst); on the RTL before that pass 28 of 30 and 20 of 20, where `refresh_go` with `~s0_valid` held high, which survived at 96ad315, is caught by stage refresh slots of run `registers` (runs/2026-12-25-mutant-90-refresh.rst); slice 27 of 30 and 20 of 20 with the slice's own bench (21 of 30 by the top's bench alone, which is what counts at a release) | `signoff run --only mutants`, commit e98f651 (top, 868 s at -j 3); a run of .ci/run on a clean clone of 25eff7d (828 s at -j 6); `signoff run --only mutants`, signoff 1.6d, commits cf17305 (top, 1,247 s at -j 2), 1fb4e45 (top, 1,369 s at -j 2), 2c8943c (top, 1,297 s at -j 2) and 9b0e6ce (slice); slice's own bench alone at 3497bb4; the slice's draw passes again in the whole slice run of 5d29b10 with the same three survivors |
| Static IR drop | 0.5% slice, 1.5% top | slice 0.209% (1.47 mV), passes; top 2.89% VDD and 3.21% VSS at the slices' centres on the routed top of 1fb4e45 (open); 1.39% at placement on the denser grid from M5 to M9 against 3.63% on the older grid (estimates: macros at their stated power, default activity) | whole slice run, signoff 1.6d, commit e98f651 (runs/2026-12-26-slice-route-5.rst); top layout checks, commit a850dde (runs/2026-12-26-top-route-5.rst); `make top-ir`, commit f453ce8 (runs/2026-12-26-top-ir.rst) |
| Outline | block about 1.2:1, channels at most 12 um | die 442.53 by 512.73 um (226,898 um2), core 222,790 um2, aspect 1.159; top utilization 50.26% at placement of e98f651 (94,453 cells, 13,977.4 um2), slice 54.02% routed at 38df529; channels 10.80 to 11.85 um; slice 425.25 by 101.52 um | `make check-utilization LEVEL=htc CHECK_STAGE=placed` and `LEVEL=htc_slice` on the routed slice, commits e98f651 and 38df529 |

## Using the repository

The project needs the machine's tools on the PATH: `signoff` (the project's
sign-off command), Yosys with `read_slang`, OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator 5, Icarus Verilog, KLayout,
ImageMagick `convert`, and `rumur` for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks and mutants of both levels, the slice through global placement and buffering with its checks, and the early sign-off of both levels on slice views written from that placement |
| `make model`, `make model-faults` | the Murphi models of the queue protocol and its pipelines, and their seeded faults (outside CI, about 10 and 3 minutes on two threads) |
| `make slice-place`, `slice-cts`, `slice-route`, `slice-final`, `slice-views` | the slice flow by stage, and its abstract and timing views (one session per corner) with the SDC of each mode (`slice-view-sdc`) |
| `make slice-eco` | the post-route repair round on the routed slice (setup at SS by sizing, pin and threshold-voltage swaps; hold at SS and FF; design repair and buffering only with `HTC_ECO_BUFFERS=1`), its detailed route and fill, with the routed slice before it kept beside the result as `pre_eco.*`; `slice-final` runs it with `SLICE_ECO=1` |
| `make top-synth`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-final`, `top-views` | the top flow by stage, on the slice's views, and its hand-off views with the SDC of each mode (`top-view-sdc`) |
| `make top-ir` | the static drop at TT on the placed top (flow/htc/ir_report.tcl), each slice at its own run's power and the standard cells sharing a given power (estimate) |
| `make top-cts-again` | the tree and its repair again on the placement in the work folder, after a change to the constraints alone |
| `make slice-synth-db` | the synthesized slice as an unplaced database in build/htc_slice/synth, which `signoff run signoff/htc_slice.toml -D variant=synth --only rtl` compares with the RTL before placement |
| `make top-synth-db` | the synthesized top as an unplaced database in build/htc/synth, which `signoff run signoff/htc.toml -D variant=synth --only rtl` compares with the RTL before placement |
| `make signoff`, `make views` | both levels to GDS with every sign-off run and own check, and the hand-off views of both levels (outside CI) |
| `make slice-report`, `top-report`, `slice-checks`, `top-checks` | timing (the slice's at SS, the top's at SS and FF) with a trial global route, and the floorplan and constraint checks of a placed level |
| `make slice-tree-report`, `top-tree-report` | clock arrivals, skew and tree cells of a level's tree database at SS and FF, with placement parasitics, and the top's slack at each corner |
| `make icarus-check` | the four-state reset simulation in Icarus |
| `make scan-sim-slice`, `scan-sim-top`, `scan-sim-cases` | the scan shift simulation through every chain (needs a flow run with `HTC_SCAN=1`), and its cases |
| `make checks`, `checks-bad-inputs` | the project's own checks below, and each of them on its bad input |
| `signoff run signoff/htc.toml` | the full sign-off of the top (needs routed databases of both levels) |

`make signoff` rebuilds both levels from a clean checkout to GDS, runs
`signoff` on each and then the project's own checks; it takes hours and is
run outside CI. `make views` writes the hand-off views of both levels.

## Own checks

Sign-off does not judge the targets below, so the project's own scripts
check them (`scripts/`, run from `mk/checks.mk`, `mk/scan.mk` and
`mk/verif.mk`). Each prints one `FIGURE` line per figure and fails when a
target is missed or when it cannot run.

| Command | What is checked | Target |
|---|---|---|
| `make check-flat-timing` | setup and hold of the top and its four slices timed flat, func and shift, slow and fast | no negative slack |
| `make check-clocks LEVEL=htc` | clock insertion and skew from flat timing | 595 ps; 100 ps block-wide, 80 ps within each slice |
| `make check-utilization LEVEL=...` | utilization over the core less macros and halos, die and core area, aspect ratio, channels | slices 50% (base), channels at most 12 um |
| `make check-slvt LEVEL=...` | share of SLVT cells | at most 25% per level |
| `make check-view-sdc LEVEL=...` | each hand-off SDC read alone on the level's netlist at SS | no error or unmatched object, no sourced file, the mode's case analysis and clk period |
| `make scan-sim-slice` | a pattern shifted through every chain of the scanned netlist | every bit back, every chain present |
| `make icarus-check` | four-state run of the top from both resets | no unknown control output after reset |

The checks read `build/LEVEL/base/final.odb` by default. With
`CHECK_STAGE=placed` they read `placed.odb` with placement parasitics and
ideal clocks, and every figure is then an estimate.

`build/` holds every result and is never committed. Open items stand in
`signoff/pending` with their figure and cause.

## Documents

| Document | Content |
|---|---|
| doc/spec.rst | the specification: units, memories and their access schedule, replenish loop, floorplan, clocking, reset, power and budgets |
| doc/interface.rst | ports, handshakes, HBM and credit rules, drop rule, register map, resets |
| doc/integration.rst | notes for chip integration |
| doc/design_review.rst | review findings and the tests that cover them |
| runs/ | the table of runs and a record of each run that decided something |
