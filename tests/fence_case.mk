# ---------------------------------------------------------------------------
# fence_case.mk : fenced layout variants and their placement checks
# ---------------------------------------------------------------------------

FENCE_CASE_OUT      ?= $(BUILD)/fence_case
FENCE_CASE_VARIANTS := full_rows gap gap_10_rows gap_11_rows gap_1_top_row gap_2_top_row band_pieces on_grid two_boxes two_boxes_full exclusive \
                       fence_in_band edge_full_rows edge_gap gap_filled cell_outside
OPEN_READER         ?= openroad
KLAYOUT             ?= klayout
FENCE_CASE_DIR      := tests/cases/fence

# Each variant is laid out and checked by the router, and read afresh and
# checked by the open reader and KLayout. Sign-off's placement check is not
# run here: its verdicts on these variants are recorded in run 14. A step's
# exit code goes into its log's last line, so that a placement fault does
# not stop the other readers.
fence_case_step = { $(2); echo "exit $$?"; } > $(FENCE_CASE_OUT)/$$variant.$(1).log 2>&1

.PHONY: fence-case
fence-case:
	@rm -rf $(FENCE_CASE_OUT) && mkdir -p $(FENCE_CASE_OUT)
	@for variant in $(FENCE_CASE_VARIANTS); do \
	  echo "fence case: $$variant"; \
	  $(call fence_case_step,flow,FLOW_HOME=$(FLOW_HOME) FENCE_VARIANT=$$variant FENCE_OUT=$(FENCE_CASE_OUT) \
	    $(PLACE_ROUTE) -exit -no_init -threads 1 $(FENCE_CASE_DIR)/fence_case.tcl); \
	  $(call fence_case_step,reader,FLOW_HOME=$(FLOW_HOME) FENCE_DEF=$(FENCE_CASE_OUT)/$$variant.def \
	    $(OPEN_READER) -exit -no_init -threads 1 $(FENCE_CASE_DIR)/fence_check.tcl); \
	  $(call fence_case_step,klayout,FLOW_HOME=$(FLOW_HOME) FENCE_DEF=$(FENCE_CASE_OUT)/$$variant.def \
	    $(KLAYOUT) -b -r $(FENCE_CASE_DIR)/fence_klayout.py); \
	done
	python3 $(FENCE_CASE_DIR)/fence_summary.py $(FENCE_CASE_OUT) $(FENCE_CASE_VARIANTS) | tee $(FENCE_CASE_OUT)/summary.txt; \
	  exit $${PIPESTATUS[0]}
