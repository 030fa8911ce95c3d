# Protocol models

BUILD ?= ../build/protocol
THREADS ?= 2
RUN_LIMIT ?= 300
MODEL_LIMIT ?= 300
RUMUR ?= rumur
CC ?= cc

RUMUR_FLAGS = --quiet --threads $(RUN_THREADS) --pack-state off --deadlock-detection off
CFLAGS := -O2 -mcx16

# specification's rules, which must pass
PASSING := messages pipeline pipeline-two-uploads pipeline-four-handles \
           pipeline-match-flops

# older or rejected rules, each of which must give its own counterexample
FAILING := messages-window-forces-miss messages-mark-at-fill \
           messages-arvalid-not-issued messages-upload-behind-handles \
           pipeline-single-bypass pipeline-single-bypass-eviction \
           pipeline-free-count-unforwarded \
           pipeline-handle-first pipeline-upload-replayed \
           pipeline-younger-not-replayed pipeline-ready-as-listed \
           pipeline-match-old-contents pipeline-match-pair-unchecked \
           pipeline-match-start-unheld pipeline-match-waiting-only \
           pipeline-match-per-slot pipeline-match-mark-unlatched

RUNS := $(PASSING) $(FAILING)
MESSAGES_RUNS := $(filter messages%,$(RUNS))
PIPELINE_RUNS := $(filter pipeline%,$(RUNS))

# One thread for a counterexample keeps its trace and state count the same
# from run to run.
RUN_THREADS = $(THREADS)
$(addprefix $(BUILD)/,$(addsuffix .log,$(FAILING))): RUN_THREADS = 1

.PHONY: all messages-model pipeline-model clean

# one run at a time, so that THREADS bounds the load and the times compare
.NOTPARALLEL:

all: messages-model pipeline-model
	@echo "protocol: every run gave its expected result"
	@cat $(addprefix $(BUILD)/,$(addsuffix .result,$(RUNS)))

# Sum the times of a model's runs, generation included, and fail above the
# limit. The arguments are the model's name and its runs.
define model_time
	@total=$$(cat $(addprefix $(BUILD)/,$(addsuffix .result,$(2))) | awk '{ sum += $$6 } END { print sum + 0 }'); \
	if [ "$$total" -gt $(MODEL_LIMIT) ]; then \
	  echo "protocol: $(1) model FAIL, its runs took $$total s, over $(MODEL_LIMIT) s"; exit 1; \
	fi; \
	echo "protocol: $(1) model took $$total s in $(words $(2)) runs"
endef

messages-model: $(addprefix $(BUILD)/,$(addsuffix .log,$(MESSAGES_RUNS)))
	$(call model_time,message,$(MESSAGES_RUNS))

pipeline-model: $(addprefix $(BUILD)/,$(addsuffix .log,$(PIPELINE_RUNS)))
	$(call model_time,pipeline,$(PIPELINE_RUNS))

clean:
	rm -rf $(BUILD)

# message model
$(BUILD)/messages.log: MODEL := spc_messages

$(BUILD)/messages-window-forces-miss.log: MODEL := spc_messages
$(BUILD)/messages-window-forces-miss.log: SETTINGS := WINDOW_FORCES_MISS=true
$(BUILD)/messages-window-forces-miss.log: EXPECT := invariant "one valid copy per address" failed

$(BUILD)/messages-mark-at-fill.log: MODEL := spc_messages
$(BUILD)/messages-mark-at-fill.log: SETTINGS := MARK_AT_FILL=true
$(BUILD)/messages-mark-at-fill.log: EXPECT := fetch issued before an overlapping upload start filled its entry

$(BUILD)/messages-arvalid-not-issued.log: MODEL := spc_messages
$(BUILD)/messages-arvalid-not-issued.log: SETTINGS := REFETCH_FROM_ARVALID=false
$(BUILD)/messages-arvalid-not-issued.log: EXPECT := fetch issued before an overlapping upload start filled its entry

$(BUILD)/messages-upload-behind-handles.log: MODEL := spc_messages
$(BUILD)/messages-upload-behind-handles.log: SETTINGS := UPLOAD_WAITS_FOR_HANDLES=true
$(BUILD)/messages-upload-behind-handles.log: EXPECT := liveness property "every accepted draw dispatched and every upload acknowledged" violated

# pipeline model, the variants without the other set's fetch
SMALL := OTHER_FETCH=false
TWO := HANDLES=2 UPLOADS=2 WINDOW=2 $(SMALL)
FOUR := HANDLES=4 HELD_MAX=2 HINTS=false $(SMALL)

$(BUILD)/pipeline.log: MODEL := spc_pipeline

$(BUILD)/pipeline-two-uploads.log: MODEL := spc_pipeline
$(BUILD)/pipeline-two-uploads.log: SETTINGS := $(TWO)

$(BUILD)/pipeline-four-handles.log: MODEL := spc_pipeline
$(BUILD)/pipeline-four-handles.log: SETTINGS := $(FOUR)

$(BUILD)/pipeline-single-bypass.log: MODEL := spc_pipeline
$(BUILD)/pipeline-single-bypass.log: SETTINGS := FORWARD_BOTH=false $(SMALL)
$(BUILD)/pipeline-single-bypass.log: EXPECT := reference count overflow

# a count limit of three puts the eviction ahead of the overflow
$(BUILD)/pipeline-single-bypass-eviction.log: MODEL := spc_pipeline
$(BUILD)/pipeline-single-bypass-eviction.log: SETTINGS := FORWARD_BOTH=false COUNT_MAX=3 $(SMALL)
$(BUILD)/pipeline-single-bypass-eviction.log: EXPECT := pinned or pending way evicted

$(BUILD)/pipeline-free-count-unforwarded.log: MODEL := spc_pipeline
$(BUILD)/pipeline-free-count-unforwarded.log: SETTINGS := FREE_COUNT_FORWARD=false $(SMALL)
$(BUILD)/pipeline-free-count-unforwarded.log: EXPECT := program queue overflow

$(BUILD)/pipeline-handle-first.log: MODEL := spc_pipeline
$(BUILD)/pipeline-handle-first.log: SETTINGS := UPLOAD_FIRST=false $(SMALL)
$(BUILD)/pipeline-handle-first.log: EXPECT := program older than an upload started before its draw

$(BUILD)/pipeline-upload-replayed.log: MODEL := spc_pipeline
$(BUILD)/pipeline-upload-replayed.log: SETTINGS := UPLOAD_REPLAYED=true $(SMALL)
$(BUILD)/pipeline-upload-replayed.log: EXPECT := liveness property "every accepted draw dispatched and every upload acknowledged" violated

$(BUILD)/pipeline-younger-not-replayed.log: MODEL := spc_pipeline
$(BUILD)/pipeline-younger-not-replayed.log: SETTINGS := REPLAY_YOUNGER=false $(SMALL)
$(BUILD)/pipeline-younger-not-replayed.log: EXPECT := program out of handle order

# needs the fourth handle and a count that starts at the limit
$(BUILD)/pipeline-ready-as-listed.log: MODEL := spc_pipeline
$(BUILD)/pipeline-ready-as-listed.log: SETTINGS := READY_LOW_FOR_REPLAY_READ=false $(FOUR)
$(BUILD)/pipeline-ready-as-listed.log: EXPECT := handle register overrun

# fetch hold from match flops, without hints to keep the model's time. The
# counterexamples need one draw.
MATCH := MATCH_FLOPS=true
ONE := HANDLES=1 ISSUE_SELECT=true $(SMALL)

$(BUILD)/pipeline-match-flops.log: MODEL := spc_pipeline
$(BUILD)/pipeline-match-flops.log: SETTINGS := $(MATCH) ISSUE_SELECT=true HINTS=false $(TWO)

$(BUILD)/pipeline-match-old-contents.log: MODEL := spc_pipeline
$(BUILD)/pipeline-match-old-contents.log: SETTINGS := $(MATCH) MATCH_AT_WRITE=false $(ONE)
$(BUILD)/pipeline-match-old-contents.log: EXPECT := fetch issued while a window entry holds its address

$(BUILD)/pipeline-match-pair-unchecked.log: MODEL := spc_pipeline
$(BUILD)/pipeline-match-pair-unchecked.log: SETTINGS := $(MATCH) MATCH_NEW_PAIR=false $(ONE)
$(BUILD)/pipeline-match-pair-unchecked.log: EXPECT := fetch issued while a window entry holds its address

$(BUILD)/pipeline-match-start-unheld.log: MODEL := spc_pipeline
$(BUILD)/pipeline-match-start-unheld.log: SETTINGS := $(MATCH) START_HOLD=false $(ONE)
$(BUILD)/pipeline-match-start-unheld.log: EXPECT := fetch issued in the cycle of an upload start of its address

$(BUILD)/pipeline-match-waiting-only.log: MODEL := spc_pipeline
$(BUILD)/pipeline-match-waiting-only.log: SETTINGS := $(MATCH) MATCH_ISSUED_SLOT=false $(ONE)
$(BUILD)/pipeline-match-waiting-only.log: EXPECT := fetch issued while a window entry holds its address

# needs two uploads of one address
$(BUILD)/pipeline-match-per-slot.log: MODEL := spc_pipeline
$(BUILD)/pipeline-match-per-slot.log: SETTINGS := $(MATCH) MATCH_PER_ENTRY=false UPLOADS=2 WINDOW=2 $(ONE)
$(BUILD)/pipeline-match-per-slot.log: EXPECT := fetch issued while a window entry holds its address

$(BUILD)/pipeline-match-mark-unlatched.log: MODEL := spc_pipeline
$(BUILD)/pipeline-match-mark-unlatched.log: SETTINGS := $(MATCH) MARK_LATCHED=false $(ONE)
$(BUILD)/pipeline-match-mark-unlatched.log: EXPECT := program read during an upload streamed

$(addprefix $(BUILD)/,$(addsuffix .log,$(filter messages%,$(RUNS)))): spc_messages.m Makefile
$(addprefix $(BUILD)/,$(addsuffix .log,$(filter pipeline%,$(RUNS)))): spc_pipeline.m Makefile

$(BUILD):
	mkdir -p $@

# Each run copies its model, sets its constants, generates and compiles the
# verifier and runs it. A run that expects a counterexample passes only when
# the verifier stops on exactly that error.
$(BUILD)/%.log: | $(BUILD)
	@command -v $(RUMUR) > /dev/null || { echo "protocol: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	@echo "protocol: $* generating from $(MODEL).m $(SETTINGS)"
	@date +%s > $(BUILD)/$*.start
	@cp $(MODEL).m $(BUILD)/$*.m
	@for setting in $(SETTINGS); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  sed -i "s/^  $$name: [a-z0-9]*;/  $$name: $$value;/" $(BUILD)/$*.m; \
	  grep -q "^  $$name: $$value;" $(BUILD)/$*.m || { echo "protocol: $*: constant $$name not set"; exit 1; }; \
	done
	@$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/$*.c $(BUILD)/$*.m
	@$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	@echo "protocol: $* checking"
	@start=$$(date +%s); \
	status=0; \
	timeout $(RUN_LIMIT) $(BUILD)/$* > $(BUILD)/$*.out 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	total=$$(( $$(date +%s) - $$(cat $(BUILD)/$*.start) )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(BUILD)/$*.out); \
	errors=$$(sed -n 's/^[[:space:]]*\([0-9]*\) error(s) found.*/\1/p' $(BUILD)/$*.out); \
	if [ $$status -eq 124 ]; then \
	  echo "protocol: $* FAIL, stopped after $(RUN_LIMIT) s"; exit 1; \
	fi; \
	if [ -z "$$states" ]; then \
	  echo "protocol: $* FAIL, verifier gave no summary (exit $$status)"; exit 1; \
	fi; \
	if [ -z '$(EXPECT)' ]; then \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.out; then \
	    echo "protocol: $* FAIL, see $(BUILD)/$*.out"; \
	    grep -m1 -A2 "error trace for\|violated\|not hit" $(BUILD)/$*.out; \
	    exit 1; \
	  fi; \
	  result="pass"; \
	else \
	  if [ $$status -eq 0 ] || [ "$$errors" != 1 ] || ! grep -qF -- '$(EXPECT)' $(BUILD)/$*.out; then \
	    printf '%s\n' 'protocol: $* FAIL, expected the counterexample: $(EXPECT)'; \
	    echo "protocol: $* verifier output in $(BUILD)/$*.out"; \
	    exit 1; \
	  fi; \
	  result='counterexample as expected: $(EXPECT)'; \
	fi; \
	printf '%-36s %9s states %5s s %5s s  %s\n' "$*" "$$states" "$$seconds" "$$total" "$$result" > $(BUILD)/$*.result; \
	echo "protocol: $* $$result ($$states states, $$seconds s checking, $$total s with generation)"; \
	mv $(BUILD)/$*.out $@
