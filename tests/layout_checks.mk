# ---------------------------------------------------------------------------
# layout_checks.mk : flat timing, SLVT share and IR split
# ---------------------------------------------------------------------------

LAYOUT_CHECKS        = $(BUILD)/own/layout
LAYOUT_CHECK_THREADS := 4
TIMING_MODES         := func shift
TIMING_CORNERS       := SS FF

# The checks read the layouts that stand in $(BUILD) and fail where one is
# missing. No layout file is a prerequisite, so that none is rebuilt here.
layouts_present = @for file in $(1); do test -f $$file || { echo "no layout file $$file"; exit 1; }; done

.PHONY: layout-checks flat-timing flat-timing-fault vt-share vt-share-fault ir-split ir-split-fault
layout-checks: flat-timing flat-timing-fault vt-share vt-share-fault ir-split ir-split-fault

# ---------------------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------------------

FLAT_INPUTS = $(BUILD)/meaux_rma/6_final_timing.v $(BUILD)/meaux_rma/6_final.spef \
              $(BUILD)/rma_port/6_final_timing.v $(BUILD)/rma_port/6_final.spef

flat_env = $(call layout_env,meaux_rma) LAYOUT_THREADS=$(LAYOUT_CHECK_THREADS) \
           TOP_NETLIST=$(BUILD)/meaux_rma/6_final_timing.v TOP_SPEF=$(BUILD)/meaux_rma/6_final.spef \
           PARTITION_NETLIST=$(BUILD)/rma_port/6_final_timing.v PARTITION_SPEF=$(BUILD)/rma_port/6_final.spef \
           TIMING_MODE=$(1) TIMING_CORNER=$(2) TIMING_SDC=constraints/meaux_rma.$(1).sdc

# One session for each mode and corner, passed only on exit 0 and a PASS line
flat_timing_run = rm -f $(LAYOUT_CHECKS)/flat_timing_$(1)_$(2).rpt; \
  $(call flat_env,$(1),$(2)) TIMING_REPORT=$(LAYOUT_CHECKS)/flat_timing_$(1)_$(2).rpt \
  $(PLACE_ROUTE) -exit -no_init -threads $(LAYOUT_CHECK_THREADS) -log $(LAYOUT_CHECKS)/flat_timing_$(1)_$(2).log \
  tests/flat_timing.tcl > /dev/null 2>&1; status=$$?; \
  tail -1 $(LAYOUT_CHECKS)/flat_timing_$(1)_$(2).rpt 2>/dev/null || echo "flat_timing $(1) $(2): no report"; \
  test $$status -eq 0 && grep -q "^flat_timing $(1) $(2): PASS" $(LAYOUT_CHECKS)/flat_timing_$(1)_$(2).rpt

# The sessions run one after the other, each to its end.
flat-timing:
	$(call layouts_present,$(FLAT_INPUTS))
	@mkdir -p $(LAYOUT_CHECKS)
	@failed=0; \
	for mode in $(TIMING_MODES); do \
	  for corner in $(TIMING_CORNERS); do \
	    ( $(call flat_timing_run,$${mode},$${corner}) ) || failed=$$((failed + 1)); \
	  done; \
	done; \
	echo "flat timing: $$failed of $(words $(foreach mode,$(TIMING_MODES),$(TIMING_CORNERS))) sessions failed"; \
	test $$failed -eq 0

define FLAT_TIMING_SESSION
.PHONY: flat-timing-$(1)-$(2)
flat-timing-$(1)-$(2):
	$$(call layouts_present,$$(FLAT_INPUTS))
	@mkdir -p $$(LAYOUT_CHECKS)
	@$$(call flat_timing_run,$(1),$(2))
endef
$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(eval $(call FLAT_TIMING_SESSION,$(mode),$(corner)))))

# A partition register given a late data input must fail setup by name.
TIMING_FAULT_DIR = $(LAYOUT_CHECKS)/timing_fault
flat-timing-fault:
	$(call layouts_present,$(FLAT_INPUTS))
	@mkdir -p $(TIMING_FAULT_DIR)
	@rm -f $(TIMING_FAULT_DIR)/flat_timing_func_SS.rpt $(TIMING_FAULT_DIR)/expected
	! $(call flat_env,func,SS) TIMING_REPORT=$(TIMING_FAULT_DIR)/flat_timing_func_SS.rpt \
	  TIMING_HOOK=tests/cases/timing_fault.tcl TIMING_FAULT_EXPECTED=$(TIMING_FAULT_DIR)/expected \
	  $(PLACE_ROUTE) -exit -no_init -threads $(LAYOUT_CHECK_THREADS) -log $(TIMING_FAULT_DIR)/flat_timing.log \
	  tests/flat_timing.tcl > /dev/null 2>&1
	@endpoint=$$(sed -n 1p $(TIMING_FAULT_DIR)/expected); \
	awk -v endpoint="$$endpoint" '$$1 == "setup" && $$3 < 0 && $$4 == endpoint' \
	  $(TIMING_FAULT_DIR)/flat_timing_func_SS.rpt | grep -q . \
	  || { echo "missed: late data into $$endpoint"; exit 1; }; \
	grep -q '^flat_timing func SS: FAIL' $(TIMING_FAULT_DIR)/flat_timing_func_SS.rpt \
	  || { echo "no FAIL verdict"; exit 1; }; \
	echo "caught: late data into $$endpoint, clean setup slack $$(sed -n 2p $(TIMING_FAULT_DIR)/expected) ps"

# scan_en paths in shift
# A report and no check: the hold of scan_en into each partition and from
# every group of inputs, with the port budgets counted from the clock's
# source and from the mean clock arrival. The top's sign-off times the
# partitions only through views without scan_en.
.PHONY: scan-enable-paths
scan-enable-paths:
	$(call layouts_present,$(FLAT_INPUTS))
	@mkdir -p $(LAYOUT_CHECKS)
	@for corner in $(TIMING_CORNERS); do \
	  for budgets in source mean; do \
	    name=scan_enable_paths_$${budgets}_$${corner}; \
	    rm -f $(LAYOUT_CHECKS)/$${name}.rpt; \
	    $(call flat_env,shift,$${corner}) TIMING_BUDGETS=$${budgets} TIMING_REPORT=$(LAYOUT_CHECKS)/$${name}.rpt \
	      $(PLACE_ROUTE) -exit -no_init -threads $(LAYOUT_CHECK_THREADS) -log $(LAYOUT_CHECKS)/$${name}.log \
	      tests/scan_enable_paths.tcl > /dev/null 2>&1 || { tail -5 $(LAYOUT_CHECKS)/$${name}.log; exit 1; }; \
	    echo "$(LAYOUT_CHECKS)/$${name}.rpt"; \
	  done; \
	done

# ---------------------------------------------------------------------------
# SLVT share
# ---------------------------------------------------------------------------

VT_INPUTS   = $(BUILD)/meaux_rma/6_final.def $(BUILD)/rma_port/6_final.def
VT_LEFS     = $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
              $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
VT_SHARE    = $(PYTHON_EXE) tests/vt_share.py --lef $(VT_LEFS) --top meaux_rma $(BUILD)/meaux_rma/6_final.def

vt-share:
	$(call layouts_present,$(VT_INPUTS))
	@mkdir -p $(LAYOUT_CHECKS)
	$(VT_SHARE) --partition rma_port $(BUILD)/rma_port/6_final.def --report $(LAYOUT_CHECKS)/vt_share.rpt

# A partition copy at 25.5% SLVT must fail and one at 24.9% must pass.
VT_FAULT_DIR = $(LAYOUT_CHECKS)/vt_fault
vt-share-fault:
	$(call layouts_present,$(VT_INPUTS))
	@mkdir -p $(VT_FAULT_DIR)
	$(PYTHON_EXE) tests/cases/vt_swap.py $(BUILD)/rma_port/6_final.def $(VT_FAULT_DIR)/rma_port_over.def --share 25.5
	! $(VT_SHARE) --partition rma_port $(VT_FAULT_DIR)/rma_port_over.def --report $(VT_FAULT_DIR)/over.rpt
	grep -q '^rma_port .* FAIL$$' $(VT_FAULT_DIR)/over.rpt || { echo "missed: partition at 25.5% SLVT"; exit 1; }
	$(PYTHON_EXE) tests/cases/vt_swap.py $(BUILD)/rma_port/6_final.def $(VT_FAULT_DIR)/rma_port_under.def --share 24.9
	$(VT_SHARE) --partition rma_port $(VT_FAULT_DIR)/rma_port_under.def --report $(VT_FAULT_DIR)/under.rpt
	@rm -f $(VT_FAULT_DIR)/rma_port_over.def $(VT_FAULT_DIR)/rma_port_under.def
	@echo "caught: partition at 25.5% SLVT; passed at 24.9%"

# ---------------------------------------------------------------------------
# IR split
# ---------------------------------------------------------------------------

IR_RUNS     ?= $(BUILD)/signoff
IR_CASES     = tests/cases/ir_split
ir_split     = $(PYTHON_EXE) tests/ir_split.py \
               --top meaux_rma $(1)/meaux_rma signoff/meaux_rma.limits.toml \
               --partition rma_port $(2)/rma_port signoff/rma_port.limits.toml --report $(3)

ir-split:
	@mkdir -p $(LAYOUT_CHECKS)
	$(call ir_split,$(IR_RUNS),$(IR_RUNS),$(LAYOUT_CHECKS)/ir_split.rpt)

# Each bad case must fail for its own reason, and the good one pass.
IR_FAULT_DIR = $(LAYOUT_CHECKS)/ir_fault
ir-split-fault:
	@mkdir -p $(IR_FAULT_DIR)
	$(call ir_split,$(IR_CASES)/pass,$(IR_CASES)/pass,$(IR_FAULT_DIR)/pass.rpt) > /dev/null
	! $(call ir_split,$(IR_CASES)/over_sum,$(IR_CASES)/over_sum,$(IR_FAULT_DIR)/over_sum.rpt) > /dev/null
	grep -q '^VDD .* 3\.27 .* FAIL$$' $(IR_FAULT_DIR)/over_sum.rpt || { echo "missed: VDD over the sum"; exit 1; }
	! $(call ir_split,$(IR_CASES)/over_share,$(IR_CASES)/over_share,$(IR_FAULT_DIR)/over_share.rpt) > /dev/null
	grep -q '^VSS .* FAIL$$' $(IR_FAULT_DIR)/over_share.rpt || { echo "missed: partition over its share"; exit 1; }
	! $(call ir_split,$(IR_CASES)/missing_rail,$(IR_CASES)/missing_rail,$(IR_FAULT_DIR)/missing_rail.rpt) > /dev/null
	grep -q 'meaux_rma: no ir item for VSS' $(IR_FAULT_DIR)/missing_rail.rpt || { echo "missed: VSS missing"; exit 1; }
	! $(call ir_split,$(IR_CASES)/pass,$(IR_FAULT_DIR)/nothing,$(IR_FAULT_DIR)/missing_run.rpt) > /dev/null
	grep -q 'rma_port: no run folder' $(IR_FAULT_DIR)/missing_run.rpt || { echo "missed: partition run missing"; exit 1; }
	! $(call ir_split,$(IR_CASES)/figure_mismatch,$(IR_CASES)/figure_mismatch,$(IR_FAULT_DIR)/figure_mismatch.rpt) > /dev/null
	grep -q 'rma_port: ir_drop_pct is 0.95' $(IR_FAULT_DIR)/figure_mismatch.rpt || { echo "missed: figure mismatch"; exit 1; }
	@echo "caught: over the sum, over a share, a missing rail, a missing run, a figure that disagrees; passed the good case"
