MODEL_SOURCE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(or $(BUILD),build)/model
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -std=c11 -O2 -mcx16
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300

# MODEL RUNS
# Each run is a model file and the constants that differ from the file.
MODEL_RUNS := messages messages-posts messages-close messages-ranges pipeline

messages.source := messages
messages-posts.source := messages
messages-posts.constants := SEGMENTS=2 POSTS=2
messages-close.source := messages
messages-close.constants := SEGMENTS=2 POSTS=1 CLOSES=1
messages-ranges.source := messages
messages-ranges.constants := SEQ_END=6 WINDOW=6 SEGMENTS=4 POSTS=0 PAGE_QUEUE=1
pipeline.source := pipeline

# FAULT RUNS
# Each must stop with its own message, which shows that the check sees the fault.
FAULT_RUNS := messages-fault1 messages-fault2 messages-fault3 messages-fault4 messages-fault5 \
              messages-fault6 messages-fault7 pipeline-fault1 pipeline-fault2

messages-fault1.source := messages
messages-fault1.constants := FAULT=1
messages-fault1.expect := buffer completed with a byte unwritten
messages-fault2.source := messages
messages-fault2.constants := FAULT=2
messages-fault2.expect := invariant "placed bytes reach completion" failed
messages-fault3.source := messages
messages-fault3.constants := FAULT=3
messages-fault3.expect := invariant "placed bytes reach completion" failed
messages-fault4.source := messages
messages-fault4.constants := FAULT=4 $(messages-posts.constants)
messages-fault4.expect := buffer completed with a byte unwritten
messages-fault5.source := messages
messages-fault5.constants := FAULT=5 $(messages-ranges.constants)
messages-fault5.expect := edge update passes a byte that was never written
messages-fault6.source := messages
messages-fault6.constants := FAULT=6 $(messages-close.constants)
messages-fault6.expect := segment of a closed stream looked up on the reopened connection
messages-fault7.source := messages
messages-fault7.constants := FAULT=7 $(messages-posts.constants)
messages-fault7.expect := record queue overflow after admission
pipeline-fault1.source := pipeline
pipeline-fault1.constants := FAULT=1
pipeline-fault1.expect := command reads a state that differs from the sequential order
pipeline-fault2.source := pipeline
pipeline-fault2.constants := FAULT=2
pipeline-fault2.expect := command reads a state that differs from the sequential order

# BUILD ONE RUN
# The constants are set by editing a copy, since Murphi has no command-line defines.
# A fault run is built with one thread so that its counterexample is a shortest one.
# States left once the sender's budget is spent have no successor by design, so rumur's
# own deadlock check is off and the models check progress with their own properties.
define model_build
	mkdir -p $(MODEL_BUILD)
	cp $(MODEL_SOURCE)/$($(1).source).m $(MODEL_BUILD)/$(1).m
	for setting in $($(1).constants); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  grep -q "^  $$name: " $(MODEL_BUILD)/$(1).m || { echo "$(1): no constant $$name"; exit 1; }; \
	  sed -i -E "s/^(  $$name: )[^;]*;/\1$$value;/" $(MODEL_BUILD)/$(1).m; \
	done
	$(RUMUR) --quiet --threads $(2) --deadlock-detection off \
	  --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
endef

.PHONY: model model-faults $(addprefix model-,$(MODEL_RUNS) $(FAULT_RUNS))

model: $(addprefix model-,$(MODEL_RUNS))

model-faults: $(addprefix model-,$(FAULT_RUNS))

$(addprefix model-,$(MODEL_RUNS)): model-%:
	$(call model_build,$*,$(MODEL_THREADS))
	status=0; \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: out of time after $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  grep -A 2 "error trace for" $(MODEL_BUILD)/$*.log; \
	  echo "$*: failed, see $(MODEL_BUILD)/$*.log"; \
	  exit 1; \
	fi
	@echo "$*: $$(grep -E -o '[0-9]+ states, [0-9]+ rules fired in [0-9]+s' $(MODEL_BUILD)/$*.log)"

$(addprefix model-,$(FAULT_RUNS)): model-%:
	$(call model_build,$*,1)
	status=0; \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "$*: expected a counterexample, status $$status"; exit 1; fi; \
	if ! grep -q "error trace for" $(MODEL_BUILD)/$*.log \
	   || ! grep -q -F '$($*.expect)' $(MODEL_BUILD)/$*.log; then \
	  echo "$*: did not fail with: $($*.expect)"; \
	  exit 1; \
	fi
	@echo "$*: fails as expected, trace in $(MODEL_BUILD)/$*.log"
