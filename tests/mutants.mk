# ---------------------------------------------------------------------------
# mutants.mk : proofs of mutants that change no output
# ---------------------------------------------------------------------------

MUTANT_BUILD := $(BUILD)/mutant_proofs

# $(1) module or harness, $(2) patch, $(3) output name, $(4) more settings
mutant_prove = MODULE=$(1) PATCH=tests/cases/mutant_$(2).patch OUT=$(MUTANT_BUILD)/$(3) $(4) \
               yosys -q -y tests/mutant_proof.py > $(MUTANT_BUILD)/$(3).out 2>&1 \
               || { grep 'mutant proof' $(MUTANT_BUILD)/$(3).out; exit 1; }
mutant_passed = grep '^PASS mutant proof' $(MUTANT_BUILD)/$(1).out

# A put's data beat may carry another bank out of the issue logic, and only
# that beat's bank may differ out of the crossing. The crossbar never reads it.
DATA_BANK_PROOFS := issue crossing crossbar

MUTANT_PROOFS := mutant-proof-issue_data_phase_load \
                 $(addprefix mutant-proof-data-bank-,$(DATA_BANK_PROOFS))

.PHONY: mutant-proofs mutant-proof-fault mutant-proof-data-bank-fault mutant-proof-request-path \
        $(MUTANT_PROOFS)
mutant-proofs: $(MUTANT_PROOFS) mutant-proof-fault mutant-proof-data-bank-fault

# The data phase reads the slot and bank only after a put was picked
mutant-proof-issue_data_phase_load:
	@mkdir -p $(MUTANT_BUILD)
	$(call mutant_prove,rma_issue,issue_data_phase_load,issue_data_phase_load)
	@$(call mutant_passed,issue_data_phase_load)

$(addprefix mutant-proof-data-bank-,$(DATA_BANK_PROOFS)): mutant-proof-data-bank-%:
	@mkdir -p $(MUTANT_BUILD)
	$(call mutant_prove,mutant_$*_pair,issue_data_phase_bank,data_bank_$*,HARNESS=tests/cases/mutant_$*_pair.sv)
	@$(call mutant_passed,data_bank_$*)

# The source table's default source shows for an entry of 32 or more, which
# the table's own inputs allow, so this proof must fail with a counterexample.
mutant-proof-fault:
	@mkdir -p $(MUTANT_BUILD)
	! MODULE=rma_source_table PATCH=tests/cases/mutant_source_table_default.patch \
	  OUT=$(MUTANT_BUILD)/fault yosys -q -y tests/mutant_proof.py > $(MUTANT_BUILD)/fault.out 2>&1
	grep -q '^FAIL mutant proof: rma_source_table with .* differs at an output' $(MUTANT_BUILD)/fault.out
	@echo "caught: the source table's default source"

# A fence that does not wait for its source changes the issue logic's
# outputs beyond the data beat's bank, so the issue harness must fail on it.
mutant-proof-data-bank-fault:
	@mkdir -p $(MUTANT_BUILD)
	! MODULE=mutant_issue_pair HARNESS=tests/cases/mutant_issue_pair.sv \
	  PATCH=tests/cases/mutant_issue_idle.patch OUT=$(MUTANT_BUILD)/data_bank_fault \
	  yosys -q -y tests/mutant_proof.py > $(MUTANT_BUILD)/data_bank_fault.out 2>&1
	grep -q '^FAIL mutant proof: mutant_issue_pair with .* differs at an output' \
	  $(MUTANT_BUILD)/data_bank_fault.out
	@echo "caught: a fence that does not wait, through the issue harness"

# The same claim as the three data-bank proofs, in one harness of issue logic,
# crossing and crossbar. It was left undecided after 1,500 s
# (runs/14_mutants.rst) and is not part of CI.
mutant-proof-request-path:
	@mkdir -p $(MUTANT_BUILD)
	$(call mutant_prove,rma_request_path,issue_data_phase_bank,request_path,EXTRA=tests/cases/mutant_request_path.sv PROVE_SECONDS=1500)
	@$(call mutant_passed,request_path)
