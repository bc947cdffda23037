# Continuous integration

CI_OUT  := build/ci
SIGNOFF ?= signoff
STA     ?= openroad

.PHONY: ci ci-model ci-bench ci-mutants ci-early ci-floorplan ci-sim ci-eco

# The README's test command
ci: ci-model unit-benches ci-bench ci-mutants ci-flow ci-early ci-floorplan ci-sim ci-eco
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
