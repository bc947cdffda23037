# Hand-off views of the frozen and the ECO'd design

HANDOFF_DIR      := build/handoff
HANDOFF_RELEASES ?= frozen eco

HANDOFF_SDC_frozen := --top build/ce_top/$(FINAL_STAGE_ce_top) --slice build/ce_slice/$(FINAL_STAGE_ce_slice) \
                      --slice-views build/ce_slice/views \
                      --top-signoff $(SIGNOFF_DIR)/ce_top --slice-signoff $(SIGNOFF_DIR)/ce_slice
HANDOFF_SDC_eco    := --top $(ECO_TOP)/$(ECO_STAGE) --slice $(ECO_SLICE)/$(ECO_STAGE) \
                      --slice-views $(ECO_SLICE)/views \
                      --top-signoff $(SIGNOFF_DIR)/ce_top_eco --slice-signoff $(SIGNOFF_DIR)/ce_slice_eco
HANDOFF_frozen     := $(HANDOFF_SDC_frozen) --top-views build/ce_top/views --flat $(MEASURE_DIR)/flat_timing
HANDOFF_eco        := $(HANDOFF_SDC_eco) --top-views $(ECO_TOP)/views --flat $(MEASURE_DIR)_eco/flat_timing

handoff_collect = python3 scripts/handoff_collect.py --release $(1) --out $(HANDOFF_DIR)/$(1) $(HANDOFF_$(1)) \
                  --sessions $(HANDOFF_DIR)/sessions/$(1) \
                  --corners "$(VIEW_CORNERS)" --modes "$(SIGNOFF_MODES)" --flat-corners "$(FLAT_CORNERS)"
handoff_sdc_check = python3 scripts/handoff_sdc.py check $(HANDOFF_SDC_$(1)) --folder $(2) --sessions $(3) \
                    --corners "$(VIEW_CORNERS)" --modes "$(SIGNOFF_MODES)"

.PHONY: handoff handoff-sdc-check handoff-sdc-negative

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
	$(MAKE) --no-print-directory handoff-sdc-check || status=1; \
	if [ $$status != 0 ]; then echo "handoff: FAILED"; exit 1; fi; \
	python3 scripts/handoff_sdc.py table $(foreach release,$(HANDOFF_RELEASES),--release $(release)=$(HANDOFF_DIR)/$(release)) \
	  --out doc/handoff_references.rst || exit 1; \
	echo "handoff: both releases in $(HANDOFF_DIR)"

# Each stand-alone SDC, read without the helper, must time the ports as
# sign-off's constraints do
handoff-sdc-check:
	@status=0; \
	$(foreach release,$(HANDOFF_RELEASES), \
	  echo "handoff-sdc-check: the $(release) release, in $(HANDOFF_DIR)/$(release)"; \
	  $(call handoff_sdc_check,$(release),$(HANDOFF_DIR)/$(release),$(HANDOFF_DIR)/sessions/$(release)_check) || status=1;) \
	exit $$status

# The check on a copy of one stand-alone SDC with one port budget changed,
# which must fail
HANDOFF_NEGATIVE_RELEASE ?= frozen
HANDOFF_NEGATIVE_FILE := ce_top_func_SS.sdc
HANDOFF_NEGATIVE_DIR  ?= $(HANDOFF_DIR)/negative
handoff-sdc-negative:
	@rm -rf $(HANDOFF_NEGATIVE_DIR); mkdir -p $(HANDOFF_NEGATIVE_DIR)
	@source=$(HANDOFF_DIR)/$(HANDOFF_NEGATIVE_RELEASE)/$(HANDOFF_NEGATIVE_FILE); copy=$(HANDOFF_NEGATIVE_DIR)/$(HANDOFF_NEGATIVE_FILE); \
	if [ ! -f $$source ]; then echo "handoff-sdc-negative: $$source is missing, the release's hand-off goal writes it"; exit 1; fi; \
	sed 's/^\(set_output_delay -clock clk -reference_pin .* -max \)300 \$$axi_outputs$$/\1320 $$axi_outputs/' $$source > $$copy; \
	changed=$$(diff $$source $$copy | grep -c '^>'); \
	if [ "$$changed" != 1 ]; then echo "handoff-sdc-negative: $$changed lines changed in $$copy, where one was meant"; exit 1; fi; \
	echo "handoff-sdc-negative: $$copy takes the AXI outputs' output delay at 320 ps instead of 300 ps"; \
	log=$(HANDOFF_NEGATIVE_DIR)/check.log; \
	$(call handoff_sdc_check,$(HANDOFF_NEGATIVE_RELEASE),$(HANDOFF_NEGATIVE_DIR),$(HANDOFF_NEGATIVE_DIR)/sessions) \
	  --only $(HANDOFF_NEGATIVE_FILE) > $$log 2>&1; status=$$?; \
	grep '^handoff_sdc:' $$log; \
	if [ $$status = 0 ]; then echo "handoff-sdc-negative: the check passed on the changed budget"; exit 1; fi; \
	if ! grep -q 'ps against' $$log; then echo "handoff-sdc-negative: the check failed for another reason, see $$log"; exit 1; fi; \
	echo "handoff-sdc-negative: the check fails on the changed budget"
