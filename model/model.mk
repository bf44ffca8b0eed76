MODEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MODEL_SRC := $(MODEL_ROOT)/model
MODEL_OUT ?= $(MODEL_ROOT)/build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16
RUMUR ?= rumur
RUMUR_FLAGS = --threads $(MODEL_THREADS) --deadlock-detection stuck

# RUNS

# Each run checks a copy of a model with some constants changed. A cover that
# the run cannot reach with its network or its sizes is left out of the copy,
# since an unhit cover counts as an error and the checker then skips the
# liveness proof.
MODEL_RUNS := rre_protocol rre_protocol_limit_zero rre_protocol_reordering \
  rre_protocol_drain rre_pipeline

rre_protocol_MODEL := rre_protocol
rre_protocol_SET :=
rre_protocol_LEFT_OUT := two_requests_in_the_queue request_dropped_for_a_waiting_OPEN \
  gap_request_made_at_the_limit

rre_protocol_limit_zero_MODEL := rre_protocol
rre_protocol_limit_zero_SET := RETRY_LIMIT=0
rre_protocol_limit_zero_LEFT_OUT := two_requests_in_the_queue request_dropped_for_a_waiting_OPEN \
  gap_request_made_at_the_limit retry_count_cleared_by_progress \
  request_taken_after_its_read_finished request_taken_after_an_OPEN_of_its_QP

rre_protocol_reordering_MODEL := rre_protocol
rre_protocol_reordering_SET := REORDERING_ONLY=true QUEUE_DEPTH=2 FLIGHT_DEPTH=2 OPEN_WAITS=true
rre_protocol_reordering_LEFT_OUT := retry_limit_closes_a_QP timer_reissue \
  retry-limit_completion answer_that_starts_inside_a_read retry_count_cleared_by_progress \
  OPEN_forgets_a_close_flag request_dropped_for_a_pending_close gap_request_made_at_the_limit

rre_protocol_drain_MODEL := rre_protocol
rre_protocol_drain_SET := INGRESS=true OTHER_QP_FLUSHES=true READ_SLOTS=1 POOL_SIZE=1 \
  ENTRY_COUNT=1 QUEUE_DEPTH=2 FLIGHT_DEPTH=2 OPEN_WAITS=true
rre_protocol_drain_LEFT_OUT := stale_header

rre_pipeline_MODEL := rre_pipeline
rre_pipeline_SET :=
rre_pipeline_LEFT_OUT :=

# COUNTEREXAMPLES

# run, constant that restores the faulty rule, message of the property it breaks
MODEL_CEX := \
  rre_protocol:RETRY_NEEDS_UNFINISHED_READ=false:reissue_on_a_closed_QP \
  rre_protocol:PROBE_HOLDS_RETIREMENT=false:reissue_from_a_free_pool_entry \
  rre_protocol:SEND_SIDE_AVOIDS_OLD_PSNS=false:payload_written_to_another_read \
  rre_protocol:REISSUE_ANSWERS_ACCEPTED=false:answer_to_a_reissue_classified_as_an_error \
  rre_protocol_drain:CLOSE_LEAVES_QUEUE=false:deadlock \
  rre_protocol_reordering:GAP_REQUESTS_COUNT=true:reordering_alone_closes_a_QP \
  rre_pipeline:FRESH_CONTEXT_BEATS_BYPASS=false:undefined_value_in_pipe[1].expected \
  rre_pipeline:FRESH_WINDOW_CAPTURED_AT_READ=false:header_accepted_that_the_reference_drops \
  rre_pipeline:WINDOW_BYPASS_BEATS_FRESH=false:header_accepted_that_the_reference_drops \
  rre_pipeline:RETIREMENT_YIELDS_DESCRIPTOR_SLOT=false:written_and_read_in_one_cycle

# Writes the copy of run $(1) to $(2) with the extra settings $(3). A constant
# or cover that is not found fails the copy.
define model_copy
cp $(MODEL_SRC)/$($(1)_MODEL).m $(2); \
for setting in $($(1)_SET) $(3); do \
  name=$${setting%%=*}; value=$${setting#*=}; \
  sed -i "s/^  $$name: [A-Za-z0-9]*;/  $$name: $$value;/" $(2); \
  grep -q "^  $$name: $$value;" $(2) || { echo "model: no constant $$name in $($(1)_MODEL)"; exit 1; }; \
done; \
for cover in $($(1)_LEFT_OUT); do \
  message=$$(echo $$cover | tr _ ' '); \
  [ $$(grep -c "^ *cover \"$$message\" .*;$$" $(2)) -eq 1 ] || { echo "model: no cover '$$message' in $($(1)_MODEL)"; exit 1; }; \
  sed -i "/^ *cover \"$$message\" .*;$$/d" $(2); \
done
endef

.PHONY: model model-cex model-tool

model: $(foreach r,$(MODEL_RUNS),$(MODEL_OUT)/$(r).log)

model-tool:
	@command -v $(RUMUR) >/dev/null 2>&1 || apt-get install -y rumur
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: $(RUMUR) not found"; exit 1; }

# A run passes only if the checker exits cleanly, within the time limit, and
# reports the explored state space with no error.
$(MODEL_OUT)/%.log: $(MODEL_SRC)/rre_protocol.m $(MODEL_SRC)/rre_pipeline.m $(MODEL_SRC)/model.mk | model-tool
	mkdir -p $(MODEL_OUT)
	$(call model_copy,$*,$(MODEL_OUT)/$*.m,)
	$(RUMUR) $(RUMUR_FLAGS) -o $(MODEL_OUT)/$*.c $(MODEL_OUT)/$*.m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_OUT)/$* $(MODEL_OUT)/$*.c -lpthread
	start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_OUT)/$* > $@.run 2>&1; rc=$$?; \
	echo "wall $$(( $$(date +%s) - start )) s, exit $$rc" >> $@.run; \
	if [ $$rc -ne 0 ]; then tail -40 $@.run; echo "model: $* failed (exit $$rc)"; exit 1; fi
	grep -q 'No error found' $@.run
	grep -Eq '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $@.run
	! grep -q 'not hit' $@.run
	grep -E 'states, |cover |wall ' $@.run | sed 's/^[[:space:]]*//'
	mv $@.run $@

# Every faulty rule is checked on one thread so that the trace is a shortest
# one. The run must stop with the expected property. An undefined value is
# the model's picture of stale memory or register contents.
model-cex: | model-tool
	mkdir -p $(MODEL_OUT)/cex
	@fail=0; \
	$(foreach item,$(MODEL_CEX),$(call model_cex_one,$(subst :, ,$(item)))) \
	exit $$fail

# run, setting, message
define model_cex_one
base=$(MODEL_OUT)/cex/$(word 1,$(1))_$(firstword $(subst =, ,$(word 2,$(1)))); \
message="$(subst _, ,$(word 3,$(1)))"; \
if ( $(call model_copy,$(word 1,$(1)),$$base.m,$(word 2,$(1))) ) && \
   $(RUMUR) --threads 1 --deadlock-detection stuck -o $$base.c $$base.m && \
   $(MODEL_CC) $(MODEL_CFLAGS) -o $$base $$base.c -lpthread; then \
  timeout $(MODEL_TIMEOUT) $$base > $$base.log 2>&1; rc=$$?; \
  if [ $$rc -eq 1 ] && grep -A2 'error trace for' $$base.log | grep -qF "$$message"; then \
    echo "$(word 1,$(1)) $(word 2,$(1)): counterexample shown again ($$message)"; \
  else \
    echo "$(word 1,$(1)) $(word 2,$(1)): expected a counterexample with '$$message', exit $$rc"; fail=1; \
  fi; \
else fail=1; fi;
endef
