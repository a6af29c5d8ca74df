# ---------------------------------------------------------------------------
# unit.mk : unit testbenches of the bank and the port partition
# ---------------------------------------------------------------------------

UNIT_BANK_BUILD  := $(BUILD)/unit_bank_cases
UNIT_BANK_FILES  ?= tests/unit/rma_bank.f
UNIT_BANK_FAULTS := $(addprefix unit-bank-fault-,r18 r19 r20)
KIT_DATA_SRAM    := $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v

# Case of each finding, run alone by its plusarg
UNIT_BANK_CASE_r18 := r18_tag_row_other_set
UNIT_BANK_CASE_r19 := r19_forwarded_read
UNIT_BANK_CASE_r20 := r20_result_half

unit_bank_simulate = FLOW_HOME=$(FLOW_HOME) $(SIMULATE)

.PHONY: unit-bank unit-bank-fault $(UNIT_BANK_FAULTS)

# ---------------------------------------------------------------------------
# Data SRAM model
# ---------------------------------------------------------------------------

# The kit's model ORs write data into memory, so the bench takes a copy with
# a plain write. The grep fails the rule where the edit did not apply.
$(UNIT_BANK_BUILD)/fakeram_256x128.v: $(KIT_DATA_SRAM)
	@mkdir -p $(@D)
	sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@.new
	grep -q 'mem\[addr_in\] <= wd_in;' $@.new
	mv $@.new $@

# ---------------------------------------------------------------------------
# Every case of the bench
# ---------------------------------------------------------------------------

unit-bank: $(UNIT_BANK_BUILD)/fakeram_256x128.v
	$(unit_bank_simulate) -f $(UNIT_BANK_FILES) > $(UNIT_BANK_BUILD)/rma_bank.log 2>&1 \
	  || { tail -30 $(UNIT_BANK_BUILD)/rma_bank.log; exit 1; }
	@grep '^case ' $(UNIT_BANK_BUILD)/rma_bank.log
	grep -E '^rma_bank_tb: [0-9]+ passed, 0 failed$$' $(UNIT_BANK_BUILD)/rma_bank.log

# ---------------------------------------------------------------------------
# Faults of findings R18 to R20
# ---------------------------------------------------------------------------

# Each case must pass on the RTL and fail on a copy of it into which
# tests/cases/bank_<finding>_fault.patch puts the finding's fault back.
# One simulation runs at a time.
.NOTPARALLEL: unit-bank-fault
unit-bank-fault: $(UNIT_BANK_FAULTS)

$(UNIT_BANK_FAULTS): unit-bank-fault-%: $(UNIT_BANK_BUILD)/fakeram_256x128.v tests/cases/bank_%_fault.patch
	rm -rf $(UNIT_BANK_BUILD)/$* && mkdir -p $(UNIT_BANK_BUILD)/$*
	$(unit_bank_simulate) -f $(UNIT_BANK_FILES) +case=$(UNIT_BANK_CASE_$*) \
	  > $(UNIT_BANK_BUILD)/$*/rtl.log 2>&1 || { tail -30 $(UNIT_BANK_BUILD)/$*/rtl.log; exit 1; }
	grep '^case $(UNIT_BANK_CASE_$*): pass$$' $(UNIT_BANK_BUILD)/$*/rtl.log

	cp -r rtl $(UNIT_BANK_BUILD)/$*/rtl
	patch -s -p1 -d $(UNIT_BANK_BUILD)/$* < tests/cases/bank_$*_fault.patch
	sed 's#^rtl/#$(UNIT_BANK_BUILD)/$*/rtl/#' $(UNIT_BANK_FILES) > $(UNIT_BANK_BUILD)/$*/rma_bank.f
	! $(unit_bank_simulate) -f $(UNIT_BANK_BUILD)/$*/rma_bank.f +case=$(UNIT_BANK_CASE_$*) \
	  > $(UNIT_BANK_BUILD)/$*/fault.log 2>&1
	grep '^case $(UNIT_BANK_CASE_$*): FAIL' $(UNIT_BANK_BUILD)/$*/fault.log
	@echo "caught: $* fault fails $(UNIT_BANK_CASE_$*)"

# ---------------------------------------------------------------------------
# Port partition
# ---------------------------------------------------------------------------

UNIT_PORT_BUILD := $(BUILD)/unit_port

.PHONY: unit-port
unit-port:
	@mkdir -p $(UNIT_PORT_BUILD)
	FLOW_HOME=$(FLOW_HOME) $(SIMULATE) -f tests/unit/rma_port.f > $(UNIT_PORT_BUILD)/rma_port.log 2>&1 \
	  || { tail -30 $(UNIT_PORT_BUILD)/rma_port.log; exit 1; }
	@grep '^\(PASS\|FAIL\) ' $(UNIT_PORT_BUILD)/rma_port.log
	grep -E '^[0-9]+ passed, 0 failed$$' $(UNIT_PORT_BUILD)/rma_port.log
