# ---------------------------------------------------------------------------
# handoff.mk : hand-off views for NIC integration and their checks
# ---------------------------------------------------------------------------

HANDOFF          := $(BUILD)/handoff
HANDOFF_WORK     := $(BUILD)/handoff-work
HANDOFF_CHECKS   := $(BUILD)/handoff-check
HANDOFF_PORT     := $(HANDOFF)/rma_port
HANDOFF_TOP      := $(HANDOFF)/meaux_rma
PORT_WORK        := $(HANDOFF_WORK)/rma_port
SRAM_NAMES       := $(basename $(notdir $(SRAM_LEF)))

.PHONY: handoff handoff-check handoff-check-fault handoff-timing handoff-timing-fault \
        handoff-pins handoff-pins-fault handoff-crossing-fault

# Layouts
# The hand-off reads the layouts that stand in $(BUILD) and rebuilds none:
# they are stamped by content and are never a prerequisite.
handoff_layouts = $(foreach file,6_final.odb 6_final_timing.v 6_final.spef 6_final.gds,$(BUILD)/$(1)/$(file))
STAMP_INPUTS_handoff_rma_port  = $(call handoff_layouts,rma_port)
STAMP_INPUTS_handoff_meaux_rma = $(call handoff_layouts,meaux_rma)
PORT_LAYOUT      := $(BUILD)/stamps/handoff_rma_port.sha
TOP_LAYOUT       := $(BUILD)/stamps/handoff_meaux_rma.sha

handoff_flat_env = TOP_NETLIST=$(BUILD)/meaux_rma/6_final_timing.v TOP_SPEF=$(BUILD)/meaux_rma/6_final.spef \
                   PARTITION_NETLIST=$(BUILD)/rma_port/6_final_timing.v PARTITION_SPEF=$(BUILD)/rma_port/6_final.spef

# A session writes to its log, whose end is shown where it fails
logged = > $(1) 2>&1 || { tail -20 $(1); exit 1; }

# Record of a view: the commit of the working tree, marked dirty where it
# holds changes, and the database of each level that made the view
handoff_commit = $$(git rev-parse --short HEAD)$$(test -z "$$(git status --porcelain)" || echo -dirty)
handoff_record = @mkdir -p $(HANDOFF_WORK)/records && { echo "commit $(handoff_commit)"; \
  for level in $(2); do \
    database=$(abspath $(BUILD))/$$level/6_final.odb; \
    echo "database $$database $$(date -r $$database '+%Y-%m-%d %H:%M')"; \
  done; } > $(HANDOFF_WORK)/records/$(notdir $(1))

# ---------------------------------------------------------------------------
# Partition
# ---------------------------------------------------------------------------

# Timing views, one corner a session, by the flow's own script and from its
# copy of the constraints without port drivers. The slow session also
# writes the abstract.
$(PORT_WORK)/rma_port_%.lib: $(PORT_LAYOUT) flow/stages/abstract.tcl $(VIEW_SDC)
	$(call layouts_present,$(call handoff_layouts,rma_port))
	@mkdir -p $(@D)
	$(call layout_env,rma_port) SDC=$(VIEW_SDC) VIEW_STAGE=6_final VIEW_CORNER=$* VIEWS_DIR=$(@D) \
	  $(PLACE_ROUTE) -exit -no_init -threads $(LAYOUT_THREADS) flow/stages/abstract.tcl $(call logged,$(@D)/abstract_$*.log)

.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(PORT_WORK)/rma_port_$(corner).lib)

$(PORT_WORK)/rma_port.lef: $(PORT_WORK)/rma_port_SS.lib
	@test -f $@ || { echo "the SS session wrote no abstract; remove $< to run it again"; exit 1; }

# The view writer follows no arc from one output of a cell to another, so
# each input whose paths cross such an arc (make handoff-arcs names them)
# gets its check tables from static timing in a session of its own.
VIEW_RETIMED_PINS := net_peer_up
RETIME_SCRIPTS    := flow/handoff/retime.tcl flow/handoff/view_tables.tcl
port_retime = $(call layout_env,rma_port) SDC=$(VIEW_SDC) VIEW_CORNER=$(1) RETIME_PINS='$(VIEW_RETIMED_PINS)' \
  RETIME_FLAT=0 RETIME_CLOCK_PIN=clk_port RETIME_CAPTURE_CLOCK=clk_port RETIME_VIEW=$(2) RETIME_OUT=$(3) \
  $(PLACE_ROUTE) -exit -no_init -threads $(LAYOUT_THREADS) flow/handoff/retime.tcl
$(HANDOFF_PORT)/rma_port_%.lib: $(PORT_WORK)/rma_port_%.lib $(RETIME_SCRIPTS) $(VIEW_SDC)
	@mkdir -p $(@D) $(PORT_WORK)/retime
	$(call port_retime,$*,$<,$(PORT_WORK)/retime/rma_port_$*.lib) $(call logged,$(PORT_WORK)/retime/rma_port_$*.log)
	cp $(PORT_WORK)/retime/rma_port_$*.lib $@
	$(call handoff_record,$@,rma_port)

# The abstract must be the one that the top was placed and routed with.
$(HANDOFF_PORT)/rma_port.lef: $(PORT_WORK)/rma_port.lef
	$(call layouts_present,$(PARTITION_LEF))
	diff -I 'generated-by' $(PARTITION_LEF) $< > /dev/null \
	  || { echo "the routed partition's abstract differs from $(PARTITION_LEF), which the top was built on"; exit 1; }
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_record,$@,rma_port)

$(HANDOFF_PORT)/rma_port.gds: $(PORT_LAYOUT)
	$(call layouts_present,$(call handoff_layouts,rma_port))
	@mkdir -p $(@D)
	cp $(BUILD)/rma_port/6_final.gds $@
	$(call handoff_record,$@,rma_port)

$(HANDOFF_PORT)/rma_port.v: $(PORT_LAYOUT)
	$(call layouts_present,$(call handoff_layouts,rma_port))
	@mkdir -p $(@D)
	cp $(BUILD)/rma_port/6_final_timing.v $@
	$(call handoff_record,$@,rma_port)

$(HANDOFF_PORT)/rma_port.spef: $(PORT_LAYOUT)
	$(call layouts_present,$(call handoff_layouts,rma_port))
	@mkdir -p $(@D)
	cp $(BUILD)/rma_port/6_final.spef $@
	$(call handoff_record,$@,rma_port)

$(HANDOFF_PORT)/rma_port.lvs.v: $(HANDOFF_WORK)/rma_port.lvs.v
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_record,$@,rma_port)

# ---------------------------------------------------------------------------
# Both levels
# ---------------------------------------------------------------------------

# Netlist of one level with fill, taps and supplies
$(HANDOFF_WORK)/%.lvs.v: $(BUILD)/stamps/handoff_%.sha flow/handoff/netlist.tcl
	$(call layouts_present,$(call handoff_layouts,$*))
	@mkdir -p $(@D)
	$(call layout_env,$*) NETLIST_FILE=$@ \
	  $(PLACE_ROUTE) -exit -no_init -threads $(LAYOUT_THREADS) flow/handoff/netlist.tcl $(call logged,$(@D)/$*_netlist.log)

# Constraints of each level and mode
define HANDOFF_CONSTRAINTS
$(HANDOFF)/$(1)/$(1).$(2).sdc: $(BUILD)/stamps/handoff_$(1).sha flow/handoff/constraints.tcl \
                                constraints/$(1).$(2).sdc constraints/$(1).common.sdc
	$$(call layouts_present,$$(call handoff_layouts,$(1)))
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	$(call layout_env,$(1)) SDC=constraints/$(1).$(2).sdc SDC_FILE=$$@ \
	  $$(PLACE_ROUTE) -exit -no_init -threads $$(LAYOUT_THREADS) flow/handoff/constraints.tcl \
	  $$(call logged,$(HANDOFF_WORK)/$(1)_$(2)_sdc.log)
	$$(call handoff_record,$$@,$(1))
endef
$(foreach level,$(BLOCKS),$(foreach mode,$(CLOCK_MODES),$(eval $(call HANDOFF_CONSTRAINTS,$(level),$(mode)))))

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------

# The partition GDS was merged into the top's when the flow streamed it.
$(HANDOFF_TOP)/meaux_rma.gds: $(TOP_LAYOUT) $(PORT_LAYOUT)
	$(call layouts_present,$(call handoff_layouts,meaux_rma))
	@mkdir -p $(@D)
	cp $(BUILD)/meaux_rma/6_final.gds $@
	$(call handoff_record,$@,meaux_rma rma_port)

$(HANDOFF_TOP)/meaux_rma.spef: $(TOP_LAYOUT)
	$(call layouts_present,$(call handoff_layouts,meaux_rma))
	@mkdir -p $(@D)
	cp $(BUILD)/meaux_rma/6_final.spef $@
	$(call handoff_record,$@,meaux_rma)

$(HANDOFF_TOP)/meaux_rma.lef: $(TOP_LAYOUT) flow/handoff/top_abstract.tcl
	$(call layouts_present,$(call handoff_layouts,meaux_rma))
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(call layout_env,meaux_rma) VIEW_LEF=$@ \
	  $(PLACE_ROUTE) -exit -no_init -threads $(LAYOUT_THREADS) flow/handoff/top_abstract.tcl \
	  $(call logged,$(HANDOFF_WORK)/meaux_rma_abstract.log)
	$(call handoff_record,$@,meaux_rma)

# Netlists with the partition as a module
$(HANDOFF_TOP)/meaux_rma.v: $(TOP_LAYOUT) $(PORT_LAYOUT)
	$(call layouts_present,$(call handoff_layouts,meaux_rma) $(call handoff_layouts,rma_port))
	@mkdir -p $(@D)
	cat $(BUILD)/rma_port/6_final_timing.v $(BUILD)/meaux_rma/6_final_timing.v > $@
	$(call handoff_record,$@,meaux_rma rma_port)

$(HANDOFF_TOP)/meaux_rma.lvs.v: $(HANDOFF_WORK)/rma_port.lvs.v $(HANDOFF_WORK)/meaux_rma.lvs.v
	@mkdir -p $(@D)
	cat $^ > $@
	$(call handoff_record,$@,meaux_rma rma_port)

# Timing models, one corner a session, from constraints without port drivers
TOP_MODEL_SDC    := $(HANDOFF_WORK)/sdc/meaux_rma.func.sdc
$(TOP_MODEL_SDC): constraints/meaux_rma.func.sdc constraints/meaux_rma.common.sdc
	@mkdir -p $(@D)
	for file in $^; do grep -v 'set_driving_cell' $$file > $(@D)/$$(basename $$file); done

# The top's model is flat, so it holds the partitions' paths from each
# netN_peer_up, whose check tables are re-timed as the partition's are.
TOP_MODEL_WORK   := $(HANDOFF_WORK)/top_model
TOP_RETIMED_PINS := $(foreach port,0 1 2 3,net$(port)_peer_up)
$(HANDOFF_TOP)/meaux_rma_%.lib: $(TOP_LAYOUT) $(PORT_LAYOUT) flow/handoff/top_model.tcl $(RETIME_SCRIPTS) \
                                tests/flat_design.tcl $(TOP_MODEL_SDC)
	$(call layouts_present,$(call handoff_layouts,meaux_rma) $(call handoff_layouts,rma_port))
	@mkdir -p $(@D) $(TOP_MODEL_WORK)
	$(call layout_env,meaux_rma) $(handoff_flat_env) SDC=$(TOP_MODEL_SDC) VIEW_CORNER=$* VIEWS_DIR=$(TOP_MODEL_WORK) \
	  $(PLACE_ROUTE) -exit -no_init -threads $(LAYOUT_THREADS) flow/handoff/top_model.tcl \
	  $(call logged,$(HANDOFF_WORK)/meaux_rma_model_$*.log)
	$(call layout_env,meaux_rma) $(handoff_flat_env) SDC=$(TOP_MODEL_SDC) VIEW_CORNER=$* RETIME_PINS='$(TOP_RETIMED_PINS)' \
	  RETIME_FLAT=1 RETIME_CLOCK_PIN=clk_core RETIME_CAPTURE_CLOCK=clk_port RETIME_VIEW=$(TOP_MODEL_WORK)/meaux_rma_$*.lib \
	  RETIME_OUT=$(TOP_MODEL_WORK)/retimed/meaux_rma_$*.lib \
	  $(PLACE_ROUTE) -exit -no_init -threads $(LAYOUT_THREADS) flow/handoff/retime.tcl \
	  $(call logged,$(TOP_MODEL_WORK)/retime_$*.log)
	cp $(TOP_MODEL_WORK)/retimed/meaux_rma_$*.lib $@
	$(call handoff_record,$@,meaux_rma rma_port)

# Crossing registers, from the flat clock report of each mode and corner
# A clock report also fails on skew or insertion, which is not judged here,
# so its exit status is shown and crossing.py requires a finished report.
HANDOFF_CLOCKS   := $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(HANDOFF_WORK)/clock/clock_$(mode)_$(corner).rpt))
$(HANDOFF_WORK)/clock/clock_%.rpt: $(TOP_LAYOUT) $(PORT_LAYOUT) tests/clock_report.tcl tests/flat_design.tcl
	$(call layouts_present,$(call handoff_layouts,meaux_rma) $(call handoff_layouts,rma_port))
	@mkdir -p $(@D)
	@rm -f $@
	$(call clock_env,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*))) CLOCK_REPORT=$@ \
	  $(PLACE_ROUTE) -exit -no_init -threads $(LAYOUT_THREADS) -log $(@D)/clock_$*.log tests/clock_report.tcl \
	  > /dev/null 2>&1 || echo "clock report $*: exit status $$?, its crossing rows are read all the same"

$(HANDOFF_TOP)/meaux_rma.crossing.rpt: $(HANDOFF_CLOCKS) flow/handoff/crossing.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/handoff/crossing.py --report $@ $(HANDOFF_CLOCKS)
	$(call handoff_record,$@,meaux_rma rma_port)

# ---------------------------------------------------------------------------
# Manifest
# ---------------------------------------------------------------------------

HANDOFF_VIEWS    := $(foreach level,$(BLOCKS),$(foreach kind,gds lef v lvs.v spef $(addsuffix .sdc,$(CLOCK_MODES)), \
                      $(HANDOFF)/$(level)/$(level).$(kind)) \
                      $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner).lib)) \
                    $(HANDOFF_TOP)/meaux_rma.crossing.rpt

$(HANDOFF)/manifest.txt: $(HANDOFF_VIEWS) flow/handoff/manifest.py
	$(PYTHON_EXE) flow/handoff/manifest.py --handoff $(HANDOFF) --records $(HANDOFF_WORK)/records \
	  --platform $(PLATFORM_DIR) --srams $(SRAM_NAMES) --out $@

handoff: $(HANDOFF)/manifest.txt

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

handoff-check: handoff-timing handoff-pins handoff-arcs
handoff-check-fault: handoff-timing-fault handoff-pins-fault handoff-crossing-fault handoff-arcs-fault \
                     handoff-retime-fault

# Timing on the views against flat timing
# Each mode and corner is timed four times: on the partition's views and
# flat, each with port budgets from the clock source and from the mean
# clock arrival. A figures file is kept only from a session that ends well.
TIMING_FIGURES   := $(HANDOFF_CHECKS)/timing
HANDOFF_FIGURES  := $(foreach side,views flat,$(foreach budgets,source mean,$(foreach mode,$(CLOCK_MODES), \
                      $(foreach corner,$(CLOCK_CORNERS),$(TIMING_FIGURES)/$(side)_$(budgets)_$(mode)_$(corner).txt))))
PARTITION_VIEW_FILES := $(HANDOFF_PORT)/rma_port.lef $(foreach corner,$(CLOCK_CORNERS),$(HANDOFF_PORT)/rma_port_$(corner).lib)

handoff_timing_env = $(call layout_env,meaux_rma) $(handoff_flat_env) LAYOUT_THREADS=$(LAYOUT_CHECK_THREADS) \
  TOP_SPEF=$(HANDOFF_TOP)/meaux_rma.spef PARTITION_LEF=$(HANDOFF_PORT)/rma_port.lef PARTITION_VIEWS=$(5) \
  TIMING_SIDE=$(1) TIMING_BUDGETS=$(2) TIMING_MODE=$(3) TIMING_CORNER=$(4) TIMING_SDC=constraints/meaux_rma.$(3).sdc
handoff_timing_words = $(word $(1),$(subst _, ,$(2)))
handoff_timing_compare = $(PYTHON_EXE) tests/handoff_timing.py --figures $(1) --modes $(2) --corners $(3) \
  --partition-setup flow/rma_port/setup.tcl --top-setup flow/meaux_rma/setup.tcl --report $(4)

$(TIMING_FIGURES)/%.txt: $(PARTITION_VIEW_FILES) $(HANDOFF_TOP)/meaux_rma.spef tests/handoff_timing.tcl \
                         tests/flat_design.tcl $(TOP_LAYOUT) $(PORT_LAYOUT)
	$(call layouts_present,$(call handoff_layouts,meaux_rma) $(call handoff_layouts,rma_port))
	@mkdir -p $(@D)
	@rm -f $@
	$(call handoff_timing_env,$(call handoff_timing_words,1,$*),$(call handoff_timing_words,2,$*),$(call \
	  handoff_timing_words,3,$*),$(call handoff_timing_words,4,$*),$(HANDOFF_PORT)) TIMING_FIGURES=$@ \
	  $(PLACE_ROUTE) -exit -no_init -threads $(LAYOUT_CHECK_THREADS) tests/handoff_timing.tcl \
	  > $(@D)/$*.log 2>&1 || { tail -5 $(@D)/$*.log; rm -f $@; exit 1; }

handoff-timing: $(HANDOFF_FIGURES) tests/handoff_timing.py
	$(call handoff_timing_compare,$(TIMING_FIGURES),$(CLOCK_MODES),$(CLOCK_CORNERS),$(HANDOFF_CHECKS)/handoff_timing.rpt)

# A partition view made optimistic must fail by name, and figures that are
# missing, cut short or garbled must fail the comparison. The model limits
# must hide no fault that they do not name, and none that has gone stale.
TIMING_FAULTS    := $(HANDOFF_CHECKS)/timing_fault
handoff-timing-fault: $(HANDOFF_FIGURES) tests/handoff_timing.py tests/cases/handoff_timing_faults.py \
                      tests/cases/handoff_limit_faults.py
	@rm -rf $(TIMING_FAULTS) && mkdir -p $(TIMING_FAULTS)
	$(PYTHON_EXE) tests/cases/handoff_timing_faults.py --lib $(HANDOFF_PORT)/rma_port_SS.lib \
	  --figures $(TIMING_FIGURES) --mode func --corner SS --out $(TIMING_FAULTS)
	$(PYTHON_EXE) tests/cases/handoff_limit_faults.py --figures $(TIMING_FIGURES) --mode func --corner SS \
	  --out $(TIMING_FAULTS)
	$(call handoff_timing_env,views,source,func,SS,$(TIMING_FAULTS)/views) \
	  TIMING_FIGURES=$(TIMING_FAULTS)/optimistic/views_source_func_SS.txt \
	  $(PLACE_ROUTE) -exit -no_init -threads $(LAYOUT_CHECK_THREADS) tests/handoff_timing.tcl \
	  $(call logged,$(TIMING_FAULTS)/optimistic.log)
	@set -o pipefail; cat $(TIMING_FAULTS)/expected $(TIMING_FAULTS)/limit_expected | while read -r case outcome pattern; do \
	  if $(call handoff_timing_compare,$(TIMING_FAULTS)/$$case,func,SS,$(TIMING_FAULTS)/$$case.rpt) > /dev/null; then \
	    test $$outcome = any || { echo "missed: $$case passed"; exit 1; }; fi; \
	  grep -Eq "$$pattern" $(TIMING_FAULTS)/$$case.rpt || { echo "missed: $$case, no line /$$pattern/"; exit 1; }; \
	  echo "$$([ $$outcome = any ] && echo seen || echo caught): $$case, /$$pattern/"; \
	done

# Pins of each LEF against its GDS
handoff_pins = $(PYTHON_EXE) tests/handoff_pins.py --top $(1) --lef $(2) --gds $(3) \
  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --report $(4)

handoff-pins: $(foreach level,$(BLOCKS),$(HANDOFF)/$(level)/$(level).lef $(HANDOFF)/$(level)/$(level).gds) tests/handoff_pins.py
	@mkdir -p $(HANDOFF_CHECKS)
	@failed=0; \
	for level in $(BLOCKS); do \
	  $(call handoff_pins,$$level,$(HANDOFF)/$$level/$$level.lef,$(HANDOFF)/$$level/$$level.gds, \
	    $(HANDOFF_CHECKS)/pins_$$level.rpt) || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# Each copy with one fault must fail for that fault.
PIN_FAULTS       := $(HANDOFF_CHECKS)/pin_fault
handoff-pins-fault: $(HANDOFF_PORT)/rma_port.lef $(HANDOFF_PORT)/rma_port.gds tests/handoff_pins.py \
                    tests/cases/handoff_pin_faults.py
	@rm -rf $(PIN_FAULTS) && mkdir -p $(PIN_FAULTS)
	$(PYTHON_EXE) tests/cases/handoff_pin_faults.py --lef $(HANDOFF_PORT)/rma_port.lef \
	  --gds $(HANDOFF_PORT)/rma_port.gds --top rma_port --out $(PIN_FAULTS)
	@while IFS='|' read -r case lef gds pattern; do \
	  if $(call handoff_pins,rma_port,$$lef,$$gds,$(PIN_FAULTS)/$$case.rpt) > /dev/null; then \
	    echo "missed: $$case passed"; exit 1; fi; \
	  grep -Fq "$$pattern" $(PIN_FAULTS)/$$case.rpt || { echo "missed: $$case, no line '$$pattern'"; exit 1; }; \
	  echo "caught: $$case"; \
	done < $(PIN_FAULTS)/expected

# Cells whose timing the views would miss: an arc from one output of a cell
# to another, on a path from an input or to an output (tests/handoff_arcs.py),
# unless the input's check tables are re-timed. The top's hand-off netlist
# holds the partition's module, which is traced through as the top's flat
# model is written. The reset inputs of both levels start no cone: the
# constraints bound them with set_max_delay -ignore_clock_latency, so no
# view times them and flat timing is their basis (doc/integration.rst,
# section 8.2). Nor does the top's scan_mode, which each mode holds by case
# analysis.
handoff_arcs = $(PYTHON_EXE) tests/handoff_arcs.py --netlist $(1) $(addprefix --lib ,$(2)) --report $(3) $(4)
ARC_RESET_REASON := a reset input, bounded with set_max_delay -ignore_clock_latency and timed flat
ARC_EXEMPT_meaux_rma := $(foreach port,rst_core_n rst_port_n rst_evt_n rst_ring_n,--exempt '$(port)=$(ARC_RESET_REASON)') \
                        --exempt 'scan_mode=held by case analysis in both modes'
ARC_EXEMPT_rma_port  := $(foreach port,rst_core_n rst_port_n rst_ring_n,--exempt '$(port)=$(ARC_RESET_REASON)') \
                        $(addprefix --retimed ,$(VIEW_RETIMED_PINS))
ARC_EXEMPT_meaux_rma += $(addprefix --retimed ,$(TOP_RETIMED_PINS))

handoff-arcs: $(foreach level,$(BLOCKS),$(HANDOFF)/$(level)/$(level).v) tests/handoff_arcs.py
	@mkdir -p $(HANDOFF_CHECKS)
	@failed=0; \
	$(call handoff_arcs,$(HANDOFF_PORT)/rma_port.v,$(CELL_LIBS) $(SRAM_LIBS),$(HANDOFF_CHECKS)/arcs_rma_port.rpt, \
	  $(ARC_EXEMPT_rma_port)) || failed=$$((failed + 1)); \
	$(call handoff_arcs,$(HANDOFF_TOP)/meaux_rma.v,$(CELL_LIBS) $(SRAM_LIBS), \
	  $(HANDOFF_CHECKS)/arcs_meaux_rma.rpt,$(ARC_EXEMPT_meaux_rma)) || failed=$$((failed + 1)); \
	test $$failed -eq 0

# Each bad netlist must fail by name, and each good one pass: FAx1 on a
# path from the inputs, a cell in no Liberty file, no instance, a
# concatenation on a logic cell, FAx1 on a path from a reset input that is
# not exempt, and FAx1 inside a block reached from the outer inputs, must
# fail; FAx1 between registers alone, the same reset case with the reset
# exempt or re-timed, and a plain netlist must pass.
ARC_FAULTS       := $(HANDOFF_CHECKS)/arc_fault
ARC_FAULT_LIBS   := $(foreach group,SIMPLE_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz \
                      AO_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib,$(ASAP7_LIB)/asap7sc7p5t_$(group))
ARC_CASES        := tests/cases/handoff_arcs
handoff-arcs-fault: tests/handoff_arcs.py $(wildcard $(ARC_CASES)/*.v)
	@rm -rf $(ARC_FAULTS) && mkdir -p $(ARC_FAULTS)
	@for case in "adder|FAIL FAx1_ASAP7_75t_R: 1 instances on paths from an input or to an output" \
	             "unknown|FAIL NO_SUCH_CELL_ASAP7_75t_R: 1 instances, in no Liberty file read" \
	             "empty|FAIL, not judged: $(ARC_CASES)/empty.v: no cell instance read" \
	             "concatenation|FAIL, not judged: connections not traced on cells with combinational arcs: u_and" \
	             "reset|FAIL FAx1_ASAP7_75t_R: 1 instances on paths from an input or to an output" \
	             "block|FAIL FAx1_ASAP7_75t_R: 1 instances on paths from an input or to an output"; do \
	  name=$${case%%|*}; line=$${case#*|}; \
	  if $(call handoff_arcs,$(ARC_CASES)/$$name.v,$(ARC_FAULT_LIBS),$(ARC_FAULTS)/$$name.rpt) > /dev/null; then \
	    echo "missed: $$name passed"; exit 1; fi; \
	  grep -Fq "$$line" $(ARC_FAULTS)/$$name.rpt || { echo "missed: $$name, no line '$$line'"; exit 1; }; \
	  echo "caught: $$name"; \
	done
	@for case in "internal||register to register only: FAx1_ASAP7_75t_R, 1 instances" \
	             "reset|--exempt rst_n=reset|from exempt or re-timed inputs only: FAx1_ASAP7_75t_R, 1 instances" \
	             "reset|--retimed rst_n|exempt input rst_n (1 bits): check tables taken from static timing" \
	             "plain||PASS, 1 instances"; do \
	  name=$${case%%|*}; rest=$${case#*|}; options=$${rest%%|*}; line=$${rest#*|}; \
	  $(call handoff_arcs,$(ARC_CASES)/$$name.v,$(ARC_FAULT_LIBS),$(ARC_FAULTS)/$$name.pass.rpt,$$options) > /dev/null \
	    || { echo "wrongly failed: $$name $$options"; cat $(ARC_FAULTS)/$$name.pass.rpt; exit 1; }; \
	  grep -Fq "$$line" $(ARC_FAULTS)/$$name.pass.rpt || { echo "missed: $$name, no line '$$line'"; exit 1; }; \
	  echo "passed: $$name $$options"; \
	done

# Re-timing the FF view in an SS session must stop, since its entries then
# fall below the writer's.
RETIME_FAULTS    := $(HANDOFF_CHECKS)/retime_fault
handoff-retime-fault: $(PORT_WORK)/rma_port_FF.lib $(RETIME_SCRIPTS) $(VIEW_SDC)
	@rm -rf $(RETIME_FAULTS) && mkdir -p $(RETIME_FAULTS)
	@if $(call port_retime,SS,$<,$(RETIME_FAULTS)/rma_port_FF.lib) > $(RETIME_FAULTS)/retime.log 2>&1; then \
	  echo "missed: the FF view re-timed at SS"; exit 1; fi
	@grep -q "re-timed .* against the written" $(RETIME_FAULTS)/retime.log || { echo "missed: no entry below the writer's"; exit 1; }
	@echo "caught: the FF view re-timed at SS"

# The crossing report must refuse a clock report without its crossing rows,
# and fail a pair over the limit that its report calls a pass.
CROSSING_FAULTS  := $(HANDOFF_CHECKS)/crossing_fault
handoff-crossing-fault: $(HANDOFF_WORK)/clock/clock_func_SS.rpt flow/handoff/crossing.py tests/cases/crossing_faults.py
	@rm -rf $(CROSSING_FAULTS) && mkdir -p $(CROSSING_FAULTS)
	$(PYTHON_EXE) tests/cases/crossing_faults.py $< $(CROSSING_FAULTS)
	! $(PYTHON_EXE) flow/handoff/crossing.py --report $(CROSSING_FAULTS)/cut.out $(CROSSING_FAULTS)/cut.rpt
	@echo "caught: clock report without crossing rows"
	$(PYTHON_EXE) flow/handoff/crossing.py --report $(CROSSING_FAULTS)/over.out $(CROSSING_FAULTS)/over.rpt
	grep -q "^crossing meaux_rma: FAIL" $(CROSSING_FAULTS)/over.out || { echo "missed: pair over the limit"; exit 1; }
	@echo "caught: pair over the limit called a pass"

# ---------------------------------------------------------------------------
# Measurement
# ---------------------------------------------------------------------------

# One input's setup check in the partition alone, static timing against the
# view written in the same session (flow/handoff/view_probe.tcl). It prints
# figures and judges nothing.
PROBE_PIN        ?= net_peer_up
PROBE_ENDPOINT   ?=
PROBE_TRANSITION ?= 20
.PHONY: view-probe
view-probe: $(PORT_LAYOUT) flow/handoff/view_probe.tcl flow/handoff/view_tables.tcl $(VIEW_SDC)
	$(call layouts_present,$(call handoff_layouts,rma_port))
	@rm -rf $(HANDOFF_CHECKS)/view_probe && mkdir -p $(HANDOFF_CHECKS)/view_probe
	@$(call layout_env,rma_port) SDC=$(VIEW_SDC) VIEW_CORNER=SS PROBE_PIN=$(PROBE_PIN) \
	  PROBE_ENDPOINT='$(PROBE_ENDPOINT)' PROBE_TRANSITION=$(PROBE_TRANSITION) PROBE_DIR=$(HANDOFF_CHECKS)/view_probe \
	  $(PLACE_ROUTE) -exit -no_init -threads $(LAYOUT_THREADS) flow/handoff/view_probe.tcl \
	  $(call logged,$(HANDOFF_CHECKS)/view_probe/probe.log)
	@grep '^probe ' $(HANDOFF_CHECKS)/view_probe/probe.log
