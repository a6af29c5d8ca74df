# ---------------------------------------------------------------------------
# link_cases.mk : network link cases of the top testbench
# ---------------------------------------------------------------------------

LINK_CASES_BUILD := $(BUILD)/link_cases
LINK_CASES       := link_drop_response link_short_drop link_port_pulse link_credit_depth
LINK_FAULT_PATCH ?= tests/cases/link_1_1_fault.patch
LINK_KIT         := $(FLOW_HOME)/platforms/asap7/verilog
LINK_SRAM        := $(UNIT_BANK_BUILD)/fakeram_256x128.v

.PHONY: link-cases link-cases-fault

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# The design's files in design.json, with rtl/ replaced by the folder given,
# so that a patched copy can stand in for the RTL
export link_design_files := import json, sys; d = json.load(open("design.json")); \
  print("\n".join([f.replace("rtl/", sys.argv[1] + "/", 1) for f in d["files"]] + d["bench"]["files"]))

# link_file_list: RTL folder, list file
define link_file_list
	@mkdir -p $(dir $(2))
	{ for file in $(LINK_KIT)/stdcell/asap7sc7p5t_*.v; do echo "-v $$file"; done; \
	  echo "-v $(LINK_SRAM)"; \
	  echo tb/fakeram7_128x64.sv; \
	  python3 -c "$$link_design_files" $(1); \
	} > $(2)
endef

# link_run: list file, log folder. Each case runs alone, one simulation at a
# time, and its verdict is its log's BENCH line.
define link_run
	@for name in $(LINK_CASES); do \
	  $(SIMULATE) -f $(1) +test=$$name +period_ns=1.111 > $(2)/$$name.log 2>&1; \
	  echo "exit $$?" >> $(2)/$$name.log; \
	  grep -E '^(link_|BENCH)' $(2)/$$name.log; \
	done
endef

# ---------------------------------------------------------------------------
# Cases on the RTL
# ---------------------------------------------------------------------------

link-cases: $(LINK_SRAM)
	@rm -rf $(LINK_CASES_BUILD)/rtl && mkdir -p $(LINK_CASES_BUILD)/rtl
	$(call link_file_list,rtl,$(LINK_CASES_BUILD)/rtl/files.f)
	$(call link_run,$(LINK_CASES_BUILD)/rtl/files.f,$(LINK_CASES_BUILD)/rtl)
	@pass=0; fail=0; \
	for name in $(LINK_CASES); do \
	  log=$(LINK_CASES_BUILD)/rtl/$$name.log; \
	  if grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log && grep -q '^exit 0$$' $$log; \
	  then pass=$$((pass + 1)); echo "PASS $$name"; \
	  else fail=$$((fail + 1)); echo "FAIL $$name, see $$log"; fi; \
	done; \
	echo "link cases: $$pass passed, $$fail failed"; test $$fail -eq 0

# ---------------------------------------------------------------------------
# Cases on release 1.1's link logic
# ---------------------------------------------------------------------------

# The patch puts release 1.1's link logic back into a copy of the RTL, and
# every case must fail there with its own BENCH FAIL line. A copy that does
# not build or run prints none, and fails this target.
link-cases-fault: $(LINK_SRAM) $(LINK_FAULT_PATCH)
	rm -rf $(LINK_CASES_BUILD)/fault && mkdir -p $(LINK_CASES_BUILD)/fault
	cp -r rtl $(LINK_CASES_BUILD)/fault/rtl
	patch -s -p1 -d $(LINK_CASES_BUILD)/fault < $(LINK_FAULT_PATCH)
	$(call link_file_list,$(LINK_CASES_BUILD)/fault/rtl,$(LINK_CASES_BUILD)/fault/files.f)
	$(call link_run,$(LINK_CASES_BUILD)/fault/files.f,$(LINK_CASES_BUILD)/fault)
	@caught=0; missed=0; \
	for name in $(LINK_CASES); do \
	  log=$(LINK_CASES_BUILD)/fault/$$name.log; \
	  if grep -q "^BENCH FAIL $$name:" $$log && ! grep -q '^BENCH PASS$$' $$log; \
	  then caught=$$((caught + 1)); echo "caught: $$name fails on release 1.1's link logic"; \
	  else missed=$$((missed + 1)); echo "MISSED $$name, see $$log"; fi; \
	done; \
	echo "link cases on the fault: $$caught caught, $$missed missed"; test $$missed -eq 0
