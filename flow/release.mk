# ---------------------------------------------------------------------------
# release.mk : release base and functional ECO of the top
# ---------------------------------------------------------------------------

# Release 1.1's top was release 1.0's routed database with a functional ECO.
# This file ran at commit 4677330, whose Makefile included it; later layouts
# are built from the RTL, and the Makefile no longer includes it.

ifneq ($(BASE_COMMIT),)

BASE_THREADS := 8
BASE_HASHES  := flow/release_1.0.sha256
BASE_MAKE     = $(MAKE) --no-print-directory -C $(BASE_DIR)/source THREADS=$(BASE_THREADS)

# ---------------------------------------------------------------------------
# Base source and layouts
# ---------------------------------------------------------------------------

# The base is built as release 1.0 was, from its own checkout with build/
# beside it. Each base stamp holds hashes of the base's results, and changes only when
# they do, so that a rebuilt but equal base redoes nothing here.
$(BUILD)/stamps/base_commit.txt: FORCE
	@mkdir -p $(@D)
	@echo $(BASE_COMMIT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BASE_DIR)/source/Makefile: $(BUILD)/stamps/base_commit.txt
	rm -rf $(BASE_DIR)/source && mkdir -p $(BASE_DIR)/source
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_DIR)/source
	mkdir -p $(BASE_BUILD) && ln -s ../build $(BASE_DIR)/source/build
	@touch $@

BASE_FILES_rma_port  := 2_floorplan.odb 3_place.odb 3_place.def 3_place.v 6_final.odb \
                        6_final.def 6_final.v 6_final_timing.v 6_final.spef 6_final.gds \
                        abstract/rma_port.lef abstract/rma_port_SS.lib \
                        views/rma_port.lef views/rma_port_SS.lib views/rma_port_TT.lib views/rma_port_FF.lib \
                        views/sdc/rma_port.func.sdc views/sdc/rma_port.common.sdc
BASE_FILES_meaux_rma := 2_floorplan.odb 2_floorplan.def 3_place.odb 3_place.def 3_place.v 4_cts.odb \
                        5_route.odb 5_eco.odb 5_balance.odb 5_balance.def 5_balance.v \
                        6_final.odb 6_final.def 6_final.v 6_final_timing.v 6_final.spef 6_final.gds

$(BASE_DIR)/rma_port.sha: $(BASE_DIR)/source/Makefile FORCE
	$(BASE_MAKE) build/rma_port/6_final.gds views
	@cd $(BASE_BUILD) && sha256sum $(addprefix rma_port/,$(BASE_FILES_rma_port)) > $(abspath $@).new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BASE_DIR)/meaux_rma.sha: $(BASE_DIR)/rma_port.sha FORCE
	$(BASE_MAKE) build/meaux_rma/6_final.gds
	@cd $(BASE_BUILD) && sha256sum $(addprefix meaux_rma/,$(BASE_FILES_meaux_rma)) > $(abspath $@).new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The partition is the base's, file for file.
$(addprefix $(BUILD)/rma_port/,$(BASE_FILES_rma_port)): $(BUILD)/rma_port/%: $(BASE_DIR)/rma_port.sha
	@mkdir -p $(@D)
	cp $(BASE_BUILD)/rma_port/$* $@

# The scan checks read each level's scan report of placement, which the base
# wrote, and the final netlist by name, since copies carry the dates of their
# copying (tests/scan_shift.sh).
$(BUILD)/%/place/scan_chains.rpt: $(BASE_DIR)/%.sha
	@mkdir -p $(@D)
	cp $(BASE_BUILD)/$*/place/scan_chains.rpt $@

scan-shift-partition scan-shift-fault: $(BUILD)/rma_port/place/scan_chains.rpt $(BUILD)/rma_port/6_final.v
scan-shift-top: $(foreach block,$(BLOCKS),$(BUILD)/$(block)/place/scan_chains.rpt $(BUILD)/$(block)/6_final.v)
scan-shift-partition scan-shift-top scan-shift-fault: export SCAN_STAGE := 6_final

# The views' constraints read their common part.
$(VIEW_SDC): $(PARTITION_VIEWS)/sdc/rma_port.common.sdc

# The top's stages up to its routed database are the base's.
BASE_STAGES_meaux_rma := $(filter-out 6_final%,$(BASE_FILES_meaux_rma))
$(addprefix $(BUILD)/meaux_rma/,$(BASE_STAGES_meaux_rma)): $(BUILD)/meaux_rma/%: $(BASE_DIR)/meaux_rma.sha
	@mkdir -p $(@D)
	cp $(BASE_BUILD)/meaux_rma/$* $@

# ---------------------------------------------------------------------------
# Functional ECO of the top
# ---------------------------------------------------------------------------

# The patch compares the released routed netlist with the new synthesis.
# Scan chains reach the first partition's scan inputs through the top's
# flops in the layout alone, so those pins are left as routed.
CHANGE_PATCH := $(CHANGE_DIR)/patch.tcl

$(CHANGE_PATCH): $(BUILD)/meaux_rma/5_balance.v $(NETLIST_meaux_rma) flow/lib/netlist_patch.py $(PARTITION_LEF)
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/lib/netlist_patch.py --routed $(BUILD)/meaux_rma/5_balance.v --new $(NETLIST_meaux_rma) \
	  $(addprefix --lib ,$(CELL_LIBS)) $(addprefix --lef ,$(SRAM_LEF) $(PARTITION_LEF)) \
	  --inserted 'u_port*/scan_in*' --out $(CHANGE_DIR)/patch.json --tcl $@ | tee $(CHANGE_DIR)/patch.log

# The ECO starts from the released routed database, before fill.
$(BUILD)/meaux_rma/5_base.odb: $(BUILD)/meaux_rma/5_balance.odb
	cp $< $@

STAMP_INPUTS_meaux_rma_change := $(FLOW_LIBRARY) flow/meaux_rma/setup.tcl flow/stages/change.tcl
$(BUILD)/meaux_rma/5_change.odb: $(BUILD)/meaux_rma/5_base.odb $(CHANGE_PATCH) $(BUILD)/stamps/meaux_rma_change.sha $(FINAL_VIEWS)
	@mkdir -p $(CHANGE_DIR)
	$(call routed_env,meaux_rma) CHANGE_FROM=5_base CHANGE_PATCH=$(CHANGE_PATCH) CHANGE_PREFIX=eco_1_1_ \
	  $(PLACE_ROUTE) -exit -no_init -threads $(LAYOUT_THREADS) -log $(CHANGE_DIR)/change.log flow/stages/change.tcl

# The partitions' clocks are balanced again on the changed database.
STAMP_INPUTS_meaux_rma_rebalance := $(FLOW_LIBRARY) flow/meaux_rma/setup.tcl flow/meaux_rma/balance.tcl \
                                    flow/stages/balance.tcl
$(BUILD)/meaux_rma/5_rebalance.odb: $(BUILD)/meaux_rma/5_change.odb $(BUILD)/stamps/meaux_rma_rebalance.sha
	@mkdir -p $(@D)/balance
	$(call routed_env,meaux_rma) BALANCE_FROM=5_change BALANCE_TO=5_rebalance $(PLACE_ROUTE) -exit -no_init \
	  -threads $(LAYOUT_THREADS) -log $(@D)/balance/balance.log flow/stages/balance.tcl

STAMP_INPUTS_meaux_rma_finish := $(FLOW_LIBRARY) flow/meaux_rma/setup.tcl flow/stages/finish.tcl
$(BUILD)/meaux_rma/6_final.odb: $(BUILD)/meaux_rma/5_rebalance.odb $(BUILD)/stamps/meaux_rma_finish.sha
	@mkdir -p $(@D)/final
	$(call routed_env,meaux_rma) FINISH_FROM=5_rebalance $(PLACE_ROUTE) -exit -no_init -threads $(LAYOUT_THREADS) \
	  -log $(@D)/final/finish.log flow/stages/finish.tcl

# ---------------------------------------------------------------------------
# Base and change checks
# ---------------------------------------------------------------------------

# The base must be release 1.0's layouts, and the partition here the same
# files, by the hashes recorded at release 1.0.
.PHONY: release-base-check release-base-check-fault change-report
release-base-check: $(BASE_DIR)/meaux_rma.sha $(addprefix $(BUILD)/rma_port/,$(BASE_FILES_rma_port))
	cd $(BASE_BUILD) && grep -v '^#' $(abspath $(BASE_HASHES)) | sha256sum --strict -c --quiet
	cd $(BUILD) && grep -v '^#' $(abspath $(BASE_HASHES)) | grep ' rma_port/' | sha256sum --strict -c --quiet
	@echo "the base and the partition are release 1.0's"

# The check must fail on a partition GDS with one byte changed.
release-base-check-fault: $(BASE_DIR)/rma_port.sha
	rm -rf $(BASE_DIR)/fault && mkdir -p $(BASE_DIR)/fault/rma_port
	cp $(BASE_BUILD)/rma_port/6_final.gds $(BASE_DIR)/fault/rma_port/
	printf 'x' | dd of=$(BASE_DIR)/fault/rma_port/6_final.gds bs=1 seek=4096 conv=notrunc 2>/dev/null
	! (cd $(BASE_DIR)/fault && grep ' rma_port/6_final.gds' $(abspath $(BASE_HASHES)) | sha256sum --strict -c --quiet)
	@echo "caught: a changed partition GDS"

# Cells, nets and wires that the change touched, from the two DEFs
change-report: $(BASE_BUILD)/meaux_rma/6_final.def $(BUILD)/meaux_rma/6_final.def
	$(PYTHON_EXE) flow/reports/def_change.py $^ --json $(CHANGE_DIR)/def_change.json > $(CHANGE_DIR)/def_change.rpt
	head -5 $(CHANGE_DIR)/def_change.rpt

$(BASE_BUILD)/meaux_rma/6_final.def: $(BASE_DIR)/meaux_rma.sha
	@test -f $@

endif

# Hashes of a release's layouts, written from its build folder:
# make release-hashes HASH_BUILD=FOLDER > flow/release_X.sha256
HASHED_rma_port  := 6_final.gds 6_final.def 6_final.v 6_final_timing.v 6_final.spef \
                    abstract/rma_port.lef views/rma_port.lef views/rma_port_SS.lib views/rma_port_TT.lib views/rma_port_FF.lib
HASHED_meaux_rma := 3_place.def 5_route.def 5_balance.def 6_final.def 6_final.v 6_final.gds
.PHONY: release-hashes
release-hashes:
	@echo "# Generated by make release-hashes from the release's build folder"
	@cd $(HASH_BUILD) && sha256sum $(addprefix rma_port/,$(HASHED_rma_port)) $(addprefix meaux_rma/,$(HASHED_meaux_rma))
