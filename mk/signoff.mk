# -----------------------------------------------------------------------------
# signoff.mk  Whole build and sign-off of every level
# -----------------------------------------------------------------------------
# make signoff: from a clean checkout, the slice to GDS with its views, its
# sign-off run, then the top on the slice's views to GDS, its sign-off run,
# and the project's own checks. It takes hours and runs outside CI. Every
# step runs even when an earlier sign-off verdict is FAIL, so that one run
# gives every figure; the target fails at the end if any step failed.

SIGNOFF_THREADS ?= $(THREADS)
SIGNOFF_LOGS     = $(ROOT)/build/signoff-logs

.PHONY: signoff signoff-slice signoff-top signoff-checks views

signoff:
	@mkdir -p $(SIGNOFF_LOGS); status=0; \
	$(MAKE) --no-print-directory signoff-slice || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	echo "make signoff: $$([ $$status = 0 ] && echo every step passed || echo a step failed, see above)"; \
	exit $$status

# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------
# The top's configuration reads the slice's report from its default folder,
# build/signoff/htc_slice-VARIANT
signoff-slice: slice-final
	$(MAKE) --no-print-directory slice-views
	signoff run signoff/htc_slice.toml -j $(SIGNOFF_THREADS) -D variant=$(VARIANT)

# The detailed route starts from the global route of make top-grt, which
# reads the tree's database, so the three steps run in turn
signoff-top:
	$(MAKE) --no-print-directory top-cts
	$(MAKE) --no-print-directory top-grt
	$(MAKE) --no-print-directory top-final
	signoff run signoff/htc.toml -j $(SIGNOFF_THREADS) -D variant=$(VARIANT)

# -----------------------------------------------------------------------------
# Own checks
# -----------------------------------------------------------------------------
# Flat timing across both levels, clock insertion and skew of each level,
# utilization, channels and SLVT share, scan shift through every chain and
# the four-state simulation
signoff-checks:
	@status=0; \
	$(MAKE) --no-print-directory check-flat-timing || status=1; \
	for level in htc_slice htc; do \
	  $(MAKE) --no-print-directory check-clocks check-utilization check-slvt LEVEL=$$level || status=1; \
	done; \
	$(MAKE) --no-print-directory scan-sim-slice || status=1; \
	$(MAKE) --no-print-directory scan-sim-top || status=1; \
	$(MAKE) --no-print-directory icarus-check || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
views: slice-views top-views
