# -----------------------------------------------------------------------------
# verif.mk  Project checks beside the sign-off command
# -----------------------------------------------------------------------------
# A short four-state run of htc in Icarus from reset, with the memory models,
# in which no output port but the data buses may be X or Z once the resets
# end. tests/cases/icarus_check_bad holds a reset synchronizer with an undriven
# output that it fails on:
#   scripts/icarus_check.sh rtl/htc_reset_sync.sv=tests/cases/icarus_check_bad/htc_reset_sync.sv

.PHONY: icarus-check ring-cases

icarus-check:
	cd $(ROOT) && ICARUS_OUT=build/icarus scripts/icarus_check.sh

# The ring pipeline alone at a locked queue two entries short of a full ring,
# which no bench run reaches, on the RTL and on a copy that lets the write
# fill the ring (about 30 s)
ring-cases:
	cd $(ROOT) && tests/cases/ring_lock_fill/run.sh build/ring_cases

# -----------------------------------------------------------------------------
# Mutants of both levels
# -----------------------------------------------------------------------------
# CI starts both levels at once, beside the function checks and the flow,
# because the top's draw is the longest job of CI. Each level has cores of
# its own so that its runs do not wait on the flow. In a CI of 29 min on a
# loaded machine the top took 20 min and the slice 8 min, both ending
# before the flow.
CI_OUT              ?= build/signoff-ci
MUTANT_CORES_SLICE  ?= 4
MUTANT_CORES_TOP    ?= 6
MUTANT_TOP          ?= signoff/htc.toml
MUTANT_SLICE        ?= signoff/htc_slice.toml

.PHONY: ci-mutants ci-mutants-slice ci-mutants-top

ci-mutants: ci-mutants-slice ci-mutants-top

ci-mutants-slice:
	signoff run $(MUTANT_SLICE) -j $(MUTANT_CORES_SLICE) --only mutants --out $(CI_OUT)/slice-mutants

ci-mutants-top:
	signoff run $(MUTANT_TOP) -j $(MUTANT_CORES_TOP) --only mutants --out $(CI_OUT)/top-mutants

# -----------------------------------------------------------------------------
# Bench tests outside the design description's runs
# -----------------------------------------------------------------------------
# The bench of designs/htc.json built as the sign-off command builds it, and
# each test below run alone with the sign-off's first seed. Each run's
# BENCH PASS, or its first failure, is printed, and the target fails unless
# every run passes. By default it runs the three tests kept out of the
# sign-off runs for their length: wb_aged, the writeback under aged
# requests over 170,000 cycles (about 15 s), pair_line_rate, six
# line-rate loads in which a bank pair can take arrivals and fills together
# (about 7 s), wb_line_rate, a writeback in every slot over 200,000
# cycles of line rate (about 23 s), and deq_line_rate, dequeue over 64
# queues in turn in both request timings (about 10 s). The others are
# joined to runs of the design description.
# line_rate also takes +line_queues=N, +line_order=aged, +line_requests=C,
# +line_request_shift=C, +line_request_step=C, +line_start=C,
# +line_start_shift=C, +line_window=C, +line_sets=S or +line_set=K and
# +line_timing=plain or departure,
# stray_beats +stray_delay=D, stray_before_accept
# +stray_early=K, wb_aged +wb_end=C, wb_line_rate +wbl_window=C,
# pair_line_rate +pair_loads=N,
# +pair_end=C, +pair_departure=0 or 1, +pair_credits=N and
# +pair_latency_min/max=C, deadlock +deadlock_part=heads, backlogs or
# random, and read_again_free and writeback_hot_fills +fill_opens=N,
# +fill_blocks=N, +fill_lead=C and (writeback_hot_fills) +train_wait=C.
BENCH_TESTS ?= wb_aged pair_line_rate wb_line_rate deq_line_rate
BENCH_OUT   ?= build/bench-tests
BENCH_ARGS  ?=

.PHONY: bench-build bench-tests bench-throughput

bench-build:
	cd $(ROOT) && mkdir -p $(BENCH_OUT)
	cd $(ROOT) && verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module htc_tb -o bench --Mdir $(BENCH_OUT)/obj \
	  rtl/*.sv tb/models/*.v tb/htc_model.sv tb/htc_hbm.sv tb/htc_tm.sv tb/htc_tb.sv > $(BENCH_OUT)/build.log 2>&1

bench-tests: bench-build
	@cd $(ROOT) && status=0; for test in $(BENCH_TESTS); do \
	  $(BENCH_OUT)/obj/bench +verilator+seed+1 +test=$$test $(BENCH_ARGS) +period_ns=1.176 > $(BENCH_OUT)/$$test.log 2>&1; \
	  last=$$(grep -v '^- \|^$$' $(BENCH_OUT)/$$test.log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ]; then echo "$$test: $$last"; \
	  else echo "$$test: $$(grep -m1 'BENCH FAIL\|%Error' $(BENCH_OUT)/$$test.log)"; status=1; fi; \
	done; exit $$status

# -----------------------------------------------------------------------------
# Throughput table of the specification
# -----------------------------------------------------------------------------
# Test line_rate for every row of the table: both request orders, the
# spread set and random sets 1 to 16, both request timings, the first
# request in cycles 5,700 to 6,300 in steps of 100 and the 20,000-cycle
# window from every cycle of 9,000 to 9,600. 2,380 loads in 170 jobs,
# 45 to 50 min at 3 jobs. Each job fails below the figures that the bench
# states (RATE_* in tb/htc_tb.sv) and below one block written every two
# cycles less 4, and the script prints each row's lowest figures with the
# load and window that gave them (BENCH_OUT/throughput/table.txt).
THROUGHPUT_QUEUES ?= 16 32 64 128 256
THROUGHPUT_ORDERS ?= oldest aged
THROUGHPUT_SETS   ?= 16
THROUGHPUT_JOBS   ?= 3
THROUGHPUT_ARGS   ?= +line_window=20000 +line_request_shift=300 +line_request_step=100 +line_start_shift=300

bench-throughput: bench-build
	cd $(ROOT) && THROUGHPUT_QUEUES="$(THROUGHPUT_QUEUES)" THROUGHPUT_ORDERS="$(THROUGHPUT_ORDERS)" \
	  THROUGHPUT_SETS=$(THROUGHPUT_SETS) THROUGHPUT_JOBS=$(THROUGHPUT_JOBS) THROUGHPUT_ARGS="$(THROUGHPUT_ARGS)" \
	  scripts/throughput_sweep.sh $(BENCH_OUT)/obj/bench $(BENCH_OUT)/throughput
