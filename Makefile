# ---------------------------------------------------------------------------
# Makefile : Meaux-RMA build, from RTL to hand-off views
# ---------------------------------------------------------------------------

SHELL        := /bin/bash
BUILD        := build
THREADS      ?= 8
BLOCKS       := rma_port meaux_rma

# RTL by level
RTL_COMMON   := rtl/rma_pkg.sv rtl/rma_sync.sv rtl/rma_reset_sync.sv \
                rtl/rma_clock_gate.sv rtl/rma_clock_mux.sv rtl/rma_ring_node.sv
RTL_PORT     := $(RTL_COMMON) $(sort $(wildcard rtl/rma_port*.sv)) rtl/rma_ingress.sv \
                rtl/rma_source_table.sv rtl/rma_issue.sv rtl/rma_egress.sv
RTL_TOP      := $(RTL_COMMON) $(sort $(wildcard rtl/rma_bank*.sv)) rtl/rma_sram_data.sv \
                rtl/rma_sram_tag.sv rtl/rma_crossbar.sv rtl/rma_host_port.sv \
                rtl/rma_event_port.sv rtl/rma_clock_gen.sv rtl/meaux_rma.sv

.PHONY: all rtl synth place route views signoff model bench check clean
all: views

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, so that a
# stage reruns on a change of content and not on a change of date.
$(BUILD)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_INPUTS_$*) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
FORCE:

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include tests/own_checks.mk
include tests/layout_checks.mk
include tests/fence_case.mk
include tests/unit/unit.mk
include tests/link_cases.mk
include tests/mutants.mk

# Protocol models, outside CI
model:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)/*

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

SIGNOFF       ?= signoff
SIGNOFF_FLAGS ?=

# make signoff builds both levels to GDS, runs the sign-off of the partition
# and then of the top, and then the own checks. Every step runs to its end,
# and the target fails if any step failed.
SIGNOFF_STEPS := signoff-rma_port signoff-meaux_rma reset-race reset-race-fault \
                 four-state scan-shift floorplan-check \
                 floorplan-check-fault utilization-check utilization-check-fault clock-report \
                 clock-report-fault layout-checks unit-bank unit-bank-fault unit-port link-cases \
                 link-cases-fault fence-case mutant-proofs

.PHONY: signoff-rma_port signoff-meaux_rma signoff-layouts
signoff: signoff-layouts
	@pass=0; fail=0; failed=; \
	for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then pass=$$((pass + 1)); echo "PASS $$step"; \
	  else fail=$$((fail + 1)); failed="$$failed $$step"; echo "FAIL $$step"; fi; \
	done; \
	echo "$$pass passed, $$fail failed:$$failed"; test $$fail -eq 0

signoff-layouts: $(foreach block,$(BLOCKS),$(BUILD)/$(block)/6_final.gds) views
# Each level's prerequisites are the files that its configuration reads.
signoff-rma_port: $(foreach file,synth/rma_port.v 6_final.def 6_final.gds,$(BUILD)/rma_port/$(file)) views
	$(SIGNOFF) run signoff/rma_port.toml $(SIGNOFF_FLAGS)
signoff-meaux_rma: $(foreach file,synth/meaux_rma.v 6_final.def 6_final.gds,$(BUILD)/meaux_rma/$(file)) views
	$(SIGNOFF) run signoff/meaux_rma.toml $(SIGNOFF_FLAGS)

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

CI_CHECKS    := lock,design,bench,coverage,mutants
# Four lanes run side by side, the steps of each in turn. Each step's output
# goes to its own log, and the logs are printed in this order at the end.
CI_LANES     := "ci-function-rma_port" \
                "ci-function-meaux_rma" \
                "ci-place-rma_port ci-equivalence-rma_port ci-early-rma_port ci-early-meaux_rma ci-floorplan" \
                "mutant-proofs unit-port link-cases link-cases-fault"
CI_STEPS     := $(subst ",,$(CI_LANES))
CI_LOGS      := $(BUILD)/ci

.PHONY: ci $(CI_STEPS)
ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS); \
	for lane in $(CI_LANES); do \
	  ( for step in $$lane; do \
	      start=$$(date +%s); \
	      if $(MAKE) --no-print-directory $$step > $(CI_LOGS)/$$step.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	      echo "$$verdict $$step, $$(( $$(date +%s) - start )) s" > $(CI_LOGS)/$$step.verdict; \
	    done ) & \
	done; \
	wait; \
	pass=0; fail=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; cat $(CI_LOGS)/$$step.log; \
	done; \
	for step in $(CI_STEPS); do \
	  if [ -f $(CI_LOGS)/$$step.verdict ]; then cat $(CI_LOGS)/$$step.verdict; else echo "FAIL $$step, no verdict" ; fi; \
	  if grep -q '^PASS ' $(CI_LOGS)/$$step.verdict 2>/dev/null; then pass=$$((pass + 1)); else fail=$$((fail + 1)); fi; \
	done; \
	echo "$$pass passed, $$fail failed"; test $$fail -eq 0

# Pattern rules do not serve phony targets, so each level has its own rule.
ci-function-rma_port:
	$(SIGNOFF) run signoff/rma_port.toml --only $(CI_CHECKS) --out $(BUILD)/signoff/ci-rma_port

ci-function-meaux_rma:
	$(SIGNOFF) run signoff/meaux_rma.toml --only $(CI_CHECKS) --out $(BUILD)/signoff/ci-meaux_rma

ci-place-rma_port: $(BUILD)/rma_port/3_place.odb

ci-equivalence-rma_port: ci-place-rma_port
	$(MAKE) --no-print-directory equivalence-rma_port EQUIVALENCE_NETLIST_rma_port=$(BUILD)/rma_port/3_place.v

ci-early-rma_port: ci-place-rma_port
	$(SIGNOFF) run signoff/rma_port.toml --early $(BUILD)/rma_port/3_place.def --out $(BUILD)/signoff/early-rma_port

ci-early-meaux_rma: synth-meaux_rma
	$(SIGNOFF) run signoff/meaux_rma.toml --early $(BUILD)/meaux_rma/synth/meaux_rma.v --out $(BUILD)/signoff/early-meaux_rma

ci-floorplan: ci-place-rma_port
	$(MAKE) --no-print-directory floorplan-check-rma_port floorplan-check-fault-rma_port
