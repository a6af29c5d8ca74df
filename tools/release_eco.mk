# ---------------------------------------------------------------------------
# release_eco.mk : equivalence of release 1.1's ECO with its base
# ---------------------------------------------------------------------------

# Release 1.1's top was release 1.0's routed database with a functional ECO.
# These rules ran with flow/release.mk at commit 4677330, which included both;
# later layouts are built from the RTL, and the Makefile includes neither.

# ---------------------------------------------------------------------------
# Equivalence of a release's ECO with its base
# ---------------------------------------------------------------------------

# The released top and the changed top, register by register, with the
# partitions and SRAMs compared at their pins. The run must find the two
# different at the patch's end points and nowhere else.
CHANGE_EQ_DIR  := $(BUILD)/eqcheck/change
CHANGE_EQ_LIBS  = $(CELL_LIBS) $(SRAM_LIBS) $(PARTITION_VIEWS)/rma_port_SS.lib

# change_equivalence_job: folder, golden, candidate
define change_equivalence_job
	@rm -rf $(1) && mkdir -p $(1)/in
	cp $(2) $(1)/in/base.v
	cp $(3) $(1)/in/change.v
	@{ echo "input_paths: [in/base.v, in/change.v]"; \
	   echo "verilog_design1_top: meaux_rma"; \
	   echo "verilog_design2_top: meaux_rma"; \
	   echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(abspath $(CHANGE_EQ_LIBS))))]"; \
	   echo "registers: paired"; \
	   echo "clock: [clk_core, clk_ring]"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0, scan_mode: 0}"; \
	   echo "max_reported_differences: 64"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: $(EQCHECK_WALL_S)"; \
	   echo "report_json: report.json"; \
	   echo "log_file: eqcheck.log"; } > $(1)/job.yaml
	cd $$(realpath $(1)) && { $(EQCHECK) --config job.yaml > run.log 2>&1; echo $$? > exit.txt; }
	grep -i 'verdict\|diagnosis: points' $(1)/run.log | tail -2
endef

.PHONY: equivalence-change equivalence-change-fault
equivalence-change: $(BASE_BUILD)/meaux_rma/6_final.v $(BUILD)/meaux_rma/6_final.v $(CHANGE_DIR)/patch.json
	$(call change_equivalence_job,$(CHANGE_EQ_DIR),$(BASE_BUILD)/meaux_rma/6_final.v,$(BUILD)/meaux_rma/6_final.v)
	python3 tools/change_equivalence.py $(CHANGE_EQ_DIR)/report.json $(CHANGE_DIR)/patch.json $$(cat $(CHANGE_EQ_DIR)/exit.txt)

# The judge must fail on a changed netlist whose two other flops swap their
# data inputs.
equivalence-change-fault: $(BASE_BUILD)/meaux_rma/6_final.v $(BUILD)/meaux_rma/6_final.v $(CHANGE_DIR)/patch.json \
                          tests/cases/swap_flop_inputs.py
	@mkdir -p $(CHANGE_EQ_DIR)-fault
	python3 tests/cases/swap_flop_inputs.py $(BUILD)/meaux_rma/6_final.v > $(CHANGE_EQ_DIR)-fault.v
	$(call change_equivalence_job,$(CHANGE_EQ_DIR)-fault,$(BASE_BUILD)/meaux_rma/6_final.v,$(CHANGE_EQ_DIR)-fault.v)
	! python3 tools/change_equivalence.py $(CHANGE_EQ_DIR)-fault/report.json $(CHANGE_DIR)/patch.json \
	    $$(cat $(CHANGE_EQ_DIR)-fault/exit.txt) > $(CHANGE_EQ_DIR)-fault/judge.txt
	grep -q 'differs outside the change: u_host_port.capture_data' $(CHANGE_EQ_DIR)-fault/judge.txt
	@echo "caught: two more flops changed"

$(BUILD)/meaux_rma/change/patch.json: $(CHANGE_PATCH)
	@test -f $@
