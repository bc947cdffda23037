# 1.45 GHz speed grade
#
# The grade is release 1.0.1's design, the size-table bypass built from the
# patched RTL, laid out anew at a core period of 690 ps. Each level runs in a
# make of its own on the grade's build folder, with the grade's constraints
# and settings, which read the level's own and change them.

GRADE_SLICE := build/ce_slice_1450
GRADE_TOP   := build/ce_top_1450
GRADE_VIEWS := $(GRADE_SLICE)/views/ce_slice.lef \
               $(foreach corner,$(VIEW_CORNERS),$(GRADE_SLICE)/views/ce_slice_$(corner).lib)
GRADE_TOP_RTL_GLOBS := $(foreach dir,$(RTL_DIRS_ce_top),$(ECO_SOURCE)/$(dir)/*.sv)

GRADE_SLICE_MAKE = $(MAKE) --no-print-directory BLOCK=ce_slice BUILD=$(GRADE_SLICE) \
                   BLOCK_DIR=flow/ce_slice_1450 SDC_DIR=constraints/ce_slice_1450 \
                   RTL_FILES="$$(echo $(ECO_RTL_GLOBS))"
GRADE_TOP_MAKE   = $(MAKE) --no-print-directory BLOCK=ce_top BUILD=$(GRADE_TOP) \
                   BLOCK_DIR=flow/ce_top_1450 SDC_DIR=constraints/ce_top_1450 \
                   RTL_FILES="$$(echo $(GRADE_TOP_RTL_GLOBS))" BLOCK_VIEWS="$(GRADE_VIEWS)" \
                   BLOCK_BUILD_ce_slice=$(GRADE_SLICE)

.PHONY: grade grade-slice grade-top grade-place grade-equiv

# Both levels to GDS, the slice's views and the equivalence of each last
# netlist with the patched RTL
grade: grade-top grade-equiv
	@echo "grade: both levels built"

grade-slice: eco-sources
	@$(GRADE_SLICE_MAKE) gds views

grade-top: grade-slice
	@$(GRADE_TOP_MAKE) gds

grade-equiv: grade-top
	@$(GRADE_SLICE_MAKE) equiv EQUIV_STAGE=$(FINAL_STAGE_ce_slice)
	@$(GRADE_TOP_MAKE) equiv EQUIV_STAGE=$(FINAL_STAGE_ce_top)

# Both levels through placement, the top on the slice's placed views
grade-place: eco-sources
	@$(GRADE_SLICE_MAKE) place

# Sign-off of the grade
#
# The whole sign-off run at the slice and then at the top, whose check of its
# hardened blocks reads the slice's run, and the project's measurements of
# the grade with the comparison of its layouts with release 1.0.1's. Every step runs even after an earlier one fails, and the goal
# fails at the end if any did.
GRADE_LAYOUT_DEFS = $(GRADE_SLICE)/$(FINAL_STAGE_ce_slice).def $(GRADE_TOP)/$(FINAL_STAGE_ce_top).def

.PHONY: grade-signoff grade-layout-sums grade-measure grade-release

grade-signoff:
	@mkdir -p $(SIGNOFF_DIR); rm -f $(SIGNOFF_DIR)/failed_1450; \
	step() { echo "grade-signoff: $$1"; shift; $(MAKE) --no-print-directory "$$@" || echo "$$*" >> $(SIGNOFF_DIR)/failed_1450; }; \
	start=$$(date +%s); \
	step "builds" grade; \
	step "release 1.0.1's layouts, which the drop-in check compares with" eco-all; \
	step "layout sums" grade-layout-sums; \
	step "sign-off of ce_slice_1450" signoff-ce_slice_1450; \
	step "sign-off of ce_top_1450" signoff-ce_top_1450; \
	step "measurements of the grade" grade-measure; \
	echo "grade-signoff: $$(( $$(date +%s) - start )) s"; \
	if [ -s $(SIGNOFF_DIR)/failed_1450 ]; then echo "grade-signoff: FAILED: $$(cat $(SIGNOFF_DIR)/failed_1450 | tr '\n' ';')"; exit 1; fi; \
	echo "grade-signoff: every step passed"

grade-layout-sums:
	@python3 scripts/layout_sums.py $(GRADE_LAYOUT_DEFS)

grade-measure:
	@status=0; \
	$(MAKE) --no-print-directory SIGNOFF_DESIGN=grade measure-design || status=1; \
	echo "grade-measure: drop-in comparison with release 1.0.1"; \
	python3 scripts/dropin_check.py $(GRADE_SLICE)/$(FINAL_STAGE_ce_slice).def $(ECO_SLICE)/$(ECO_STAGE).def \
	  --macros "fakeram7_64x256 fakeram_256x64" || status=1; \
	python3 scripts/dropin_check.py $(GRADE_TOP)/$(FINAL_STAGE_ce_top).def $(ECO_TOP)/$(ECO_STAGE).def \
	  --macros ce_slice || status=1; \
	exit $$status

# Release runs of both levels against the record that grade-signoff wrote
grade-release:
	@$(MAKE) --no-print-directory release RELEASE_CONFIGS="ce_slice_1450 ce_top_1450"

# Hand-off views of the grade
#
# The same files as a release of make handoff, from the grade's layouts,
# views, sign-off runs, constraints and flat timing, in a folder of their own
# and with a reference table of their own. The top's views are made here,
# the slice's come with its layout.
GRADE_SIGNOFF_DIR ?= $(SIGNOFF_DIR)
GRADE_FLAT_DIR    ?= build/measure_1450/flat_timing
GRADE_REFERENCES  ?= doc/handoff_references_1450.rst

HANDOFF_SDC_grade := --top $(GRADE_TOP)/$(FINAL_STAGE_ce_top) --slice $(GRADE_SLICE)/$(FINAL_STAGE_ce_slice) \
                     --slice-views $(GRADE_SLICE)/views \
                     --top-signoff $(GRADE_SIGNOFF_DIR)/ce_top_1450 --slice-signoff $(GRADE_SIGNOFF_DIR)/ce_slice_1450 \
                     --top-constraints constraints/ce_top_1450 --slice-constraints constraints/ce_slice_1450 \
                     --top-settings flow/ce_top_1450 --slice-settings flow/ce_slice_1450
HANDOFF_grade     := $(HANDOFF_SDC_grade) --top-views $(GRADE_TOP)/views --flat $(GRADE_FLAT_DIR)

.PHONY: grade-handoff grade-handoff-negative

grade-handoff:
	@status=0; \
	echo "grade-handoff: views of the grade's top"; \
	$(GRADE_TOP_MAKE) views || status=1; \
	$(call handoff_collect,grade) || status=1; \
	$(MAKE) --no-print-directory handoff-sdc-check HANDOFF_RELEASES=grade || status=1; \
	if [ $$status != 0 ]; then echo "grade-handoff: FAILED"; exit 1; fi; \
	python3 scripts/handoff_sdc.py table --release grade=$(HANDOFF_DIR)/grade --out $(GRADE_REFERENCES) \
	  --goal "make grade-handoff" --caption "Reference pins of the 1.45 GHz grade's hand-off SDCs" || exit 1; \
	echo "grade-handoff: the grade's views in $(HANDOFF_DIR)/grade"

# The stand-alone SDC check on a changed copy of the grade's top SDC, which
# must fail
grade-handoff-negative:
	@$(MAKE) --no-print-directory handoff-sdc-negative HANDOFF_NEGATIVE_RELEASE=grade \
	  HANDOFF_NEGATIVE_DIR=$(HANDOFF_DIR)/negative_grade
