# ---------------------------------------------------------------------------
# flow.mk : layout stages from netlist to GDS and views
# ---------------------------------------------------------------------------

PLATFORM_DIR     ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_THREADS   ?= $(THREADS)
PICTURE_TOOL     ?= openroad

# Inputs by level
NETLIST_rma_port  ?= $(BUILD)/rma_port/synth/rma_port.v
NETLIST_meaux_rma ?= $(BUILD)/meaux_rma/synth/meaux_rma.v
SDC_rma_port      ?= constraints/rma_port.func.sdc
SDC_meaux_rma     ?= constraints/meaux_rma.func.sdc
PYTHON_EXE        ?= python3

# Partition views
# The top's floorplan and placement take the abstract of the placed
# partition, and its later stages the views of the routed one.
PLACED_VIEWS      := $(BUILD)/rma_port/abstract
PARTITION_VIEWS   := $(BUILD)/rma_port/views
PARTITION_LEF     := $(PLACED_VIEWS)/rma_port.lef
VIEW_CORNERS      := SS TT FF
VIEW_SDC          := $(PARTITION_VIEWS)/sdc/rma_port.func.sdc
FINAL_VIEWS       := $(PARTITION_VIEWS)/rma_port.lef $(foreach corner,$(VIEW_CORNERS),$(PARTITION_VIEWS)/rma_port_$(corner).lib)

FLOW_LIBRARY := $(sort $(wildcard flow/lib/*.tcl))

layout_env = BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1)) \
             PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) \
             PARTITION_LEF=$(PARTITION_LEF) PARTITION_VIEWS=$(PLACED_VIEWS)

# From the tree on, the top times the routed partition.
routed_env = $(call layout_env,$(1)) PARTITION_VIEWS=$(PARTITION_VIEWS) ROUTED_REPAIR=$(ROUTED_REPAIR)

# ---------------------------------------------------------------------------
# Stages of one level
# ---------------------------------------------------------------------------

define LAYOUT_STAGES
STAMP_INPUTS_$(1)_floorplan = $(NETLIST_$(1)) $(SDC_$(1)) $(wildcard constraints/$(1).common.sdc) \
                              $(FLOW_LIBRARY) flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/stages/floorplan.tcl
STAMP_INPUTS_$(1)_place     = $(FLOW_LIBRARY) flow/$(1)/setup.tcl flow/stages/place.tcl
STAMP_INPUTS_$(1)_cts       = $(FLOW_LIBRARY) flow/$(1)/setup.tcl flow/$(1)/clock.tcl flow/stages/cts.tcl
STAMP_INPUTS_$(1)_route     = $(FLOW_LIBRARY) flow/$(1)/setup.tcl flow/stages/route.tcl
STAMP_INPUTS_$(1)_eco       = $(FLOW_LIBRARY) flow/$(1)/setup.tcl flow/stages/eco.tcl $(ROUTED_REPAIR)
STAMP_INPUTS_$(1)_balance   = $(FLOW_LIBRARY) flow/$(1)/setup.tcl flow/$(1)/balance.tcl flow/stages/balance.tcl
STAMP_INPUTS_$(1)_finish    = $(FLOW_LIBRARY) flow/$(1)/setup.tcl flow/stages/finish.tcl

# A level with a balance file balances its partitions' clocks on the routed
# database, between the ECO and the finish stage.
FINISH_FROM_$(1) := $(if $(wildcard flow/$(1)/balance.tcl),5_balance,5_eco)

$(BUILD)/stamps/$(1)_floorplan.sha: $(NETLIST_$(1)) $(SDC_$(1))

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/stamps/$(1)_floorplan.sha
	@mkdir -p $$(@D)/floorplan
	$(call layout_env,$(1)) $$(PLACE_ROUTE) -exit -no_init -threads $$(LAYOUT_THREADS) \
	  -log $$(@D)/floorplan/floorplan.log flow/stages/floorplan.tcl

$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/2_floorplan.odb $(BUILD)/stamps/$(1)_place.sha
	@mkdir -p $$(@D)/place
	$(call layout_env,$(1)) $$(PLACE_ROUTE) -exit -no_init -threads $$(LAYOUT_THREADS) \
	  -log $$(@D)/place/place.log flow/stages/place.tcl

$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/3_place.odb $(BUILD)/stamps/$(1)_cts.sha
	@mkdir -p $$(@D)/cts
	$(call routed_env,$(1)) $$(PLACE_ROUTE) -exit -no_init -threads $$(LAYOUT_THREADS) \
	  -log $$(@D)/cts/cts.log flow/stages/cts.tcl

$(BUILD)/$(1)/5_route.odb: $(BUILD)/$(1)/4_cts.odb $(BUILD)/stamps/$(1)_route.sha
	@mkdir -p $$(@D)/route
	$(call routed_env,$(1)) $$(PLACE_ROUTE) -exit -no_init -threads $$(LAYOUT_THREADS) \
	  -log $$(@D)/route/route.log flow/stages/route.tcl

$(BUILD)/$(1)/5_eco.odb: $(BUILD)/$(1)/5_route.odb $(BUILD)/stamps/$(1)_eco.sha
	@mkdir -p $$(@D)/eco
	$(call routed_env,$(1)) $$(PLACE_ROUTE) -exit -no_init -threads $$(LAYOUT_THREADS) \
	  -log $$(@D)/eco/eco.log flow/stages/eco.tcl

$(BUILD)/$(1)/5_balance.odb: $(BUILD)/$(1)/5_eco.odb $(BUILD)/stamps/$(1)_balance.sha
	@mkdir -p $$(@D)/balance
	$(call routed_env,$(1)) BALANCE_FROM=5_eco BALANCE_TO=5_balance $$(PLACE_ROUTE) -exit -no_init -threads $$(LAYOUT_THREADS) \
	  -log $$(@D)/balance/balance.log flow/stages/balance.tcl

$(BUILD)/$(1)/6_final.odb: $(BUILD)/$(1)/$$(FINISH_FROM_$(1)).odb $(BUILD)/stamps/$(1)_finish.sha
	@mkdir -p $$(@D)/final
	$(call routed_env,$(1)) FINISH_FROM=$$(FINISH_FROM_$(1)) $$(PLACE_ROUTE) -exit -no_init -threads $$(LAYOUT_THREADS) \
	  -log $$(@D)/final/finish.log flow/stages/finish.tcl

$(BUILD)/$(1)/3_place.def: $(BUILD)/$(1)/3_place.odb
	@test -f $$@
endef

# The finish stage writes these beside its database. The recipe has make
# read their dates again, so that the GDS follows a new database.
define FINAL_FILES
$(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/6_final_timing.v $(BUILD)/$(1)/6_final.spef: $(BUILD)/$(1)/6_final.odb
	@test -f $$@
endef

define LAYOUT_CHECKS
$(BUILD)/$(1)/place/$(1).png: $(BUILD)/$(1)/3_place.odb flow/picture.tcl
	$(call layout_env,$(1)) QT_QPA_PLATFORM=offscreen $$(PICTURE_TOOL) -exit -no_init \
	  -log $$(@D)/picture.log flow/picture.tcl

$(BUILD)/$(1)/$(1)_route.png: $(BUILD)/$(1)/6_final.odb flow/picture.tcl
	$(call layout_env,$(1)) PICTURE_DEF=$(BUILD)/$(1)/6_final.def PICTURE_FILE=$$@ PICTURE_ROUTED=1 \
	  QT_QPA_PLATFORM=offscreen $$(PICTURE_TOOL) -exit -no_init -log $(BUILD)/$(1)/final/picture.log flow/picture.tcl

floorplan-check-$(1): $(BUILD)/$(1)/3_place.odb $(BUILD)/$(1)/3_place.def
	$(call layout_env,$(1)) CHECK_DEF=$(BUILD)/$(1)/3_place.def \
	  $$(PLACE_ROUTE) -exit -no_init -threads 4 tests/floorplan_check.tcl

# The check must fail on a copy with known faults, on each of them.
floorplan-check-fault-$(1): $(BUILD)/$(1)/3_place.odb $(BUILD)/$(1)/3_place.def tests/cases/floorplan_faults.tcl
	@mkdir -p $(BUILD)/$(1)/check
	$(call layout_env,$(1)) $$(PLACE_ROUTE) -exit -no_init tests/cases/floorplan_faults.tcl \
	  > $(BUILD)/$(1)/check/faults.log 2>&1
	! $(call layout_env,$(1)) CHECK_DEF=$(BUILD)/$(1)/check/faults.def \
	  $$(PLACE_ROUTE) -exit -no_init -threads 4 tests/floorplan_check.tcl > $(BUILD)/$(1)/check/faults.out 2>&1
	while read -r item; do \
	  grep -q "^FAIL $$$$item:" $(BUILD)/$(1)/check/faults.out || { echo "missed: $$$$item"; exit 1; }; \
	  echo "caught: $$$$item"; \
	done < $(BUILD)/$(1)/check/faults.expected

utilization-check-$(1): $(BUILD)/$(1)/3_place.def $(BUILD)/$(1)/6_final.def
	$(call layout_env,$(1)) CHECK_DEF=$(BUILD)/$(1)/3_place.def \
	  $$(PLACE_ROUTE) -exit -no_init -threads 4 tests/utilization.tcl
	$(call layout_env,$(1)) CHECK_DEF=$(BUILD)/$(1)/6_final.def REPORTED_STAGE=routing \
	  $$(PLACE_ROUTE) -exit -no_init -threads 4 tests/utilization.tcl

utilization-check-fault-$(1): $(BUILD)/$(1)/6_final.def tests/cases/utilization_faults.tcl
	@mkdir -p $(BUILD)/$(1)/check
	$(call layout_env,$(1)) $$(PLACE_ROUTE) -exit -no_init tests/cases/utilization_faults.tcl \
	  > $(BUILD)/$(1)/check/utilization_faults.log 2>&1
	! $(call layout_env,$(1)) CHECK_DEF=$(BUILD)/$(1)/check/utilization_faults.def \
	  $$(PLACE_ROUTE) -exit -no_init -threads 4 tests/utilization.tcl > $(BUILD)/$(1)/check/utilization_faults.out 2>&1
	while read -r item; do \
	  grep -q "^FAIL $$$$item:" $(BUILD)/$(1)/check/utilization_faults.out || { echo "missed: $$$$item"; exit 1; }; \
	  echo "caught: $$$$item"; \
	done < $(BUILD)/$(1)/check/utilization_faults.expected
endef

$(foreach block,$(BLOCKS),$(eval $(call LAYOUT_STAGES,$(block))))
$(foreach block,$(BLOCKS),$(eval $(call FINAL_FILES,$(block))))
$(foreach block,$(BLOCKS),$(eval $(call LAYOUT_CHECKS,$(block))))

# ---------------------------------------------------------------------------
# Partition views
# ---------------------------------------------------------------------------

# The views are timed from a run-time copy of the constraints without the
# port drivers, which a timing model would count into every arc.
$(VIEW_SDC): constraints/rma_port.func.sdc constraints/rma_port.common.sdc
	@mkdir -p $(@D)
	for file in $^; do grep -v 'set_driving_cell' $$file > $(@D)/$$(basename $$file); done

# The placed abstract serves the top's floorplan and placement.
$(PLACED_VIEWS)/rma_port_SS.lib: $(PARTITION_LEF)
$(PARTITION_LEF): $(BUILD)/rma_port/3_place.odb flow/stages/abstract.tcl $(VIEW_SDC)
	@mkdir -p $(@D)
	$(call layout_env,rma_port) SDC=$(VIEW_SDC) VIEW_STAGE=3_place VIEW_CORNER=SS VIEWS_DIR=$(@D) \
	  $(PLACE_ROUTE) -exit -no_init -threads 4 -log $(@D)/abstract.log flow/stages/abstract.tcl

# Each corner's view is written in a session with that corner alone.
$(PARTITION_VIEWS)/rma_port_%.lib: $(BUILD)/rma_port/6_final.odb flow/stages/abstract.tcl $(VIEW_SDC)
	@mkdir -p $(@D)
	$(call layout_env,rma_port) SDC=$(VIEW_SDC) VIEW_STAGE=6_final VIEW_CORNER=$* VIEWS_DIR=$(@D) \
	  $(PLACE_ROUTE) -exit -no_init -threads 4 -log $(@D)/abstract_$*.log flow/stages/abstract.tcl

# The routed abstract must match the placed one that the top was built on.
$(PARTITION_VIEWS)/rma_port.lef: $(PARTITION_VIEWS)/rma_port_SS.lib $(PARTITION_LEF)
	diff -I 'generated-by' $(PARTITION_LEF) $@ > /dev/null || { echo "the routed partition's abstract differs from the placed one"; exit 1; }

$(BUILD)/meaux_rma/2_floorplan.odb: $(PARTITION_LEF) $(PLACED_VIEWS)/rma_port_SS.lib
$(BUILD)/meaux_rma/4_cts.odb: $(FINAL_VIEWS)

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

GDS_MERGE      := flow/lib/gds_merge.py
CELL_GDS       := $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
CELL_LEF       := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
SRAM_LEF       := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef

$(BUILD)/rma_port/6_final.gds: $(BUILD)/rma_port/6_final.def $(GDS_MERGE)
	$(PYTHON_EXE) $(GDS_MERGE) --def $< --top rma_port --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(CELL_LEF) --gds $(CELL_GDS) --out $@ > $(@D)/final/gds.log 2>&1 \
	  || { tail -20 $(@D)/final/gds.log; exit 1; }

# The kit ships no layout of the SRAMs, so their cells stay empty.
$(BUILD)/meaux_rma/6_final.gds: $(BUILD)/meaux_rma/6_final.def $(BUILD)/rma_port/6_final.gds $(GDS_MERGE)
	$(PYTHON_EXE) $(GDS_MERGE) --def $< --top meaux_rma --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(CELL_LEF) $(SRAM_LEF) $(PARTITION_LEF) --gds $(CELL_GDS) \
	  --block rma_port=$(BUILD)/rma_port/6_final.gds --empty 'fakeram.*' --out $@ > $(@D)/final/gds.log 2>&1 \
	  || { tail -20 $(@D)/final/gds.log; exit 1; }

# ---------------------------------------------------------------------------
# Flat clock report
# ---------------------------------------------------------------------------

# Both levels' final netlists and parasitics, one session for each mode and
# corner. A report stamps its .pass file only when every figure passes.
FLAT_DIR      := $(BUILD)/flat
CLOCK_MODES   := func shift
CLOCK_CORNERS := SS FF
CLOCK_INPUTS  := $(BUILD)/meaux_rma/6_final_timing.v $(BUILD)/meaux_rma/6_final.spef \
                 $(BUILD)/rma_port/6_final_timing.v $(BUILD)/rma_port/6_final.spef
clock_env      = $(call layout_env,meaux_rma) \
                 TOP_NETLIST=$(BUILD)/meaux_rma/6_final_timing.v TOP_SPEF=$(BUILD)/meaux_rma/6_final.spef \
                 PARTITION_NETLIST=$(BUILD)/rma_port/6_final_timing.v PARTITION_SPEF=$(BUILD)/rma_port/6_final.spef \
                 CLOCK_MODE=$(1) CLOCK_CORNER=$(2) CLOCK_SDC=constraints/meaux_rma.$(1).sdc

$(FLAT_DIR)/clock_%.pass: $(CLOCK_INPUTS) tests/clock_report.tcl tests/flat_design.tcl $(FLOW_LIBRARY)
	@mkdir -p $(@D)
	$(call clock_env,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*))) CLOCK_REPORT=$(@D)/clock_$*.rpt \
	  $(PLACE_ROUTE) -exit -no_init -threads $(LAYOUT_THREADS) -log $(@D)/clock_$*.log tests/clock_report.tcl
	@touch $@

# The report must fail on a partition whose clk_port trunk was made late.
clock-report-fault: $(CLOCK_INPUTS) tests/clock_report.tcl tests/flat_design.tcl tests/cases/clock_fault.tcl
	@mkdir -p $(FLAT_DIR)/fault
	! $(call clock_env,func,SS) CLOCK_REPORT=$(FLAT_DIR)/fault/clock_func_SS.rpt \
	  CLOCK_FAULT=tests/cases/clock_fault.tcl CLOCK_FAULT_EXPECTED=$(FLAT_DIR)/fault/expected \
	  $(PLACE_ROUTE) -exit -no_init -threads $(LAYOUT_THREADS) -log $(FLAT_DIR)/fault/clock.log tests/clock_report.tcl
	grep -q "^$$(cat $(FLAT_DIR)/fault/expected) .*FAIL$$" $(FLAT_DIR)/fault/clock_func_SS.rpt \
	  || { echo "missed: late clk_port at $$(cat $(FLAT_DIR)/fault/expected)"; exit 1; }
	@echo "caught: late clk_port at $$(cat $(FLAT_DIR)/fault/expected)"

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

.PHONY: floorplan cts route finish gds views pictures route-pictures floorplan-check floorplan-check-fault \
        utilization-check utilization-check-fault clock-report clock-report-fault \
        $(foreach block,$(BLOCKS),floorplan-check-$(block) floorplan-check-fault-$(block) \
        utilization-check-$(block) utilization-check-fault-$(block))
floorplan: $(foreach block,$(BLOCKS),$(BUILD)/$(block)/2_floorplan.odb)
place: $(foreach block,$(BLOCKS),$(BUILD)/$(block)/3_place.odb)
cts: $(foreach block,$(BLOCKS),$(BUILD)/$(block)/4_cts.odb)
route: $(foreach block,$(BLOCKS),$(BUILD)/$(block)/5_route.odb)
finish: $(foreach block,$(BLOCKS),$(BUILD)/$(block)/6_final.odb)
gds: $(foreach block,$(BLOCKS),$(BUILD)/$(block)/6_final.gds)
views: $(FINAL_VIEWS)
pictures: $(foreach block,$(BLOCKS),$(BUILD)/$(block)/place/$(block).png)
route-pictures: $(foreach block,$(BLOCKS),$(BUILD)/$(block)/$(block)_route.png)
utilization-check: $(foreach block,$(BLOCKS),utilization-check-$(block))
utilization-check-fault: $(foreach block,$(BLOCKS),utilization-check-fault-$(block))
clock-report: $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(FLAT_DIR)/clock_$(mode)_$(corner).pass))
floorplan-check: $(foreach block,$(BLOCKS),floorplan-check-$(block))
floorplan-check-fault: $(foreach block,$(BLOCKS),floorplan-check-fault-$(block))
