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

![Placed top, placement density](doc/images/htc_placed.png)

The picture shows the placement density of the top `htc` on the routed
slice's views (made by `make top-image`): the four slices and the memories
show full, and the control logic sits in the top band between `u_slice1`
and `u_slice2` and in its two channels. The routed slice is in
runs/images/2026-12-25-slice-clean-route.png.

This revision is not signed off. The slice now routes clean: its detailed
route runs to the router's own end and closes in iteration 6, and its
whole sign-off run on that layout passes routing, DRC, LVS and every
function, logic and constraint check. Its static IR drop (0.79%), setup
(-236.5 ps at SS), hold (-32.8 ps at FF), clock slew and slew stay open
(runs/2026-12-25-slice-clean-route.rst). The slice's writeback read path
was shortened in the RTL after that layout (-36.4 ps at placement,
runs/2026-12-25-slice-writeback.rst), and the routed slice does not carry
it yet. The top was placed and its tree built on the routed slice's views,
with a setup repair at placement that brings it to -863.2 ps against the
target of -59 ps (runs/2026-12-25-top-timing-4.rst). It was finished from
its global route without a detailed route, so its timing, power, IR,
routing and DRC were not judged. Its macros, crossings, equivalence,
structure, placement and grid checks pass. Its rtl check failed because
synthesis packed register arrays into wide words, which the synthesis
script now prevents (runs/2026-12-25-top-rtl-check.rst). Every open item
stands in `signoff/pending` with its figure and cause.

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
| Bench runs | all pass | 16 of 16 bench items at the top, 15 of 15 at the slice; `closes` passes from seeds 1 to 8 and `cache` from seeds 1 to 7 (seed 8 needs 20,020 of the 20,000 cycles allowed, limitation L1) | signoff 1.6d bench, commit 8fa7141; whole slice run, commit acf3c84 |
| Slice cells (synthesis) | 42,000 locked (63,000 allowed) | 60,445 without buffers and ties; size passes | `signoff run signoff/htc_slice.toml`, signoff 1.6d, commit bec833b |
| Slice utilization with scan | about 50% (45 to 55%) | 57.86% after routing (12,290 of 21,243 um2; open) | `make check-utilization LEVEL=htc_slice` on the routed slice, commit bec833b |
| Slice setup WNS at SS | 0 at sign-off | -236.5 ps at SS, -58.9 ps at TT; hold -32.8 ps at FF (open, estimate: typical-only bank views); -36.4 ps at placement after the writeback pass, not yet routed | signoff 1.6d whole run, commit acf3c84, on the slice routed clean (RTL of 5279bd7); runs/2026-12-25-slice-writeback.rst, commit 3497bb4 |
| Slice routing | 0 violations | 0: the detailed route closes in iteration 6 (737,981 um); routing, DRC (95 of 473 windows drawn) and LVS pass | runs/2026-12-25-slice-clean-route.rst; signoff 1.6d whole run, commit acf3c84 |
| Top cells (synthesis) | 32,000 locked (48,000 allowed) | 71,136 without buffers and ties on the netlist of 595b575, 71,437 with the arrays mapped before the memory passes (open) | `signoff run --only size`, commits 595b575 and 2ca215f |
| Top setup WNS at SS | 0 at sign-off | -863.2 ps at placement with the setup repair of 9c23106 (RTL of 5279bd7); on the routed slice's views -1,178.0 ps placed, -1,251.5 ps after the tree in the flow's mode and -1,790.1 ps at global route, hold -319.5 ps (open, estimates); not judged by sign-off on this top | runs/2026-12-25-top-timing-4.rst; runs/2026-12-25-slice-clean-route.rst, commit 595b575 |
| Top routing | 0 violations | global route 2,849 overflowing gcells, 2,421 on M6; no detailed route on this top, 43,960 violations after iteration 0 on the top of d1d0336 (open) | `make top-grt`, commit 595b575; runs/2026-12-25-top-route.rst |
| SLVT share | at most 25% per level | 0% (slice after the tree) | `make check-slvt LEVEL=htc_slice` |
| Clock insertion / skew | 595 ps / 100 ps, 80 ps in a slice | slice routed clean: 448.2 to 527.3 ps at SS, skew 79.1 ps at SS and 74.2 ps at FF (passes 80 ps; insertion over the slice tree's 250 ps); top not measured | `make check-clocks LEVEL=htc_slice`, commit 029ca06 |
| Scan | chains of at most 600 flops | slice 24 chains (longest 581) shift clean; top 120 chains shift clean | `make scan-sim-slice`, `make scan-sim-top` |
| Coverage | 90% of lines and branches | passes at both levels | `signoff run --only coverage`, signoff 1.6d, commit 4885d35 |
| Mutants caught | at least 85% | top 28 of 30 (93.3%) and 20 of 20 in control logic (the same at 412f76b and, with the fifth timing pass merged, at f72a9a9); slice 27 of 30 and 20 of 20 with the slice's own bench (21 of 30 by the top's bench alone, which is what counts at a release) | `signoff run --only mutants`, signoff 1.6d, commits f72a9a9 (top, 1,123 s at -j 2) and 9b0e6ce (slice); slice's own bench alone at 3497bb4 |
| Static IR drop | 0.5% slice, 1.5% top | slice 0.79% VDD, 0.73% VSS; top not judged on this session's top (4.05% VDD on the top of 5ab4214, before the M8 and M9 straps were halved) (open, estimates: macros at their stated power) | signoff 1.6d whole run, commit acf3c84; top run, commit 5ab4214 |

## Using the repository

The project needs the machine's tools on the PATH: `signoff` (the project's
sign-off command), Yosys with `read_slang`, OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator 5, Icarus Verilog, KLayout,
ImageMagick `convert`, and `rumur` for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks and mutants of both levels, the slice through global placement and buffering with its checks, and the early sign-off of both levels on slice views written from that placement |
| `make model`, `make model-faults` | the Murphi models of the queue protocol and its pipelines, and their seeded faults (outside CI, about 10 and 3 minutes on two threads) |
| `make slice-place`, `slice-cts`, `slice-route`, `slice-final`, `slice-views` | the slice flow by stage, and its abstract and timing views (one session per corner) |
| `make top-synth`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-final`, `top-views` | the top flow by stage, on the slice's views, and its hand-off views |
| `make top-cts-again` | the tree and its repair again on the placement in the work folder, after a change to the constraints alone |
| `make top-synth-db` | the synthesized top as an unplaced database in build/htc/synth, which `signoff run signoff/htc.toml -D variant=synth --only rtl` compares with the RTL before placement |
| `make signoff`, `make views` | both levels to GDS with every sign-off run and own check, and the hand-off views of both levels (outside CI) |
| `make slice-report`, `top-report`, `slice-checks`, `top-checks` | slow-corner timing with a trial global route, and the floorplan and constraint checks of a placed level |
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
