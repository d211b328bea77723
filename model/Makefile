# Murphi models of the miss protocol and the bank pipeline

BUILD ?= ../build/model
THREADS ?= 2
RUMUR ?= rumur
RUMUR_FLAGS = --deadlock-detection stuck --threads $(THREADS)
CC = gcc
CFLAGS = -O2 -mcx16
LDLIBS = -lpthread

MODELS = protocol pipeline

# Rules whose removal each model must catch
PROTOCOL_FAULTS = HOLD_UNTIL_CREDIT FLUSH_WAITS_CREDIT VICTIM_IN_ORDER \
	FABRIC_PORT_RESET RELEASE_AFTER_OLDER_DECIDED INVALID_FIRST
PIPELINE_FAULTS = SAME_VERTEX_SPACING FORWARD_B9_B10 BYPASS_ALLOCATIONS BYPASS_RELEASE \
	VICTIM_WAITS_FOR_WRITES OWN_VICTIM_WAITS_FOR_WRITES FILL_BUBBLE ANSWER_SEES_B0 ANSWER_SEES_B2 \
	PEND_FREE_HISTORY

.PHONY: all counterexamples clean $(MODELS)

all: $(MODELS)

$(MODELS): %: $(BUILD)/%
	@echo "== $@"
	@/usr/bin/time -f "$@: %e s" $< > $(BUILD)/$@.log 2>&1 \
		|| { tail -40 $(BUILD)/$@.log; echo "$@: property failed"; exit 1; }
	@grep -E "states,|s$$" $(BUILD)/$@.log | tail -2

$(BUILD)/%: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@.c $<
	$(CC) $(CFLAGS) -o $@ $@.c $(LDLIBS)

$(BUILD):
	mkdir -p $@

# Each fault must give an error trace
counterexamples: | $(BUILD)
	@for fault in $(PROTOCOL_FAULTS); do \
		THREADS=$(THREADS) ./fault.sh protocol $$fault $(BUILD) || exit 1; \
	done
	@for fault in $(PIPELINE_FAULTS); do \
		THREADS=$(THREADS) ./fault.sh pipeline $$fault $(BUILD) || exit 1; \
	done

clean:
	rm -rf $(BUILD)
