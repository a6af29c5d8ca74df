# ---------------------------------------------------------------------------
# tools.mk : tool variables, synthesis and equivalence rules
# ---------------------------------------------------------------------------

GATESYN      ?= gatesyn
LAYPNR       ?= laypnr
POPPY        ?= poppy
EQCHECK      ?= eqcheck

# The layout flow runs the router by this name
PLACE_ROUTE  ?= $(LAYPNR)

# Repair rounds on a routed level, for the levels whose setup asks for them
ROUTED_REPAIR ?= tools/routed_repair.tcl

# Simulator command of the own checks, and its options for netlists
SIMULATE        ?= $(POPPY) sim --threads 1
NETLIST_OPTIONS ?= -nospecify

# ---------------------------------------------------------------------------
# Liberty, slow corner
# ---------------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
ASAP7_LIB    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VT     := RVT LVT SLVT
CELL_LIBS    := $(foreach vt,$(SYNTH_VT), \
                  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
SRAM_LIBS    := $(ASAP7_LIB)/fakeram_256x128.lib $(ASAP7_LIB)/fakeram7_128x64.lib

empty        :=
space        := $(empty) $(empty)
comma        := ,

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

.PHONY: synth synth-rma_port synth-meaux_rma
synth: synth-rma_port synth-meaux_rma
synth-rma_port: $(BUILD)/rma_port/synth/rma_port.v
synth-meaux_rma: $(BUILD)/meaux_rma/synth/meaux_rma.v

SYNTH_SCRIPT := tools/synth.tcl tools/tools.mk

# gatesyn only warns of an SDC command that fails (SDC-002), so such a
# netlist is removed: it was built against constraints that did not apply.
synth_constraints_applied = @! grep 'SDC-002' $(@D)/synth.log || { rm -f $@; exit 1; }

# The partition is built alone
STAMP_INPUTS_synth_rma_port := $(RTL_PORT) $(SYNTH_SCRIPT) \
                               constraints/rma_port.func.sdc constraints/rma_port.common.sdc
$(BUILD)/rma_port/synth/rma_port.v: $(BUILD)/stamps/synth_rma_port.sha
	@mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl -top rma_port -out $(@D) -threads $(THREADS) \
	  -sdc constraints/rma_port.func.sdc $(addprefix -lib ,$(CELL_LIBS)) \
	  $(RTL_PORT) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	$(synth_constraints_applied)
	@cat $(@D)/counts.txt

# The top sees the partition as a black box with its ports alone
STAMP_INPUTS_synth_meaux_rma := $(RTL_TOP) rtl/rma_port.sv $(SYNTH_SCRIPT) \
                                constraints/meaux_rma.func.sdc constraints/meaux_rma.common.sdc
$(BUILD)/meaux_rma/synth/meaux_rma.v: $(BUILD)/stamps/synth_meaux_rma.sha
	@mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl -top meaux_rma -out $(@D) -threads $(THREADS) \
	  -sdc constraints/meaux_rma.func.sdc -blackbox rma_port \
	  $(addprefix -lib ,$(CELL_LIBS) $(SRAM_LIBS)) \
	  $(RTL_TOP) rtl/rma_port.sv > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	$(synth_constraints_applied)
	@cat $(@D)/counts.txt

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

.PHONY: equivalence-rma_port
equivalence-rma_port: $(BUILD)/eqcheck/rma_port/pass

# The flow names its last netlist here once it has one
EQUIVALENCE_NETLIST_rma_port ?= $(BUILD)/rma_port/synth/rma_port.v
EQCHECK_WALL_S           ?= 3600

# eqcheck refuses paths through the build link and inputs in its own folder,
# so it runs in the real folder with every input copied one folder below.
STAMP_INPUTS_eqcheck_rma_port := $(RTL_PORT) $(EQUIVALENCE_NETLIST_rma_port) tools/tools.mk tools/drop_port.py
$(BUILD)/eqcheck/rma_port/pass: $(BUILD)/stamps/eqcheck_rma_port.sha $(BUILD)/rma_port/synth/rma_port.v
	@rm -rf $(@D) && mkdir -p $(@D)/in
	$(GATESYN) ref --top rma_port $(addprefix --lib ,$(CELL_LIBS)) --remove-port scan_out \
	  --findings $(@D)/in/ref.findings -o $(@D)/in/ref.v $(RTL_PORT) > $(@D)/ref.log 2>&1 \
	  || { tail -20 $(@D)/ref.log; exit 1; }
	python3 tools/drop_port.py scan_out < $(EQUIVALENCE_NETLIST_rma_port) > $(@D)/in/rma_port.v
	cp -r $(BUILD)/rma_port/synth/stages $(@D)/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/rma_port.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: 'rma_port'"; \
	   echo "verilog_design2_top: 'rma_port'"; \
	   echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(CELL_LIBS)))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk_core', 'clk_port', 'clk_ring']"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0, scan_mode: 0}"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: $(EQCHECK_WALL_S)"; \
	   echo "report_json: report.json"; \
	   echo "log_file: eqcheck.log"; } > $(@D)/job.yaml
	cd $$(realpath $(@D)) || exit 1; start=$$(date +%s); \
	  $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  echo "exit $$status after $$(( $$(date +%s) - start )) s" | tee time.txt; \
	  tail -5 run.log; test $$status -eq 0
	@touch $@
