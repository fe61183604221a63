# -----------------------------------------------------------------------------
# model.mk  Protocol model checks with rumur
# -----------------------------------------------------------------------------

MODEL_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
MODEL_SRC     := $(MODEL_ROOT)/model
MODEL_OUT     := $(MODEL_ROOT)/build/model
MODEL_THREADS ?= 2
RUMUR         ?= rumur
MODEL_CC      ?= gcc
MODEL_CFLAGS  := -std=c11 -O2 -mcx16

RUMUR_FLAGS   := --deadlock-detection stuck --pack-state off --threads $(MODEL_THREADS)

# Scalarset schedules only keep the names in a trace steady. Runs that must
# pass go without them, which saves about a quarter of their time, and the
# faults keep them for readable counterexamples.
$(MODEL_OUT)/htc_%.c: RUMUR_FLAGS += --scalarset-schedules off

.PHONY: model model-faults

model: $(MODEL_OUT)/htc_messages.pass \
       $(MODEL_OUT)/htc_messages_final.pass \
       $(MODEL_OUT)/htc_messages_one.pass \
       $(MODEL_OUT)/htc_messages_one_final.pass \
       $(MODEL_OUT)/htc_messages_short.pass \
       $(MODEL_OUT)/htc_pipeline.pass

# -----------------------------------------------------------------------------
# Configurations
# -----------------------------------------------------------------------------

$(MODEL_OUT)/htc_messages.m: $(MODEL_SRC)/htc_messages.m
	mkdir -p $(MODEL_OUT)
	cp $< $@

$(MODEL_OUT)/htc_pipeline.m: $(MODEL_SRC)/htc_pipeline.m
	mkdir -p $(MODEL_OUT)
	cp $< $@

CUT_THROUGH := -e 's/^  CUT_THROUGH : false;/  CUT_THROUGH : true; /'

# One queue with eight cells, so a close meets a completed block waiting for
# writeback and a queue reaches its reservation limit
ONE_QUEUE := -e 's/^  QUEUES      : 2;/  QUEUES      : 1;/' \
             -e 's/^  CELLS       : 4;/  CELLS       : 8;/' \
             -e 's/^  LATE_RETURN : false;/  LATE_RETURN : true; /'

# Two queues on a ring of two entries, so a queue at its reservation limit
# runs beside the traffic of the other
SHORT_RING := -e 's/^  RING        : 4; /  RING        : 2; /' \
              -e 's/^  RING_HELD   : 3;/  RING_HELD   : 1;/' \
              -e 's/^  GROUP       : 2;/  GROUP       : 1;/' \
              -e 's/^  LATE_RETURN : false;/  LATE_RETURN : true; /'

define FULL_RELINK_COVER
cover "a full block relinked"
  exists b : block_t do place[b] = HEAD & !half[b] & relinked[b] end;
endef

define CLOSE_COVERS
cover "a close does nothing while the tail is open"
  exists i : 0..QUEUES-1 do
    i < ccount & tail_valid[closes[i]] & reserved[closes[i]] != close_at[i]
  end;

cover "a half block relinked behind a relinked half block"
  exists q : queue_t do
    hcount[q] >= 2 & half[heads[q][0]] & relinked[heads[q][0]] &
    half[heads[q][1]] & relinked[heads[q][1]]
  end;
endef

define RING_COVERS
cover "every usable ring entry written"
  exists q : queue_t do ring_full(q) end;

cover "an opening arrival meets a full ring"
  exists q : queue_t do
    held(q) = RING_HELD & arrived[q] < CELLS & !tail_valid[q] & !dropping[q]
  end;

cover "a late return holds back an opening arrival"
  exists q : queue_t do
    held(q) = RING_HELD & returned[q] != ring_r[q] / GROUP &
    arrived[q] < CELLS & !tail_valid[q] & !dropping[q]
  end;
endef

export FULL_RELINK_COVER CLOSE_COVERS RING_COVERS

$(MODEL_OUT)/htc_messages_final.m: $(MODEL_SRC)/htc_messages.m
	mkdir -p $(MODEL_OUT)
	sed $(CUT_THROUGH) $< > $@
	grep -q '^  CUT_THROUGH : true;' $@
	printf '\n%s\n' "$$FULL_RELINK_COVER" >> $@

$(MODEL_OUT)/htc_messages_one.m: $(MODEL_SRC)/htc_messages.m
	mkdir -p $(MODEL_OUT)
	sed $(ONE_QUEUE) $< > $@
	test $$(grep -c '^  QUEUES      : 1;\|^  CELLS       : 8;\|^  LATE_RETURN : true;' $@) = 3
	printf '\n%s\n' "$$CLOSE_COVERS" "$$RING_COVERS" >> $@

$(MODEL_OUT)/htc_messages_one_final.m: $(MODEL_SRC)/htc_messages.m
	mkdir -p $(MODEL_OUT)
	sed $(ONE_QUEUE) $(CUT_THROUGH) $< > $@
	test $$(grep -c '^  QUEUES      : 1;\|^  CELLS       : 8;\|^  LATE_RETURN : true;\|^  CUT_THROUGH : true;' $@) = 4
	printf '\n%s\n' "$$CLOSE_COVERS" "$$RING_COVERS" "$$FULL_RELINK_COVER" >> $@

$(MODEL_OUT)/htc_messages_short.m: $(MODEL_SRC)/htc_messages.m
	mkdir -p $(MODEL_OUT)
	sed $(SHORT_RING) $< > $@
	test $$(grep -c '^  RING        : 2;\|^  RING_HELD   : 1;\|^  GROUP       : 1;\|^  LATE_RETURN : true;' $@) = 4
	printf '\n%s\n' "$$RING_COVERS" >> $@

# -----------------------------------------------------------------------------
# Generate, compile and run
# -----------------------------------------------------------------------------

$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m
	$(RUMUR) $(RUMUR_FLAGS) $< --output $@

$(MODEL_OUT)/%.bin: $(MODEL_OUT)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) $< -lpthread -o $@

$(MODEL_OUT)/%.pass: $(MODEL_OUT)/%.bin
	$< > $(MODEL_OUT)/$*.log 2>&1 || (tail -40 $(MODEL_OUT)/$*.log; exit 1)
	grep -q 'No error found' $(MODEL_OUT)/$*.log
	grep 'states,' $(MODEL_OUT)/$*.log | tee $@

# -----------------------------------------------------------------------------
# Known bad designs, each must fail
# -----------------------------------------------------------------------------

# close_any: a close makes a half block while a completed block of its
#   queue waits for writeback
# cache_5: five blocks, a half-read head block starves the prefetch
# row_lane: D3 forwards its own lane only
# no_steal: requests keep every D1 slot from a full buffer
# no_keep: an append to a busy list meets a last-block free and a full buffer
# no_reserve: an allocation takes no ring reservation, and a completed block
#   finds its ring full
# close_keeps: a close keeps the reservation of its half block
# relink_keeps: a relinked full block keeps its reservation

MODEL_FAULTS := close_any cache_5 row_lane no_steal no_keep \
                no_reserve close_keeps relink_keeps

model-faults: $(patsubst %,$(MODEL_OUT)/fault_%.caught,$(MODEL_FAULTS))

$(MODEL_OUT)/fault_close_any.m: $(MODEL_SRC)/htc_messages.m
	mkdir -p $(MODEL_OUT)
	sed 's/^  if tail_valid\[q\] & reserved\[q\] = c then$$/  if tail_valid[q] then/' $< > $@
	! cmp -s $< $@

$(MODEL_OUT)/fault_cache_5.m: $(MODEL_SRC)/htc_messages.m
	mkdir -p $(MODEL_OUT)
	sed 's/^  BLOCKS      : 6;/  BLOCKS      : 5;/' $< > $@
	! cmp -s $< $@

$(MODEL_OUT)/fault_row_lane.m: $(MODEL_SRC)/htc_pipeline.m
	mkdir -p $(MODEL_OUT)
	sed 's/^  ROW_FORWARD   : true; /  ROW_FORWARD   : false;/' $< > $@
	! cmp -s $< $@

$(MODEL_OUT)/fault_no_steal.m: $(MODEL_SRC)/htc_pipeline.m
	mkdir -p $(MODEL_OUT)
	sed 's/^  DRAIN_STEAL   : true; /  DRAIN_STEAL   : false;/' $< > $@
	! cmp -s $< $@

$(MODEL_OUT)/fault_no_keep.m: $(MODEL_SRC)/htc_pipeline.m
	mkdir -p $(MODEL_OUT)
	sed 's/^  NFB_KEEP      : true; /  NFB_KEEP      : false;/' $< > $@
	! cmp -s $< $@

# Without the reservation invariant, which fails first, so that the
# writeback assertion is the check that catches it
$(MODEL_OUT)/fault_no_reserve.m: $(MODEL_SRC)/htc_messages.m
	mkdir -p $(MODEL_OUT)
	sed $(ONE_QUEUE) \
	    -e '/^    reserved\[q\] := (reserved\[q\] + 1) % RING;$$/d' \
	    -e '/^invariant "reservations match/,/^  end;$$/d' $< > $@
	test $$(grep -c '^  QUEUES      : 1;\|^  CELLS       : 8;\|^  LATE_RETURN : true;' $@) = 3
	! grep -q 'reserved\[q\] + 1\|^invariant "reservations match' $@

$(MODEL_OUT)/fault_close_keeps.m: $(MODEL_SRC)/htc_messages.m
	mkdir -p $(MODEL_OUT)
	sed '/^    reserved\[q\] := (reserved\[q\] + RING - 1) % RING;$$/d' $< > $@
	! cmp -s $< $@

$(MODEL_OUT)/fault_relink_keeps.m: $(MODEL_SRC)/htc_messages.m
	mkdir -p $(MODEL_OUT)
	sed $(CUT_THROUGH) -e '/^rule "writeback relinks a full block"$$/,/^end;$$/{/^  ring_w\[e.queue\] := /d;/^  advance_read(e.queue);$$/d;}' $< > $@
	grep -q '^  CUT_THROUGH : true;' $@
	! grep -q '^  advance_read(e.queue);$$' $@

$(MODEL_OUT)/%.caught: $(MODEL_OUT)/%.bin
	! $< > $(MODEL_OUT)/$*.log 2>&1
	grep -A2 'error trace for\|violated' $(MODEL_OUT)/$*.log | tee $@
