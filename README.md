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

![Top of the current RTL after placement, placement density](runs/images/2026-12-31-top-placed.png)

The picture shows the placement density of the top `htc` of the current
RTL after placement, on the views of the signed slice of the same RTL
(made by `make top-image` on the placement of cebcd11): the four slices
and the memories show full, and the control logic fills the band's rows
above and below its row of 23 memories between `u_slice1` and `u_slice2`.
The channels between the other slices hold only repeaters and port cells.
The signed slice is in runs/images/2026-12-31-slice-settle.png.

This revision is not signed off. Every fault found at the ports is
mended in its RTL, each with a test of its own in the top's bench, but
the writeback mend leaves four rows of the specification's Throughput
table below their stated figures (below). Every
`enq_drop` comes exactly 5 cycles after its cell. A stray HBM response
beat is dropped with `ERROR[3]` set, whether it comes before its read is
accepted, in the cycle of the acceptance or after the read has ended. The
writeback never waits on departures, and a reclaim lock no longer costs it
a slot, so it holds 0.4999 to 0.5000 blocks a cycle under aged random
requests over 170,000 cycles with no drop (test `wb_aged`,
runs/2026-12-28-writeback-locks.rst). The slices start a block from idle 7
cycles late, so at line rate the write port runs 7 cycles behind the issue
and a writeback read held back up to 8 cycles costs no slot; a read that
waits for its bank holds that bank's departures from its fourth cycle of
waiting. Test `wb_line_rate` writes 100,000 of 100,000 blocks over 200,000
cycles (500,000 of 500,000 over 1,000,000), and test `deq_line_rate` reads
0.9002 and 0.8861 cells a cycle over 64 queues in turn against 0.865
(runs/2026-12-31-writeback-mend.rst). With the settle, four rows of the
specification's Throughput table read lower than stated, by 0.0001 to
0.0065 (limitation L8), and `make bench-throughput` fails on five of its
170 jobs. A close reads copies of the tail
table and the count file, so a request for a cell in an open tail is
answered under unbroken arrivals. A fill that could overflow a slice
bank's staging is refused and its block read again from HBM with the same
tag, so arrivals and fills that meet in one bank pair lose no write, and a
queue's ring holds at most 1,022 blocks, so a refused block's slot is not
written again before its read again (runs/2026-12-28-fill-refusal.rst).
The read address file adds a 23rd memory to the top band. The staging
overflow reported under a plain line-rate load was not reproduced, so its
test `pair_line_rate` passes before and after the mend.

Three plan changes were reviewed from the requirements and the
specification by reviewers with no part in them (doc/design_review.rst).
The fill refusal's review found seven faults, of which five are mended;
V2 bears on the final revision and V6 on the band's logic columns. The
writeback lock's four minor faults are answered in the specification and
by `make ring-cases`, and a bench stage at a locked queue two entries short
of a full ring is still open. The taller band's review found seven, of which five are
mended. T4 (clock) is met on the current tree's estimate, and T6 (the
final revision's cell area) stays open.
Dequeue reaches 0.6067 to 0.979 cells a cycle over 16 to 256 queues asked
in turn, the lowest over 238 loads a row (`make bench-throughput` on the
RTL of f354dcc; specification, section Throughput and limitation L8).

The slice is signed on the RTL of cebcd11; the slice's RTL has since
changed only in the order of one declaration (for Icarus), and sign-off's
`rtl` and `equiv` checks pass on the signed build against the RTL of
a7bd09d. Built from an empty
folder on 8 threads (`make signoff` defaults to 4, and a build at 4 can
differ) and routed clean, it is repaired by the scripted post-route ECO
(`make slice-eco`: sizing, pin swaps and threshold-voltage swaps that may
reach SLVT on failing setup paths, then hold buffers, routed again clean).
Its whole sign-off run ends SIGNOFF PASS, setup +11.7 ps at SS and hold
+9.0 ps at FF (timing on typical-only bank views;
runs/2026-12-31-writeback-mend.rst). The output stage's registers behind
`wb_ready` are placed at that pin, and every clock leaf holds at most 24
registers. The project's clock, SLVT and scan checks pass on it, and
`make icarus-check` passes on the RTL (it did not compile on the RTL of
368b185, because Icarus takes no variable index into a packed array in an
`always_comb` of the write stage). Its
utilization reads 50.61% placed and 55.47% routed, which misses the 55%
bound on the routed database.

The top's band between `u_slice1` and `u_slice2` now holds 66.42 um of
rows (die 531.09 by 442.53 um, 1.20 to 1), where the band of 48.06 um had
spilled its cells into the channels. On the RTL of aa087b8 that took the
placement from -378.5 to -219.8 ps and the global route from not ending
in 67 minutes to an overflow of 0 in under four
(runs/2026-12-28-top-band.rst). RTL changes then took the close flag
lookup, the ring table's read-modify-write and the reservation count off
their detours (runs/2026-12-28-top-paths.rst), and the clock trunk runs on
wide M6 and M7 wires (runs/2026-12-28-top-clock-9.rst). The top of the
current RTL (cebcd11) places at -262.3 ps at SS (TNS -51.6 ns) on the
views of the signed slice, worst the ring table's read-modify-write, and at
-213.1 ps on the views of the same slice placed; placements of one RTL have
differed by 100 ps or more in such paths. After its tree it reads
-269.6 ps at SS with hold +8.1 ps at SS and -8.2 ps at FF, and every clk
sink is clocked at 464.0 to 557.2 ps at SS, under the 595 ps insertion
limit. Its global route ends with a total overflow of 0, at -269.0 ps
(worst the enables of clock gates) and hold -25.8 ps at FF (`make top-place
top-report`, `top-cts`, `top-tree-report` and `top-grt`,
runs/2026-12-31-writeback-mend.rst).
These figures are estimates. A detailed route of the top on the taller
band reached 10% of its first iteration with 8,020 violations in 25 minutes
and was stopped, so the top has not been routed in detail, and its DRC and
whole sign-off have not run on a current build. The last top taken to GDS
is that of runs/2026-12-26-top-route-5.rst (RTL of 1fb4e45, detailed route
through iteration 0 with 69,999 violations left, commit a850dde); the last
finished layout of the slice is the signed one above (cebcd11). The RTL is not frozen. The
final (cut-through) revision is not built, so the RTL has no cut-through
and `STATUS[1]` is always 0. The top's scan chains hold 599 of their 600
flops, which leaves no room for the final revision's logic. Every open
item stands in `signoff/pending` with its figure and cause.

## Targets and measured results

The table holds the specification's targets against the latest figures.
Each figure names the run that made it; the records are in runs/. Timing
figures rest on typical-only SRAM views and, at the top, on the slice's
abstract, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Enqueue throughput | 1.0 cell/cycle | 1.0 | bench run `workload`, signoff 1.6d, commit 6debe56: one arrival a cycle over 16 queues, requests in turn, 5,000 cycles from cycle 3,000 |
| Dequeue throughput | 1.0 cell/cycle | 0.6664 over 16 queues (workload); stated 0.607, 0.759, 0.831, 0.976 and 0.975 over 16 to 256 queues asked in turn and 0.317, 0.434, 0.524, 0.716 and 0.357 to random aged queues, each the lowest over 238 loads (17 queue sets, two request timings, first request in cycles 5,700 to 6,300) and every window start from 9,000 to 9,600; on the current RTL 0.6067, 0.759, 0.831, 0.979 and 0.976 in turn and 0.318, 0.438, 0.528, 0.720 and 0.3505 at random, so 16 queues in turn and 256 at random read lower (open, limitation L8); test `deq_line_rate` 0.9002 and 0.8861 over the 64 queues 16i in turn, at least 0.865 (passes) | bench run `workload`, signoff 1.6d lock, design and bench, RTL of f354dcc; `make bench-throughput` (2,380 loads, 165 of 170 jobs pass) and `make bench-tests` on the RTL of f354dcc, seed 1, 20,000-cycle windows (specification, section Throughput; runs/2026-12-31-writeback-mend.rst) |
| Writeback | 0.5 block/cycle | 0.5 over 16 queues (workload); a block in every slot at line rate: test `wb_line_rate` 100,000 of 100,000 blocks in 200,000 cycles and 500,000 of 500,000 in 1,000,000 (`+wbl_window=1000000`); at least 9,999 of 10,000 blocks in every 20,000-cycle window of `make bench-throughput`; test `wb_aged` passes (0.4999 to 0.5000 in every 10,000-cycle window to cycle 170,000, no drop); a run of write commands into one bank that holds a writeback read over eight cycles still costs slots (open, limitation L3) | bench run `workload`, signoff 1.6d; `make bench-tests` and `make bench-throughput`, RTL of f354dcc, seed 1 |
| Prefetch | 0.5 block/cycle | 0.3336 over 16 queues (workload); stated 0.303, 0.380, 0.416, 0.488 and 0.487 in turn and 0.159, 0.217, 0.262, 0.358 and 0.264 at random, the lowest over the same 238 loads a row; on the current RTL 0.303, 0.3797, 0.4159, 0.489 and 0.488 in turn and 0.159, 0.219, 0.264, 0.360 and 0.2626 at random, so 32 and 64 in turn and 256 at random read lower (open, limitation L8) | same runs |
| Dequeue latency, no contention | at most 8 cycles | 8 | bench run `latency`, signoff 1.6d, commit 6debe56 |
| Bench runs | all pass | 16 of 16 bench items at the top and 15 of 15 at the slice; `make bench-tests` runs the four tests kept out of the sign-off runs, and all four pass (`wb_aged`, `pair_line_rate`, `wb_line_rate`, `deq_line_rate`); `make bench-throughput` fails five of its 170 jobs below the stated figures (listed miss, limitation L8); `make ring-cases` passes; gatesim passes on the slice's netlists (24 of 24 in the slice's whole runs of 4a58220 and 002e1fd) and was not run on the top's | signoff 1.6d lock, design and bench, RTL of f354dcc (slice 15 of 15; top: see runs/2026-12-31-writeback-mend.rst); `make bench-tests` and `make bench-throughput`, RTL of f354dcc |
| Slice cells (synthesis) | 42,000 locked (63,000 allowed) | size passes; 57,300 synthesized cells on the RTL of cebcd11 (51,606 with buffers and ties aside) | whole slice run, signoff 1.6d, commit cebcd11 (runs/2026-12-31-writeback-mend.rst) |
| Slice utilization with scan | about 50% (45 to 55%) | 50.61% placed (59,373 cells), 55.47% routed after the ECO (11,784.4 um2 of cells, 64,917 cells) (open on the routed database) | `make check-utilization LEVEL=htc_slice`, with and without `CHECK_STAGE=placed`, build of cebcd11 (runs/2026-12-31-writeback-mend.rst) |
| Slice setup WNS at SS | 0 at sign-off | +11.7 ps at SS and hold +9.0 ps at FF after the post-route ECO (SIGNOFF PASS); estimates: typical-only bank views | whole slice run, signoff 1.6d, commit cebcd11 (runs/2026-12-31-writeback-mend.rst) |
| Slice routing | 0 violations | 0 after the ECO's route; routing, LVS and DRC pass | same run |
| Top cells (synthesis) | 32,000 locked (48,000 allowed) | 89,871 synthesized cells (13,894 flops) on the current RTL, with buffers and ties (open) | `make top-synth`, commit cebcd11 |
| Top setup WNS at SS | 0 at sign-off | current RTL: -262.3 ps at placement (TNS -51.6 ns), hold -1.1 ps at FF; tree -269.6 ps, hold +8.1 ps at SS and -8.2 ps at FF; global route -269.0 ps (TNS -89.9 ns), hold -3.5 ps at SS and -25.8 ps at FF (open, estimates); the RTL of aa087b8 on the band of 48.06 um: -378.5 ps at placement | `make top-place top-report`, `top-cts`, `top-tree-report` and `top-grt`, commit cebcd11 (runs/2026-12-31-writeback-mend.rst); runs/2026-12-28-top-band.rst |
| Top routing | 0 violations | global route of the current RTL: total overflow 0, not routed in detail; on the RTL of aa087b8 the taller band's global route ends with an overflow of 0 in 3 min 36 s, and its detailed route was stopped at 10% of its first iteration with 8,020 violations (open) | `make top-grt`, commit cebcd11 (runs/2026-12-31-writeback-mend.rst); runs/2026-12-28-top-band.rst |
| SLVT share | at most 25% per level | 3.26% (signed slice: the tree's cells and the ECO's setup swaps); 6.33% at the top's placement of the current RTL (bounded swap) | `make check-slvt LEVEL=htc_slice`, build of cebcd11; `make top-place`, commit cebcd11 (runs/2026-12-31-writeback-mend.rst) |
| Clock insertion / skew | 595 ps / 100 ps, 80 ps in a slice | signed slice: 280.9 to 356.4 ps at SS, skew 75.6 ps at SS and 79.7 ps at FF (skew passes), and sign-off's clocks check passes; top of the current RTL at the tree stage: every clk sink at 464.0 to 557.2 ps at SS (spread 93.1 ps), slice pins 206.9 to 210.6 ps (estimate, placement parasitics); on the placement of runs/2026-12-28-top-mended.rst the wide trunk gives 468.3 to 550.2 ps, and a short global route reads the top's registers up to 638.1 ps (open) | `make check-clocks LEVEL=htc_slice` and the whole slice run, build of cebcd11; `make top-tree-report`, commit cebcd11; runs/2026-12-28-top-clock-9.rst |
| Scan | chains of at most 600 flops | slice 24 chains of at most 592 flops shift clean on the signed slice (cebcd11); top 120 chains shift clean on an earlier build; the current top's 24 own chains hold at most 599 flops at placement (cebcd11), not shifted | `make scan-sim-slice`, build of cebcd11; `make scan-sim-top`; `make top-place`, commit cebcd11 |
| Coverage | 90% of lines and branches | passes at both levels on the current RTL: the slice 100% of lines and branches, the top 99.83% of lines (2,332 of 2,336) and 99.81% of branches (1,024 of 1,026) | whole slice run, signoff 1.6d, commit cebcd11; `signoff run signoff/htc.toml --only coverage`, signoff 1.6d, commit 4717f17 (89 s at -j 8) |
| Mutants caught | at least 85% | top 29 of 30 (96.7%) and 18 of 20 in control logic on the current RTL; slice 28 of 30 and 20 of 20 at c092d67 (23 of 30 and 18 of 20 by the top's bench alone); survivors in `signoff/pending` | `signoff run --only mutants`, signoff 1.6d: top in the CI dry run of 1ee20a7 (713 s at -j 6), slice at c092d67 (162 s at -j 6) |
| Static IR drop | 0.5% slice, 1.5% top | slice 0.249% on VSS and 0.200% on VDD (1.74 mV), passes; top 1.383% on VDD and 1.369% on VSS at placement of the taller band (estimate: macros at their stated power, default activity); 2.89% VDD and 3.21% VSS on the routed top of 1fb4e45 (open) | whole slice run of cebcd11 (runs/2026-12-31-writeback-mend.rst); `make top-ir` on the placement of c8f3cd8 (doc/design_review.rst, review of the taller top band); top layout checks, commit a850dde (runs/2026-12-26-top-route-5.rst) |
| Outline | block about 1.2:1, channels at most 12 um | die 442.53 by 531.09 um (235,023 um2), aspect 1.20; channels between slices 10.80 um; the band between `u_slice1` and `u_slice2` 88.01 um, its cells at 64.12% of its rows with 94.79% of the top's cell area in it; slice 425.25 by 101.52 um, 55.47% routed at cebcd11 | `make check-utilization LEVEL=htc CHECK_STAGE=placed`, commit c8f3cd8 (runs/2026-12-28-top-band.rst), and `LEVEL=htc_slice` on the routed slice of cebcd11 |

## Using the repository

The project needs the machine's tools on the PATH: `signoff` (the project's
sign-off command), Yosys with `read_slang`, OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator 5, Icarus Verilog, KLayout,
ImageMagick `convert`, and `rumur` for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks and mutants of both levels, the ring pipeline's case (`make ring-cases`), the slice through global placement and buffering with its checks, and the early sign-off of both levels on slice views written from that placement |
| `make model`, `make model-faults` | the Murphi models of the queue protocol and its pipelines, and their seeded faults (outside CI, about 10 and 3 minutes on two threads) |
| `make slice-place`, `slice-cts`, `slice-route`, `slice-final`, `slice-views` | the slice flow by stage, and its abstract and timing views (one session per corner) with the SDC of each mode (`slice-view-sdc`) |
| `make slice-eco` | the post-route repair round on the routed slice (setup at SS by sizing, pin and threshold-voltage swaps, SLVT included with `HTC_ECO_SLVT=1` as the slice's settings have it; hold at SS and FF; design repair and buffering only with `HTC_ECO_BUFFERS=1`), its detailed route and fill, with the routed slice before it kept beside the result as `pre_eco.*`; it times the port paths as sign-off does and fails on any routing violation left; `slice-final` and `slice-finish` end with it unless `SLICE_ECO=0` |
| `make top-synth`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-final`, `top-views` | the top flow by stage, on the slice's views, and its hand-off views with the SDC of each mode (`top-view-sdc`) |
| `make top-ir` | the static drop at TT on the placed top (flow/htc/ir_report.tcl), each slice at its own run's power and the standard cells sharing a given power (estimate) |
| `make top-cts-again` | the tree and its repair again on the placement in the work folder, after a change to the constraints alone |
| `make slice-synth-db` | the synthesized slice as an unplaced database in build/htc_slice/synth, which `signoff run signoff/htc_slice.toml -D variant=synth --only rtl` compares with the RTL before placement |
| `make top-synth-db` | the synthesized top as an unplaced database in build/htc/synth, which `signoff run signoff/htc.toml -D variant=synth --only rtl` compares with the RTL before placement |
| `make signoff`, `make views` | both levels to GDS with every sign-off run and own check, and the hand-off views of both levels (outside CI) |
| `make slice-report`, `top-report`, `slice-checks`, `top-checks` | timing (the slice's at SS, the top's at SS and FF) with a trial global route, and the floorplan and constraint checks of a placed level |
| `make slice-tree-report`, `top-tree-report` | clock arrivals, skew and tree cells of a level's tree database at SS and FF, with placement parasitics, and the top's slack at each corner |
| `make icarus-check` | the four-state reset simulation in Icarus |
| `make bench-tests` | the four bench tests kept out of the sign-off runs for their length (`wb_aged`, `pair_line_rate`, `wb_line_rate`, `deq_line_rate`), each with its result or first failure printed; `BENCH_TESTS` names others |
| `make bench-throughput` | the Throughput table's load for every row over the spread set and random sets 1 to 16, both request timings, seven first-request cycles and every window start from 9,000 to 9,600 (2,380 loads, about 40 to 50 min at 3 jobs), printing each row's lowest figures and where they came from, failing below the stated figures or one block every two cycles less 4 |
| `make ring-cases` | the ring pipeline alone at a locked queue two entries short of a full ring, on the RTL and on a copy that lets the write fill the ring |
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
| `make check-utilization LEVEL=...` | utilization over the core less macros and halos, die and core area, aspect ratio, channels between slices, and the top band's utilization and share of the top's cells | slices 50% (base), channels at most 12 um, band 55% to 75% with at least 80% of the top's cell area |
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
