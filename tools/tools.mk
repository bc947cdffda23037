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

# Synthesis, with the slow view of each hardened block as a library cell
SYNTH_INPUTS := $(RTL_FILES) $(FLOW_SDC) $(BASE_SDC) $(SYNTH_SCRIPT) $(FLOW_COMMON) $(filter %_SS.lib,$(BLOCK_VIEWS))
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

# Equivalence of a netlist against the RTL
#
# EQUIV_STAGE names the netlist: 1_synth, or the Verilog of a layout stage.
# A layout netlist is checked with the scan enable held low, its scan outputs
# taken off and the scan inputs of hardened blocks tied low again, as the RTL
# has them. The checker refuses a path through a link and inputs in its own
# folder, so it runs in the real build folder with its inputs one level below.
EQUIV_STAGE ?= 1_synth
EQ_DIR      := $(BUILD)/equiv/$(EQUIV_STAGE)

# The root clock muxes of the top pass scan_clk only in test mode, and the
# check proves the top only with test_mode held low (inconclusive without).
# Under that hold the job writes each root mux as a buffer of its functional
# clock in both designs, since the checker does not carry the held select
# through a mux on a clock.
EQ_HOLD_ce_top  := test_mode
EQ_MUXES_ce_top := u_clock.u_core_mux.u_mux u_clock.u_ring_mux.u_mux
EQ_CLOCKS   := $(shell python3 -c 'import json; print(" ".join(clock["port"] for clock in json.load(open("designs/$(BLOCK).json"))["clocks"]))' 2>/dev/null)
EQ_INPUTS   := $(BUILD)/$(EQUIV_STAGE).v $(RTL_FILES) tools/eqcheck_job.tcl flow/lib/equiv_netlist.tcl $(FLOW_COMMON) \
               $(filter %_SS.lib,$(BLOCK_VIEWS))
$(eval $(call stamp,equiv_$(EQUIV_STAGE),$(EQ_INPUTS),$(EQUIV_VERSION) $(SYNTH_VERSION) $(PNR_VERSION) $(EQ_CLOCKS) $(EQ_HOLD_$(BLOCK)) $(EQ_MUXES_$(BLOCK))))
SECTIONS_equiv_$(EQUIV_STAGE) := $(SECTIONS_equiv)

equiv: $(EQ_DIR)/pass

$(EQ_DIR)/pass: $(BUILD)/stamps/equiv_$(EQUIV_STAGE)
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	@echo "eqcheck: $(BLOCK) $(EQUIV_STAGE), clocks $(EQ_CLOCKS)"
	@if [ "$(EQUIV_STAGE)" = 1_synth ]; then cp $(BUILD)/1_synth.v $(EQ_DIR)/in/net.v; else \
	  EQ_DIR=$(EQ_DIR) EQUIV_STAGE=$(EQUIV_STAGE) $(PNR) $(PNR_FLAGS) flow/lib/equiv_netlist.tcl \
	    > $(EQ_DIR)/netlist.log 2>&1 || { tail -20 $(EQ_DIR)/netlist.log; exit 1; }; fi
	@SYNTH_FILES=$(BUILD)/synth/files.txt EQ_DIR=$(EQ_DIR) EQUIV_STAGE=$(EQUIV_STAGE) EQ_CLOCKS="$(EQ_CLOCKS)" \
	  EQ_HOLD="$(EQ_HOLD_$(BLOCK))" EQ_MUXES="$(EQ_MUXES_$(BLOCK))" \
	  $(SYNTH) tools/eqcheck_job.tcl > $(EQ_DIR)/prepare.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/prepare.log; exit 1; }
	@grep '^eqcheck job' $(EQ_DIR)/prepare.log
	@cd $(realpath $(BUILD))/equiv/$(EQUIV_STAGE) && $(RUN_TIMED) run.time \
	  $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep 'Verdict' run.log | tail -1; cat run.time; echo "eqcheck exit $$status"; test $$status -eq 0
	@touch $@
