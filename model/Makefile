# ---------------------------------------------------------------------------
# Makefile : model checking of the bank and port protocol
# ---------------------------------------------------------------------------

SHELL       := /bin/bash
BUILD       ?= ../build/model
THREADS     ?= 2
LIMIT       ?= 300
CC          ?= cc
CFLAGS      := -std=c11 -O2 -mcx16
RUMUR_FLAGS := --deadlock-detection off --colour off

MODELS      := rma_protocol rma_bank_pipeline

# Injected faults, each of which one check must catch
FAULTS      := rma_protocol.EARLY_FLUSH_DONE \
               rma_protocol.SINGLE_DIRTY_BIT \
               rma_protocol.GET_SKIPS_WRITE_BACK \
               rma_protocol.FLUSH_ONE_BANK \
               rma_protocol.PUT_KEEPS_LINE \
               rma_protocol.DOUBLE_FLUSH_DONE \
               rma_bank_pipeline.NO_TAG_FORWARD \
               rma_bank_pipeline.NO_REPLAY \
               rma_bank_pipeline.NO_RESULT_FORWARD \
               rma_bank_pipeline.ROOM_CHECK_INVERTED \
               rma_bank_pipeline.HIT_CHECK_ONE_WAY \
               rma_bank_pipeline.DROP_SQUASHED \
               rma_bank_pipeline.GET_DROPS_DIRTY

# Faults of the plan that are still open, which must still fail
OPEN        := rma_protocol.SECOND_LINE

expect.EARLY_FLUSH_DONE     := flag reached host memory before the data it orders
expect.SINGLE_DIRTY_BIT     := unwritten atomic keeps its dirty bit
expect.GET_SKIPS_WRITE_BACK := leaves the serial value in memory
expect.FLUSH_ONE_BANK       := liveness property "every request completes" violated
expect.PUT_KEEPS_LINE       := the cached line holds the serial value
expect.DOUBLE_FLUSH_DONE    := FLUSH_DONE without a FLUSH
expect.NO_TAG_FORWARD       := wrote a cached line keeps its dirty bit
expect.NO_REPLAY            := wrote a cached line keeps its dirty bit
expect.NO_RESULT_FORWARD    := atomic fetched a value out of serial order
expect.ROOM_CHECK_INVERTED  := liveness property "the bank drains" violated
expect.HIT_CHECK_ONE_WAY    := no set holds a line twice
expect.DROP_SQUASHED        := every accepted request completes once
expect.GET_DROPS_DIRTY      := get returned a block out of serial order
expect.SECOND_LINE          := responses of one source to one bank left out of order

.PHONY: all faults open clean $(MODELS) $(FAULTS) $(OPEN)
.SECONDARY:
.NOTPARALLEL:

all: $(MODELS)

faults: $(FAULTS)

open: $(OPEN)

# ---------------------------------------------------------------------------
# Checkers
# ---------------------------------------------------------------------------

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	@command -v rumur > /dev/null || { echo "rumur is not installed (Debian package rumur)"; exit 1; }
	rumur --threads $(THREADS) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# A run passes only on exit 0 with "No error found" and a parsed state count
# within the time limit.
$(MODELS): %: $(BUILD)/%
	@status=0; timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1 || status=$$?; \
	figures=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired in \([0-9]*\)s\.$$/\1 states, \2 rules fired, \3 s/p' $(BUILD)/$*.log); \
	if [ $$status -eq 124 ]; then \
	  echo "$*: FAIL, no result within $(LIMIT) s"; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  echo "$*: FAIL (exit $$status), see $(BUILD)/$*.log"; \
	  grep -A2 "error trace for\|not hit" $(BUILD)/$*.log | head -20; exit 1; \
	elif [ -z "$$figures" ]; then \
	  echo "$*: FAIL, no state count in $(BUILD)/$*.log"; exit 1; \
	fi; \
	echo "$*: PASS, $$figures"

# Variants run on one thread, so that the first error found is repeatable.
# Each must stop on its expected error, not on a time-out or another error.
$(FAULTS) $(OPEN): | $(BUILD)
	@model=$(basename $@); switch=$(subst .,,$(suffix $@)); variant=$(BUILD)/$@; \
	sed "s/^\(  $$switch *: \)false;/\1true;/" $$model.m > $$variant.m; \
	if cmp -s $$model.m $$variant.m; then echo "$@: FAIL, switch not found"; exit 1; fi; \
	rumur --threads 1 $(RUMUR_FLAGS) --output $$variant.c $$variant.m || exit 1; \
	$(CC) $(CFLAGS) -o $$variant $$variant.c -lpthread || exit 1; \
	status=0; timeout $(LIMIT) $$variant > $$variant.log 2>&1 || status=$$?; \
	figures=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired in \([0-9]*\)s\.$$/\1 states, \2 rules fired, \3 s/p' $$variant.log); \
	if [ $$status -eq 1 ] && grep -qF '$(expect.$(subst .,,$(suffix $@)))' $$variant.log; then \
	  echo "$@: $(if $(filter $@,$(OPEN)),still open,caught), $$figures"; \
	  grep -F '$(expect.$(subst .,,$(suffix $@)))' $$variant.log | head -1; \
	else \
	  echo "$@: FAIL (exit $$status), expected error not reported, see $$variant.log"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)
