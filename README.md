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

![Top of the current RTL after placement, placement density](runs/images/2026-12-28-top-mended-placed.png)

The picture shows the placement density of the top `htc` of the current
RTL after placement, on the views of the signed slice (made by `make
top-image` on the placement of runs/2026-12-28-top-mended.rst, commit
ac1ecf8): the four slices and the memories show full, and the control
logic sits in the top band between `u_slice1` and `u_slice2`, above and
below its row of 22 macros, in its two channels and in the edge columns.
The signed slice is in runs/images/2026-12-27-slice-eco-slvt.png, and the
top routed through the first iteration of its detailed route in
runs/images/2026-12-26-top-route-5.png.

This revision is not signed off. Five of the six faults found at the ports
are mended in its RTL, each with a test of its own in the top's bench:
every `enq_drop` comes exactly 5 cycles after its cell, a stray HBM
response beat with the tag of a read that has just ended is dropped with
`ERROR[3]` set, the writeback never waits on departures, late writeback
beats let the ring go on issuing, so the writeback holds 0.4996 to 0.5000
blocks a cycle at line rate (runs/2026-12-27-rtl-faults.rst), and a close
reads copies of the tail table and the count file in three more register
files, so a request for a cell in an open tail is answered under unbroken
arrivals (runs/2026-12-27-closes-under-load.rst). The close copies change
the plan. Their review found four minor faults of the specification, of
which three are mended there, and the band's narrower logic columns stay
open (doc/design_review.rst). One fault stays open with a failing test (`make
bench-tests`): a slice staging overflows when arrivals and fills meet in
one bank pair (limitation L3). Its bound, and why a mend needs a free list
that chooses the bank pair for arrivals and fetches, are in
runs/2026-12-27-pair-fills.rst. Dequeue reaches 0.6664 cells a cycle over
16 queues and 0.9976 over 128, asked in turn.

The slice of the current RTL is signed. Built from an empty folder and
routed clean, it is repaired by the scripted post-route ECO (`make
slice-eco`: sizing, pin swaps and threshold-voltage swaps that may reach
SLVT on failing setup paths, then hold buffers, routed again clean). Its
whole sign-off run ends SIGNOFF PASS with 27 checks, setup +10.4 ps at SS
and hold +8.4 ps at FF (timing on typical-only bank views,
runs/2026-12-27-slice-eco-slvt.rst), and passes again on the merged RTL of
002e1fd, whose changes are in the top alone. The project's clock, SLVT and
scan checks pass on it. Its utilization reads 51.08% placed and 55.71%
routed, which misses the 55% bound on the routed database.

The top of the current RTL places at -378.5 ps at SS (TNS -38.2 ns) with
hold -0.3 ps at FF (estimates). A pass over the dequeue's flag lookups and
picks placed main's RTL at -151.4 ps, and the close flags and the three
more macros in the band lengthen those lookups again
(runs/2026-12-28-top-mended.rst). After its tree it reads -463.3 ps at
SS with hold +17.0 ps at SS and -0.2 ps at FF after 664 hold buffers, and
every sink is clocked at 614.6 to 695.9 ps at SS, over the 595 ps
insertion limit (estimates). Its global route had not ended after 67
minutes, against 31 for the tops before it, so the band's routability with
22 macros is still unmeasured. The top has not been routed in detail since
runs/2026-12-26-top-route-5.rst, and its DRC and whole sign-off have not
run on a current build. The RTL is not frozen. The
final (cut-through) revision is not built, so the RTL has no cut-through
and `STATUS[1]` is always 0. Every open item stands in `signoff/pending`
with its figure and cause.

## Targets and measured results

The table holds the specification's targets against the latest figures.
Each figure names the run that made it; the records are in runs/. Timing
figures rest on typical-only SRAM views and, at the top, on the slice's
abstract, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Enqueue throughput | 1.0 cell/cycle | 1.0 | bench run `workload`, signoff 1.6d, commit 212abf5: one arrival a cycle over 16 queues, requests in turn, 5,000 cycles from cycle 3,000 |
| Dequeue throughput | 1.0 cell/cycle | 0.6664 over 16 queues, 0.9976 over 128 (open); 0.6664 to 0.9973 over 16 to 256 queues in turn and 0.3263 to 0.7336 to random aged queues (20,000-cycle windows) | bench run `workload`, signoff 1.6d, commit 212abf5: one arrival a cycle over 16 queues, requests in turn, 5,000 cycles from cycle 3,000; test `line_rate` in run `cache` of the same bench (128 queues, 5,000 cycles from cycle 9,300); local bench build at 212abf5 (runs/2026-12-27-rtl-faults.rst) |
| Writeback | 0.5 block/cycle | 0.4998 over 16 queues and 0.4996 over 128 (open: the write port idles 1 to 3 cycles in 20,000 after late beats); 0.4900 over 256 random aged queues, where a reclaim locks the queue at the writeback FIFO head; no drop | same runs |
| Prefetch | 0.5 block/cycle | 0.3330 over 16 queues, 0.4956 over 128 (open) | same runs |
| Dequeue latency, no contention | at most 8 cycles | 8 | bench run `latency`, signoff 1.6d, commit 212abf5 |
| Bench runs | all pass | 16 of 16 bench items at the top and 15 of 15 at the slice, with the review's three stages in runs `closes` and `reset_clk`; the twelve top runs take about 25 s together (24.0 s of CPU at 07b09ce, 23.6 s at 931bd7d on the same machine, 16.2 s recorded at 212abf5); test `pair_fills` (L3) fails and stands in `signoff/pending` (`make bench-tests`); `closes`, with `tails_under_load`, passes seeds 1 to 8 at 07b09ce; `cache` passes seeds 1 to 7 (seed 8 needs 20,001 of the 20,000 cycles allowed, limitation L1) and `registers` seeds 1 to 10, run from the sign-off's bench build at 212abf5; gatesim passes on the slice's netlists (24 of 24 in the slice's whole runs of 4a58220 and 002e1fd) and was not run on the top's | signoff 1.6d lock, design and bench, commits 195683f and 07b09ce (runs/2026-12-27-closes-under-load.rst); commit 212abf5 (runs/2026-12-27-rtl-faults.rst) |
| Slice cells (synthesis) | 42,000 locked (63,000 allowed) | size passes (sign-off's figure in the whole run of 38df529); 57,809 synthesized cells at e98f651 | whole slice run, signoff 1.6d, commits 38df529 and e98f651 |
| Slice utilization with scan | about 50% (45 to 55%) | 51.08% placed (60,367 cells), 55.71% routed after the ECO (11,833.8 um2 of cells, 65,884 cells) (open on the routed database) | `make check-utilization LEVEL=htc_slice`, with and without `CHECK_STAGE=placed`, commit 4a58220 (runs/2026-12-27-slice-eco-slvt.rst) |
| Slice setup WNS at SS | 0 at sign-off | +10.4 ps at SS and hold +8.4 ps at FF after the post-route ECO (SIGNOFF PASS); estimates: typical-only bank views | whole slice run, signoff 1.6d, commit 4a58220 (runs/2026-12-27-slice-eco-slvt.rst) |
| Slice routing | 0 violations | 0 after the ECO's route; routing, LVS and DRC pass | same run |
| Top cells (synthesis) | 32,000 locked (48,000 allowed) | 87,888 synthesized cells (13,576 flops) on the current RTL, with buffers and ties; 74,358 without buffers and ties on the netlist of e98f651 (open) | `make top-synth`, commit ac1ecf8 (runs/2026-12-28-top-mended.rst); `signoff run --only size`, commit e98f651 (runs/2026-12-26-top-route-7.rst) |
| Top setup WNS at SS | 0 at sign-off | current RTL: -378.5 ps at placement (TNS -38.2 ns), hold -0.3 ps at FF (open, estimates); main's RTL of 931bd7d with the dequeue pass alone: -151.4 ps at placement (-4.03 ns); before the pass -482.0 ps at placement and -491.7 ps after the tree; -879.5 ps at SS on the routed top of 1fb4e45 (iteration 0 only) | `make top-place top-report`, commits ac1ecf8 and e76eed1 (runs/2026-12-28-top-mended.rst); commit 434384e (runs/2026-12-27-rtl-faults.rst); top layout checks, commit a850dde (runs/2026-12-26-top-route-5.rst) |
| Top routing | 0 violations | global route total overflow 10 on the placed slice's views and 11 on the slice tree database's, not routed in detail (open); 69,999 violations after iteration 0 on the top of 1fb4e45 | runs/2026-12-27-top-corners.rst; runs/2026-12-27-top-route-8.rst; runs/2026-12-26-top-route-5.rst |
| SLVT share | at most 25% per level | 2.82% (signed slice: the tree's cells and the ECO's setup swaps); 10.64% at the top's placement of the current RTL (bounded swap) | `make check-slvt LEVEL=htc_slice`, commit 4a58220; `make top-place`, commit ac1ecf8 (runs/2026-12-28-top-mended.rst) |
| Clock insertion / skew | 595 ps / 100 ps, 80 ps in a slice | signed slice: 283.6 to 349.1 ps at SS, skew 65.5 ps at SS and 69.8 ps at FF (skew passes), and sign-off's clocks check passes; top of the current RTL at the tree stage: every clk sink at 614.6 to 695.9 ps at SS (spread 81.3 ps), top registers 628.7 to 673.6 ps (insertion open, estimate); on the routed top of 1fb4e45 port skew 197.9 ps at SS against 58.8 ps and clock slew 153.4 ps at TT on 1,430 pins (open) | `make check-clocks LEVEL=htc_slice` and the whole slice run, commit 4a58220 (runs/2026-12-27-slice-eco-slvt.rst); `make top-tree-report`, commit ac1ecf8 (runs/2026-12-28-top-mended.rst); top layout checks, commit a850dde (runs/2026-12-26-top-route-5.rst) |
| Scan | chains of at most 600 flops | slice 24 chains of 600 flops shift clean on the signed slice (4a58220); top 120 chains shift clean on an earlier build; the current top's 24 own chains hold at most 585 flops at placement (ac1ecf8), not shifted | `make scan-sim-slice`, `make scan-sim-top`; slice synthesis at 46e5a1d |
| Coverage | 90% of lines and branches | passes at both levels, the top again at 002e1fd; top 99.81% of lines and 99.79% of branches at 07b09ce | `signoff run --only mutants,coverage`, signoff 1.6d, commits 07b09ce (top) and 212abf5 |
| Mutants caught | at least 85% | top 29 of 30 (96.7%) and 19 of 20 in control logic at 002e1fd (the same at 07b09ce, 28 of 30 at 212abf5); slice 28 of 30 and 20 of 20 (23 of 30 by the top's bench alone); survivors in `signoff/pending` | `signoff run --only mutants`, signoff 1.6d, commits 002e1fd (top, 843 s at -j 4) and 212abf5 (slice, 282 s at -j 3) |
| Static IR drop | 0.5% slice, 1.5% top | slice 0.209% (1.47 mV), passes; top 1.385% (9.697 mV on VSS at `u_slice3`) at placement with the 128x64 register files at 1.2 mW (estimate: macros at their stated power, default activity); 2.89% VDD and 3.21% VSS on the routed top of 1fb4e45 (open) | whole slice run of e98f651 (runs/2026-12-26-slice-route-5.rst); `make top-ir`, commit 63a9adf (runs/2026-12-27-top-corners.rst); top layout checks, commit a850dde (runs/2026-12-26-top-route-5.rst) |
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
| `make bench-tests` | the bench test that the design still fails (`pair_fills`), run alone with its first failure printed; `BENCH_TESTS` names others |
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
