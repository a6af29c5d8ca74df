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

model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)/*
