MODEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MODEL_SRC := $(MODEL_ROOT)/model
MODEL_OUT ?= $(MODEL_ROOT)/build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16
RUMUR ?= rumur
RUMUR_FLAGS = --threads $(MODEL_THREADS) --deadlock-detection stuck

MODELS := rre_protocol rre_pipeline

# switch, model, message of the property that the faulty rule breaks
MODEL_CEX := \
  RETRY_NEEDS_UNFINISHED_READ:rre_protocol:reissue_on_a_closed_QP \
  PROBE_HOLDS_RETIREMENT:rre_protocol:reissue_for_another_read \
  SEND_SIDE_AVOIDS_OLD_PSNS:rre_protocol:reissue_for_another_read \
  FRESH_CONTEXT_BEATS_BYPASS:rre_pipeline:undefined_value_in_pipe[1].expected \
  FRESH_WINDOW_CAPTURED_AT_READ:rre_pipeline:header_accepted_that_the_reference_drops \
  WINDOW_BYPASS_BEATS_FRESH:rre_pipeline:header_accepted_that_the_reference_drops \
  RETIREMENT_YIELDS_DESCRIPTOR_SLOT:rre_pipeline:written_and_read_in_one_cycle

.PHONY: model model-cex model-tool

model: $(foreach m,$(MODELS),$(MODEL_OUT)/$(m).log)

model-tool:
	@command -v $(RUMUR) >/dev/null 2>&1 || apt-get install -y rumur
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: $(RUMUR) not found"; exit 1; }

# A run passes only if the checker exits cleanly, within the time limit, and
# reports the explored state space with no error.
$(MODEL_OUT)/%.log: $(MODEL_SRC)/%.m | model-tool
	mkdir -p $(MODEL_OUT)
	$(RUMUR) $(RUMUR_FLAGS) -o $(MODEL_OUT)/$*.c $<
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
	for item in $(MODEL_CEX); do \
	  switch=$${item%%:*}; rest=$${item#*:}; name=$${rest%%:*}; message=$$(echo $${rest#*:} | tr _ ' '); \
	  base=$(MODEL_OUT)/cex/$${name}_$$switch; \
	  sed "s/^  $$switch: true;/  $$switch: false;/" $(MODEL_SRC)/$$name.m > $$base.m; \
	  grep -q "^  $$switch: false;" $$base.m || { echo "$$switch: switch not found"; fail=1; continue; }; \
	  $(RUMUR) --threads 1 --deadlock-detection stuck -o $$base.c $$base.m && \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$base $$base.c -lpthread || { fail=1; continue; }; \
	  timeout $(MODEL_TIMEOUT) $$base > $$base.log 2>&1; rc=$$?; \
	  if [ $$rc -eq 1 ] && grep -A2 'error trace for' $$base.log | grep -qF "$$message"; then \
	    echo "$$switch: counterexample shown again ($$message)"; \
	  else \
	    echo "$$switch: expected a counterexample with '$$message', exit $$rc"; fail=1; \
	  fi; \
	done; \
	exit $$fail
