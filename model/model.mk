# Murphi models of the member table, checked with rumur

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD := $(patsubst %/,%,$(dir $(MODEL_DIR)))/build/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300

# Each configuration names its model and the constants it sets.
model_pass := \
  failover_three_members failover_two_buckets failover_frame_limit \
  pipeline_one_bucket pipeline_two_buckets

failover_three_members := failover MEMBERS=3 BUCKETS=1 FRAMES=3 PER_MEMBER=1
failover_two_buckets := failover MEMBERS=2 BUCKETS=2 FRAMES=2 PER_MEMBER=1
failover_frame_limit := failover MEMBERS=2 BUCKETS=1 FRAMES=3 PER_MEMBER=2
pipeline_one_bucket := pipeline BUCKETS=1 MEMBERS=2 PER_MEMBER=2 MEMBER_CHANGES=true
pipeline_two_buckets := pipeline BUCKETS=2 MEMBERS=2 PER_MEMBER=1 MEMBER_CHANGES=false

# Faulty variants, each with the error that it must report. They run on one
# thread, so the trace is a shortest one.
model_fail := \
  failover_no_latch failover_no_latch_order failover_latch_on_words \
  failover_overwrite_target failover_overwrite_target_no_move \
  failover_uncounted_discard failover_stalled_discard failover_stalled_progress \
  pipeline_short_history pipeline_no_stage4_forward

failover_no_latch := failover FAILED_LATCH=false
failover_no_latch.expect := holds frames of its own buckets only
failover_no_latch_order := failover FAILED_LATCH=false OWNERSHIP_CHECK=false
failover_no_latch_order.expect := sent out of order
failover_latch_on_words := failover LATCH_WAITS_FOR_GRANTS=false
failover_latch_on_words.expect := holds frames of its own buckets only
failover_overwrite_target := failover KEEP_PENDING_TARGET=false
failover_overwrite_target.expect := keeps the member that software or the sweep chose
failover_overwrite_target_no_move := failover KEEP_PENDING_TARGET=false MOVES=0
failover_overwrite_target_no_move.expect := keeps the member that software or the sweep chose
failover_uncounted_discard := failover COUNT_DISCARDS=false
failover_uncounted_discard.expect := in-flight count equals the frames granted
failover_stalled_discard := failover FRAMES=2 DISCARD_AT_FAILED=false
failover_stalled_discard.expect := deadlock
failover_stalled_progress := failover FRAMES=2 DISCARD_AT_FAILED=false
failover_stalled_progress.expect := every granted frame completes
failover_stalled_progress.options := --deadlock-detection off
pipeline_short_history := pipeline BUCKETS=1 HISTORY=1
pipeline_short_history.expect := stage 3 uses undefined table data
pipeline_no_stage4_forward := pipeline BUCKETS=1 FORWARD_STAGE4=false START_SWEPT=true
pipeline_no_stage4_forward.expect := does not see the result of an earlier operation

# $(call model_check,configuration,threads,expected error or empty)
define model_check
  name=$(1); \
  base=$(MODEL_BUILD)/$(1); \
  cp $(MODEL_DIR)/murphi/$(firstword $($(1))).m $$base.m; \
  for setting in $(wordlist 2,99,$($(1))); do \
    constant=$${setting%%=*}; value=$${setting#*=}; \
    sed -i "s/^  $$constant: [^;]*;/  $$constant: $$value;/" $$base.m; \
    grep -q "^  $$constant: $$value;" $$base.m \
      || { echo "model: $$name sets $$constant, which the model does not have"; exit 1; }; \
  done; \
  rumur --threads $(2) --deadlock-detection stuck --pack-state off \
    --set-capacity 4000000000 --colour off $($(1).options) -o $$base.c $$base.m > $$base.rumur.log 2>&1 \
    || { cat $$base.rumur.log; echo "model: rumur failed on $$name"; exit 1; }; \
  cc -O2 -mcx16 -o $$base $$base.c -lpthread \
    || { echo "model: cc failed on $$name"; exit 1; }; \
  start=$$(date +%s); \
  status=0; timeout $(MODEL_TIME_LIMIT) $$base > $$base.log 2>&1 || status=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $$base.log); \
  if [ $$status -eq 124 ]; then \
    echo "model: $$name ran longer than $(MODEL_TIME_LIMIT) s"; exit 1; \
  elif [ -z "$(3)" ]; then \
    if [ $$status -ne 0 ] || ! grep -q "No error found" $$base.log; then \
      grep -v "^[[:space:]]*thread" $$base.log | tail -60; \
      echo "model: $$name FAILED, see $$base.log"; exit 1; \
    fi; \
    echo "model: $$name passed, $$states states, $$seconds s"; \
  else \
    if [ $$status -eq 0 ] || ! grep -q -- "$(3)" $$base.log; then \
      grep -v "^[[:space:]]*thread" $$base.log | tail -60; \
      echo "model: $$name did not report \"$(3)\""; exit 1; \
    fi; \
    echo "model: $$name failed as expected ($(3)), $$seconds s"; \
  fi
endef

.PHONY: model model-pass model-fail

model: model-pass model-fail

model-pass:
	@command -v rumur > /dev/null \
	  || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@set -e; $(foreach c,$(model_pass),$(call model_check,$(c),$(MODEL_THREADS),) && ) true

model-fail:
	@command -v rumur > /dev/null \
	  || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@set -e; $(foreach c,$(model_fail),$(call model_check,$(c),1,$($(c).expect)) && ) true
