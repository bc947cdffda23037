# Tool commands

SYNTH        := gatesyn
PNR          := laypnr
SIM          := poppy
EQUIV        := eqcheck

SYNTH_SCRIPT := tools/synth.tcl
PNR_FLAGS    := -threads $(THREADS) -no_splash -exit
PNR_HOOKS    := $(sort $(wildcard tools/hooks/*.tcl))
HOOK_DIR     := tools/hooks

SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
PNR_VERSION   := $(shell $(PNR) --version 2>/dev/null)
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)

# Time and peak memory of every run go beside its log
RUN_TIMED = /usr/bin/time -f '%e s wall, %U s user, %M kB peak' -o

export HOOK_DIR

# Synthesis
SYNTH_INPUTS := $(RTL_FILES) $(FLOW_SDC) $(SYNTH_SCRIPT) $(FLOW_COMMON)
$(eval $(call stamp,synth,$(SYNTH_INPUTS),$(SYNTH_VERSION)))

$(BUILD)/1_synth.v: $(BUILD)/stamps/synth
	@mkdir -p $(BUILD)/logs $(BUILD)/synth
	@printf '%s\n' $(RTL_FILES) > $(BUILD)/synth/files.txt
	@echo "synth: $(BLOCK), $(words $(RTL_FILES)) files, $(THREADS) threads"
	@SYNTH_FILES=$(BUILD)/synth/files.txt $(RUN_TIMED) $(BUILD)/logs/1_synth.time \
	  $(SYNTH) --run-record $(BUILD)/synth/run.json $(SYNTH_SCRIPT) > $(BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -30 $(BUILD)/logs/1_synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(BUILD)/logs/1_synth.log || true
	@cat $(BUILD)/logs/1_synth.time

# Layout stages: $(1) script, $(2) result name, $(3) further variables
define run_pnr
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@echo "$(2): $(BLOCK), $(THREADS) threads"
	@env STAGE=$(2) $(3) $(RUN_TIMED) $(BUILD)/logs/$(2).time \
	  $(PNR) $(PNR_FLAGS) flow/lib/$(1).tcl > $(BUILD)/logs/$(2).log 2>&1 \
	  || { tail -40 $(BUILD)/logs/$(2).log; exit 1; }
	@cat $(BUILD)/logs/$(2).time
endef

# Equivalence of the synthesized netlist against the RTL
#
# The checker refuses a path through a link and inputs in its own folder,
# so it runs in the real build folder with its inputs one level below.
EQ_DIR := $(BUILD)/equiv
$(eval $(call stamp,equiv,$(BUILD)/1_synth.v $(RTL_FILES) tools/eqcheck_job.tcl $(FLOW_COMMON),$(EQUIV_VERSION) $(SYNTH_VERSION)))

$(EQ_DIR)/pass: $(BUILD)/stamps/equiv
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	@echo "eqcheck: $(BLOCK)"
	@SYNTH_FILES=$(BUILD)/synth/files.txt EQ_DIR=$(EQ_DIR) \
	  $(SYNTH) tools/eqcheck_job.tcl > $(EQ_DIR)/prepare.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/prepare.log; exit 1; }
	@cd $(realpath $(BUILD))/equiv && $(RUN_TIMED) run.time \
	  $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -5 run.log; cat run.time; echo "eqcheck exit $$status"; test $$status -eq 0
	@touch $@
