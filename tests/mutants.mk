# ---------------------------------------------------------------------------
# mutants.mk : proofs of mutants that change no output
# ---------------------------------------------------------------------------

MUTANT_BUILD := $(BUILD)/mutant_proofs

# $(1) module, $(2) case name, $(3) more settings
mutant_prove = MODULE=$(1) PATCH=tests/cases/mutant_$(2).patch OUT=$(MUTANT_BUILD)/$(2) $(3) \
               yosys -q -y tests/mutant_proof.py

MUTANT_PROOFS := mutant-proof-ingress_grant_sum mutant-proof-issue_data_phase_load

.PHONY: mutant-proofs mutant-proof-fault mutant-proof-request-path $(MUTANT_PROOFS)
mutant-proofs: $(MUTANT_PROOFS) mutant-proof-fault

# Bit 2 of the sum cannot move it across 16
mutant-proof-ingress_grant_sum:
	@mkdir -p $(MUTANT_BUILD)
	$(call mutant_prove,rma_ingress,ingress_grant_sum) > $(MUTANT_BUILD)/ingress_grant_sum.out 2>&1 \
	  || { grep 'mutant proof' $(MUTANT_BUILD)/ingress_grant_sum.out; exit 1; }
	@grep '^PASS mutant proof' $(MUTANT_BUILD)/ingress_grant_sum.out

# The data phase reads the slot and bank only after a put was picked
mutant-proof-issue_data_phase_load:
	@mkdir -p $(MUTANT_BUILD)
	$(call mutant_prove,rma_issue,issue_data_phase_load) > $(MUTANT_BUILD)/issue_data_phase_load.out 2>&1 \
	  || { grep 'mutant proof' $(MUTANT_BUILD)/issue_data_phase_load.out; exit 1; }
	@grep '^PASS mutant proof' $(MUTANT_BUILD)/issue_data_phase_load.out

# The crossbar takes a put's data beat through the bank of its header, so a
# wrong bank on the data beat changes nothing at the top. This proof was left
# undecided after 1,500 s (runs/14_mutants.rst) and is not part of CI.
mutant-proof-request-path:
	@mkdir -p $(MUTANT_BUILD)
	$(call mutant_prove,rma_request_path,issue_data_phase_bank,EXTRA=tests/cases/mutant_request_path.sv \
	  PROVE_SECONDS=1500) > $(MUTANT_BUILD)/issue_data_phase_bank.out 2>&1 \
	  || { grep 'mutant proof' $(MUTANT_BUILD)/issue_data_phase_bank.out; exit 1; }
	@grep '^PASS mutant proof' $(MUTANT_BUILD)/issue_data_phase_bank.out

# The source table's default source shows for an entry of 32 or more, which
# the table's own inputs allow, so this proof must fail with a counterexample.
mutant-proof-fault:
	@mkdir -p $(MUTANT_BUILD)
	! $(call mutant_prove,rma_source_table,source_table_default) > $(MUTANT_BUILD)/fault.out 2>&1
	grep -q '^FAIL mutant proof: rma_source_table with .* differs at an output' $(MUTANT_BUILD)/fault.out
	@echo "caught: the source table's default source"
