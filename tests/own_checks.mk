# ---------------------------------------------------------------------------
# own_checks.mk : four-state, scan shift and reset race checks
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

# ---------------------------------------------------------------------------
# Reset race
# ---------------------------------------------------------------------------

# Phase outputs after core resets in which one synchronizer resolves a cycle
# late, and the reset orders, on the RTL and both netlists of the top.
RESET_RACE_LEVELS := rtl synth final
RESET_RACE_TESTS  := phase_race reset_order

.PHONY: reset-race reset-race-fault
reset-race: $(BUILD)/meaux_rma/synth/meaux_rma.v $(BUILD)/meaux_rma/6_final.v
	@for level in $(RESET_RACE_LEVELS); do \
	  for test in $(RESET_RACE_TESTS); do \
	    $(own_env) tests/reset_race.sh $$level +test=$$test || exit 1; \
	  done; \
	done

# A copy of the RTL whose phase registers leave reset by the top's own
# synchronizer, as in release 1.0, must fail the race in both orders.
RESET_RACE_FAULT := $(OWN_BUILD)/reset_race_fault

reset-race-fault: tests/cases/reset_race_fault.patch
	rm -rf $(RESET_RACE_FAULT) && mkdir -p $(RESET_RACE_FAULT)
	cp -r rtl $(RESET_RACE_FAULT)/rtl
	patch -s -p1 -d $(RESET_RACE_FAULT) < $<
	! $(own_env) OWN_BUILD=$(RESET_RACE_FAULT) RESET_RACE_RTL=$(RESET_RACE_FAULT)/rtl tests/reset_race.sh rtl \
	  +test=phase_race > $(RESET_RACE_FAULT)/run.out 2>&1
	grep -q 'top late: phases differ from the divided clocks' $(RESET_RACE_FAULT)/run.out
	grep -q 'generator late: phases differ from the divided clocks' $(RESET_RACE_FAULT)/run.out
	@echo "caught: phase registers on the top's synchronizer, both orders"
