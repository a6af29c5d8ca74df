# ---------------------------------------------------------------------------
# own_checks.mk : four-state and scan shift checks
# ---------------------------------------------------------------------------

OWN_BUILD       = $(BUILD)/own
OWN_RTL         = $(RTL_TOP) $(filter-out $(RTL_TOP),$(RTL_PORT))

own_env = OWN_BUILD=$(OWN_BUILD) SIMULATE="$(SIMULATE)" NETLIST_OPTIONS="$(NETLIST_OPTIONS)" \
          FLOW_HOME=$(FLOW_HOME) RTL_FILES="$(OWN_RTL)"

.PHONY: own-checks four-state scan-shift
own-checks: four-state scan-shift

# ---------------------------------------------------------------------------
# Four-state reset
# ---------------------------------------------------------------------------

.PHONY: four-state-rtl four-state-netlist four-state-fault
four-state: four-state-rtl four-state-netlist four-state-fault

four-state-rtl:
	$(own_env) tests/four_state.sh rtl

four-state-netlist: $(BUILD)/meaux_rma/synth/meaux_rma.v $(BUILD)/rma_port/synth/rma_port.v
	$(own_env) tests/four_state.sh netlist

# The stand-in leaves evt_valid unreset, which the check must name.
four-state-fault:
	@mkdir -p $(OWN_BUILD)
	! $(own_env) tests/four_state.sh tests/cases/four_state_unreset.sv > $(OWN_BUILD)/four_state_fault.out 2>&1
	grep -q '^four-state: evt_valid is [xz]' $(OWN_BUILD)/four_state_fault.out
	@echo "caught: evt_valid left unreset"

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------

# Both levels read what the layout flow has left in $(BUILD)/<block>, and
# fail where it has left nothing, so that no layout runs from here.
.PHONY: scan-shift-partition scan-shift-top scan-shift-fault
scan-shift: scan-shift-partition scan-shift-top scan-shift-fault

scan-shift-partition:
	$(own_env) tests/scan_shift.sh partition

scan-shift-top:
	$(own_env) tests/scan_shift.sh top

# Chain 5 of the partition is cut at its last flop, and only it may break.
scan-shift-fault:
	@mkdir -p $(OWN_BUILD)
	! $(own_env) tests/scan_shift.sh partition cut 5 > $(OWN_BUILD)/scan_shift_fault.out 2>&1
	grep -q '^scan partition chain 5: BROKEN' $(OWN_BUILD)/scan_shift_fault.out
	grep -q '1 of 8 chains broken' $(OWN_BUILD)/scan_shift_fault.out
	@echo "caught: chain 5 cut"
