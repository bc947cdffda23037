# Hand-off views of the frozen and the ECO'd design

HANDOFF_DIR := build/handoff

HANDOFF_frozen := --top build/ce_top/$(FINAL_STAGE_ce_top) --slice build/ce_slice/$(FINAL_STAGE_ce_slice) \
                  --top-views build/ce_top/views --slice-views build/ce_slice/views \
                  --top-signoff $(SIGNOFF_DIR)/ce_top --slice-signoff $(SIGNOFF_DIR)/ce_slice \
                  --flat $(MEASURE_DIR)/flat_timing
HANDOFF_eco    := --top $(ECO_TOP)/$(ECO_STAGE) --slice $(ECO_SLICE)/$(ECO_STAGE) \
                  --top-views $(ECO_TOP)/views --slice-views $(ECO_SLICE)/views \
                  --top-signoff $(SIGNOFF_DIR)/ce_top_eco --slice-signoff $(SIGNOFF_DIR)/ce_slice_eco \
                  --flat $(MEASURE_DIR)_eco/flat_timing

handoff_collect = python3 scripts/handoff_collect.py --release $(1) --out $(HANDOFF_DIR)/$(1) $(HANDOFF_$(1)) \
                  --corners "$(VIEW_CORNERS)" --modes "$(SIGNOFF_MODES)" --flat-corners "$(FLAT_CORNERS)"

.PHONY: handoff

# The slices' views come with their layouts, the tops' are made here. Both
# releases are collected even after a step fails, so that one pass lists
# every missing or stale view.
handoff:
	@status=0; \
	echo "handoff: views of the frozen top"; \
	$(MAKE) --no-print-directory BLOCK=ce_top views || status=1; \
	echo "handoff: views of the ECO'd top"; \
	$(ECO_TOP_MAKE) views || status=1; \
	$(call handoff_collect,frozen) || status=1; \
	$(call handoff_collect,eco) || status=1; \
	if [ $$status != 0 ]; then echo "handoff: FAILED"; exit 1; fi; \
	echo "handoff: both releases in $(HANDOFF_DIR)"
