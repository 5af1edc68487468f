# ============================================================================
# Makefile
# Build and check the protocol models with Rumur
# ============================================================================

RUMUR   ?= rumur
CC      ?= cc
THREADS ?= 4
LIMIT   ?= 600
BUILD   ?= ../../build/model

RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection stuck --quiet
CFLAGS      = -O2 -mcx16

.PHONY: all message pipeline pipeline_eviction counterexample clean

all: message pipeline pipeline_eviction counterexample

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/message_no_drain.m: message.m | $(BUILD)
	sed 's/^\(  DRAIN_CONFIRM *: *\)true;/\1false;/' $< > $@
	grep -q 'DRAIN_CONFIRM : false;' $@

$(BUILD)/pipeline_eviction.m: pipeline.m | $(BUILD)
	sed -e 's/^\(  BLOCK_COUNT *: *\)1;/\12;/' -e 's/^\(  LINE_COUNT *: *\)2;/\11;/' \
	    -e 's/^\(  EPOCH_WRITES *: *\)2;/\13;/' -e 's/^\(  WALK_BOUND *: *\)15;/\119;/' $< > $@
	grep -q 'BLOCK_COUNT   : 2;' $@
	grep -q 'LINE_COUNT    : 1;' $@
	grep -q 'EPOCH_WRITES  : 3;' $@
	grep -q 'WALK_BOUND    : 19;' $@

$(BUILD)/message_no_drain.c $(BUILD)/pipeline_eviction.c: %.c: %.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# A run passes only on the verifier's own "No error found" within the limit.
message pipeline pipeline_eviction: %: $(BUILD)/%
	timeout $(LIMIT) $< > $(BUILD)/$@.log 2>&1 || { tail -40 $(BUILD)/$@.log; exit 1; }
	grep -q 'No error found' $(BUILD)/$@.log
	grep -A2 'State Space Explored' $(BUILD)/$@.log

# The message model without the drain confirmation must fail.
counterexample: $(BUILD)/message_no_drain
	! timeout $(LIMIT) $< > $(BUILD)/$@.log 2>&1
	grep -q 'write of the closed epoch' $(BUILD)/$@.log
	grep -A1 'error trace for' $(BUILD)/$@.log

clean:
	rm -rf $(BUILD)
