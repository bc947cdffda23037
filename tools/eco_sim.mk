# Directed test, mutants and assertions of the size-table bypass

ECO_TESTS        := $(ECO_DIR)/tests
ECO_RTL_PATCH    := eco/size_table_bypass.patch
ECO_TEST_PATCHES := $(filter-out $(ECO_RTL_PATCH),$(ECO_PATCHES))
ECO_FROZEN       := $(ECO_TESTS)/frozen/src
ECO_SEED         ?= 1
ECO_TIMEOUT      ?= 300
ECO_MUTANT_TABLE ?= eco/mutants/size_table.txt
ECO_BROKEN_DIR   ?= eco/broken

# Runs side by side
#
# Each run asks for one thread, but the simulator starts two and at times
# keeps both busy (up to 1.7 s of user time a second of wall time), so two
# runs at a time stay within four threads.
ECO_JOBS ?= 2

# Bench sources of a copy, with the SRAM models and the kit's cells behind the
# clock gates and muxes
ECO_SIM_EXTRA := models/fakeram7_64x256.sv models/fakeram_256x64.sv tb/unit/asap7_lvt_cells.sv \
                 $(foreach cells,SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 AO_RVT_TT_201020,\
                   $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(cells).v)

# One run of the bench, as shell commands: $(1) run folder, $(2) source copy,
# $(3) plusargs
#
# The exit status goes to $(1)/status and the recipe goes on, so that the
# verdict script can tell a failure from a crash (another status, or no end of
# bench) and from a time-out (124). Each failed assertion leaves its scope in
# $(1)/assertions. The build cache takes about 150 MB and is removed.
eco_sim = mkdir -p $(1); \
  python3 scripts/eco_sources.py files designs/ce_top_eco.json $(2) $(ECO_SIM_EXTRA) > $(1)/files.f; \
  $(RUN_TIMED) $(1)/sim.time timeout $(ECO_TIMEOUT) $(SIM) sim -f $(1)/files.f --top ce_tb --seed $(ECO_SEED) \
    --timescale 1ps/1ps --threads 1 --build-threads 1 --cache $(1)/cache $(3) > $(1)/sim.log 2>&1; \
  echo $$? > $(1)/status; \
  awk '/\[ProcAssertFail\]/ { getline; sub(/.*Scope: /, ""); print }' $(1)/sim.log > $(1)/assertions; \
  rm -rf $(1)/cache;

.PHONY: eco-rules eco-mutants eco-assertions

# Frozen RTL with the test patches alone
$(ECO_FROZEN)/applied: $(ECO_DIR)/stamps/sources
	@python3 scripts/eco_sources.py copy . $(ECO_FROZEN) $(addprefix --patch ,$(ECO_TEST_PATCHES))
	@printf '%s\n' $(ECO_TEST_PATCHES) > $@

# Both releases under both rules
#
# The frozen RTL passes under its own rule and the patched RTL under the eco
# rule. The other two runs must differ from the rule in the window alone.
ECO_RULE_RUNS := frozen-frozen frozen-eco patched-eco patched-frozen
ECO_RULE_EXPECT_frozen-frozen  := same
ECO_RULE_EXPECT_frozen-eco     := differs
ECO_RULE_EXPECT_patched-eco    := same
ECO_RULE_EXPECT_patched-frozen := differs

eco-rules: eco-sources $(ECO_FROZEN)/applied
	@rm -rf $(ECO_TESTS)/rules
	@echo "eco-rules: $(words $(ECO_RULE_RUNS)) runs of +test=table_bypass, $(ECO_JOBS) at a time"
	@$(MAKE) --no-print-directory -j$(ECO_JOBS) $(foreach run,$(ECO_RULE_RUNS),$(ECO_TESTS)/rules/$(run)/judged)
	@python3 scripts/eco_verdicts.py summary eco-rules $(ECO_TESTS)/rules $(ECO_RULE_RUNS)

$(ECO_TESTS)/rules/%/judged:
	@echo "eco-rules: $* started"
	@$(call eco_sim,$(@D),$(if $(filter frozen-%,$*),$(ECO_FROZEN),$(ECO_SOURCE)),+test=table_bypass +rule=$(lastword $(subst -, ,$*)))
	@python3 scripts/eco_verdicts.py rules $(@D) --label $* --rule $(lastword $(subst -, ,$*)) --expect $(ECO_RULE_EXPECT_$*)
	@touch $@

# Mutants of the patched RTL, each of which +test=table_bypass must kill
#
# A mutant whose edit does not apply gets no run, and its verdict says so.
ECO_MUTANTS = $(shell python3 scripts/eco_sources.py mutants $(ECO_MUTANT_TABLE))

eco-mutants: eco-sources
	@rm -rf $(ECO_TESTS)/mutants
	@echo "eco-mutants: $(words $(ECO_MUTANTS)) mutants from $(ECO_MUTANT_TABLE), $(ECO_JOBS) at a time"
	@$(MAKE) --no-print-directory -j$(ECO_JOBS) $(foreach name,$(ECO_MUTANTS),$(ECO_TESTS)/mutants/$(name)/judged)
	@python3 scripts/eco_verdicts.py mutants $(ECO_TESTS)/mutants $(ECO_MUTANTS)

$(ECO_TESTS)/mutants/%/judged:
	@mkdir -p $(@D)
	@python3 scripts/eco_sources.py copy $(ECO_SOURCE) $(@D)/src > $(@D)/mutate.log 2>&1 \
	  && python3 scripts/eco_sources.py mutate $(ECO_MUTANT_TABLE) $* $(@D)/src >> $(@D)/mutate.log 2>&1 \
	  && touch $(@D)/mutated || true
	@if [ -f $(@D)/mutated ]; then $(call eco_sim,$(@D),$(@D)/src,+test=table_bypass +rule=eco) fi
	@python3 scripts/eco_verdicts.py mutant $(@D) $*
	@rm -rf $(@D)/src
	@touch $@

# Broken copies that each must trip one assertion, and the patched RTL on the
# same tests
ECO_ASSERTIONS := allocation_in_time lookup_after_own_compress invalidate_alone write_waits_once
ECO_ASSERTION_TEST_allocation_in_time        := table_bypass
ECO_ASSERTION_TEST_lookup_after_own_compress := ordering
ECO_ASSERTION_TEST_invalidate_alone          := table_bypass
ECO_ASSERTION_TEST_write_waits_once          := encodings
ECO_ASSERTION_TESTS := $(sort $(foreach name,$(ECO_ASSERTIONS),$(ECO_ASSERTION_TEST_$(name))))
ECO_ASSERTION_RUNS  := $(addprefix broken-,$(ECO_ASSERTIONS)) $(addprefix patched-,$(ECO_ASSERTION_TESTS))

eco-assertions: eco-sources
	@rm -rf $(ECO_TESTS)/assertions
	@echo "eco-assertions: $(words $(ECO_ASSERTIONS)) broken copies from $(ECO_BROKEN_DIR) and" \
	  "$(words $(ECO_ASSERTION_TESTS)) runs of the patched RTL, $(ECO_JOBS) at a time"
	@$(MAKE) --no-print-directory -j$(ECO_JOBS) $(foreach run,$(ECO_ASSERTION_RUNS),$(ECO_TESTS)/assertions/$(run)/judged)
	@python3 scripts/eco_verdicts.py summary eco-assertions $(ECO_TESTS)/assertions $(ECO_ASSERTION_RUNS)

$(ECO_TESTS)/assertions/broken-%/judged:
	@head -1 $(ECO_BROKEN_DIR)/$*.patch | grep -q '^Deliberate test bug' \
	  || { echo "eco-assertions: $(ECO_BROKEN_DIR)/$*.patch does not begin as a deliberate test bug"; exit 1; }
	@python3 scripts/eco_sources.py copy $(ECO_SOURCE) $(@D)/src --patch $(ECO_BROKEN_DIR)/$*.patch
	@$(call eco_sim,$(@D),$(@D)/src,+test=$(ECO_ASSERTION_TEST_$*))
	@python3 scripts/eco_verdicts.py assertion $(@D) --label "$* broken, +test=$(ECO_ASSERTION_TEST_$*)" --expect $*
	@rm -rf $(@D)/src
	@touch $@

$(ECO_TESTS)/assertions/patched-%/judged:
	@$(call eco_sim,$(@D),$(ECO_SOURCE),+test=$*)
	@python3 scripts/eco_verdicts.py assertion $(@D) --label "patched RTL, +test=$*" --expect none
	@touch $@
