# Continuous integration

CI_OUT  := build/ci
SIGNOFF ?= signoff
STA     ?= openroad

.PHONY: ci ci-model ci-bench ci-mutants ci-early ci-floorplan ci-sim ci-eco ci-grade ci-grade-layout

# The README's test command
ci: ci-model unit-benches ci-bench ci-mutants ci-flow ci-early ci-floorplan ci-sim ci-eco ci-grade
	@echo "ci: every step passed"

# Reference model
ci-model:
	@echo "ci-model: reference model tests"
	@python3 -m pytest -q -p no:cacheprovider model

# Sign-off of the sources, the testbench and its coverage at both levels
ci-bench:
	@mkdir -p $(CI_OUT)
	@for level in ce_slice ce_top; do \
	  echo "ci-bench: $$level lock, design, bench, coverage"; \
	  $(SIGNOFF) run signoff/$$level.toml -j 4 --only lock,design,bench,coverage --out $(CI_OUT)/$$level-bench \
	    > $(CI_OUT)/$$level-bench.log 2>&1 || { tail -40 $(CI_OUT)/$$level-bench.log; exit 1; }; \
	  tail -3 $(CI_OUT)/$$level-bench.log; \
	done

# Mutants of the RTL against the testbench at both levels
ci-mutants:
	@mkdir -p $(CI_OUT)
	@for level in ce_slice ce_top; do \
	  echo "ci-mutants: $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml -j 4 --only mutants --out $(CI_OUT)/$$level-mutants \
	    > $(CI_OUT)/$$level-mutants.log 2>&1 || { tail -40 $(CI_OUT)/$$level-mutants.log; exit 1; }; \
	  grep -E '^(PASS|FAIL|OPEN) ' $(CI_OUT)/$$level-mutants.log; tail -1 $(CI_OUT)/$$level-mutants.log; \
	done

# Constraints and taps of each level's placed layout
ci-early:
	@mkdir -p $(CI_OUT)
	@for level in ce_slice ce_top; do \
	  echo "ci-early: $$level on build/$$level/3_place.def"; \
	  $(SIGNOFF) run signoff/$$level.toml --early build/$$level/3_place.def --out $(CI_OUT)/$$level-early \
	    > $(CI_OUT)/$$level-early.log 2>&1 || { tail -40 $(CI_OUT)/$$level-early.log; exit 1; }; \
	  tail -3 $(CI_OUT)/$$level-early.log; \
	done

# Floorplan and scan targets of each level's placed layout
ci-floorplan:
	@mkdir -p $(CI_OUT)
	@echo "ci-floorplan: ce_slice"
	@BLOCK=ce_slice CHAINS=1 DEF=build/ce_slice/3_place.def \
	  $(STA) -no_splash -exit scripts/check_floorplan.tcl > $(CI_OUT)/ce_slice-floorplan.log 2>&1 \
	  || { tail -30 $(CI_OUT)/ce_slice-floorplan.log; exit 1; }
	@tail -2 $(CI_OUT)/ce_slice-floorplan.log
	@echo "ci-floorplan: ce_top"
	@BLOCK=ce_top CHAINS=1 DEF=build/ce_top/3_place.def SLICE_LEF=build/ce_slice/views/ce_slice.lef \
	  $(STA) -no_splash -exit scripts/check_floorplan.tcl > $(CI_OUT)/ce_top-floorplan.log 2>&1 \
	  || { tail -30 $(CI_OUT)/ce_top-floorplan.log; exit 1; }
	@tail -2 $(CI_OUT)/ce_top-floorplan.log

# Scan shift through every chain of each level's last layout, and the
# four-state reset check of the RTL and the synthesized netlists
ci-sim:
	@$(MAKE) --no-print-directory scan-shift BLOCK=ce_slice SCAN_DIR=$(CI_OUT)/scan/ce_slice
	@$(MAKE) --no-print-directory scan-shift BLOCK=ce_top SCAN_DIR=$(CI_OUT)/scan/ce_top
	@$(MAKE) --no-print-directory reset-x XRESET_DIR=$(CI_OUT)/xreset

# Size-table bypass ECO: the patched bench at both levels, the directed
# test's rule sweep, assertions and mutants, the ECO stage of
# both levels on the frozen layouts that ci-flow built, the top's layout left
# unchanged, and the equivalence of the ECO'd slice with the patched RTL and
# the patched synthesis, which the frozen slice must fail
ci-eco:
	@$(MAKE) --no-print-directory eco-sources
	@mkdir -p $(CI_OUT)
	@for level in ce_slice_eco ce_top_eco; do \
	  echo "ci-eco: $$level design, bench"; \
	  $(SIGNOFF) run signoff/$$level.toml -j 4 --only design,bench --out $(CI_OUT)/$$level-bench \
	    > $(CI_OUT)/$$level-bench.log 2>&1 || { tail -40 $(CI_OUT)/$$level-bench.log; exit 1; }; \
	  tail -3 $(CI_OUT)/$$level-bench.log; \
	done
	@$(MAKE) --no-print-directory eco-rules
	@$(MAKE) --no-print-directory eco-assertions
	@$(MAKE) --no-print-directory eco-mutants
	@$(MAKE) --no-print-directory eco-all
	@$(MAKE) --no-print-directory eco-equiv-netlists
	@$(MAKE) --no-print-directory eco-equiv-negative
	@$(MAKE) --no-print-directory eco-top-unchanged
	@$(MAKE) --no-print-directory BLOCK=ce_slice checks BUILD=$(ECO_SLICE) CHECK_STAGES=$(ECO_STAGE)
	@$(MAKE) --no-print-directory BLOCK=ce_top checks BUILD=$(ECO_TOP) CHECK_STAGES=$(ECO_STAGE)
	@echo "ci-eco: pass"

# The 1.45 GHz grade: its lock, design and bench checks at the grade's
# period, then both levels through placement in folders of their own, the
# top on the slice's views from its placement, with the checks of the placed
# layouts and the comparison of each with release 1.0.1's, which ci-flow
# built. Sign-off and the layout past placement are left to make grade-signoff.
CI_GRADE_SLICE := $(CI_OUT)/ce_slice_1450
CI_GRADE_TOP   := $(CI_OUT)/ce_top_1450
CI_GRADE_VIEWS := $(CI_GRADE_SLICE)/views/ce_slice.lef \
                  $(foreach corner,$(VIEW_CORNERS),$(CI_GRADE_SLICE)/views/ce_slice_$(corner).lib)

ci-grade: eco-sources
	@mkdir -p $(CI_OUT)
	@for level in ce_slice_1450 ce_top_1450; do \
	  echo "ci-grade: $$level lock, design, bench, log $(CI_OUT)/$$level-bench.log"; \
	  { $(SIGNOFF) run signoff/$$level.toml -j 4 --only lock,design,bench --out $(CI_OUT)/$$level-bench \
	      > $(CI_OUT)/$$level-bench.log 2>&1; echo $$? > $(CI_OUT)/$$level-bench.status; } & \
	done; \
	$(MAKE) --no-print-directory ci-grade-layout > $(CI_OUT)/grade-layout.log 2>&1; layout=$$?; \
	wait; status=0; \
	for level in ce_slice_1450 ce_top_1450; do \
	  tail -3 $(CI_OUT)/$$level-bench.log; \
	  test "$$(cat $(CI_OUT)/$$level-bench.status)" = 0 || { tail -40 $(CI_OUT)/$$level-bench.log; status=1; }; \
	done; \
	grep -E '^(ci-grade|checks|dropin|check_floorplan|SIGNOFF|FAIL)' $(CI_OUT)/grade-layout.log; \
	test $$layout = 0 || { tail -30 $(CI_OUT)/grade-layout.log; status=1; }; \
	test $$status = 0 && echo "ci-grade: pass"

# The grade's layouts through placement and their checks, beside its benches
ci-grade-layout:
	@echo "ci-grade: ce_slice_1450 through placement, and its views from there"
	@$(GRADE_SLICE_MAKE) BUILD=$(CI_GRADE_SLICE) VIEW_SOURCE=3_place place views
	@echo "ci-grade: ce_top_1450 through placement"
	@$(GRADE_TOP_MAKE) BUILD=$(CI_GRADE_TOP) BLOCK_VIEWS="$(CI_GRADE_VIEWS)" place
	@$(MAKE) --no-print-directory BLOCK=ce_slice BUILD=$(CI_GRADE_SLICE) checks
	@$(MAKE) --no-print-directory BLOCK=ce_top BUILD=$(CI_GRADE_TOP) checks
	@for level in ce_slice ce_top; do \
	  build=$(CI_OUT)/$${level}_1450; \
	  echo "ci-grade: $${level}_1450 on $$build/3_place.def"; \
	  $(SIGNOFF) run signoff/$${level}_1450.toml --early $$build/3_place.def --out $(CI_OUT)/$${level}_1450-early \
	    > $(CI_OUT)/$${level}_1450-early.log 2>&1 || { tail -40 $(CI_OUT)/$${level}_1450-early.log; exit 1; }; \
	  tail -3 $(CI_OUT)/$${level}_1450-early.log; \
	  BLOCK=$$level SETTINGS_DIR=flow/$${level}_1450 CHAINS=1 DEF=$$build/3_place.def SLICE_LEF=$(CI_GRADE_SLICE)/views/ce_slice.lef \
	    $(STA) -no_splash -exit scripts/check_floorplan.tcl > $$build-floorplan.log 2>&1 \
	    || { tail -30 $$build-floorplan.log; exit 1; }; \
	  tail -2 $$build-floorplan.log; \
	done
	@python3 scripts/dropin_check.py $(CI_GRADE_SLICE)/3_place.def build/ce_slice/$(FINAL_STAGE_ce_slice).def \
	  --macros "fakeram7_64x256 fakeram_256x64"
	@python3 scripts/dropin_check.py $(CI_GRADE_TOP)/3_place.def build/ce_top/$(FINAL_STAGE_ce_top).def --macros ce_slice
