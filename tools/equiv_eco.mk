# Gate-to-gate equivalence of the ECO'd slice

# The reference is the synthesis of the patched RTL. gatesyn's reference
# writer keeps its library cells, so the proof can pair registers by name and
# compare their data pins. ECO_EQ_CANDIDATE is eco for the ECO'd slice, which
# must pass, or frozen for the frozen slice, which must fail.
ECO_EQ_CANDIDATE ?= eco
ECO_EQ_NAME      := netlists_$(ECO_EQ_CANDIDATE)

.PHONY: eco-equiv-netlists eco-equiv-negative equiv-netlists equiv-negative

eco-equiv-netlists: eco-synth
	@$(ECO_SLICE_MAKE) equiv-netlists ECO_EQ_CANDIDATE=$(ECO_EQ_CANDIDATE)

# The frozen slice must fail with a difference at a register of the bypass
ECO_EQ_NEGATIVE ?= frozen

eco-equiv-negative: eco-synth
	@$(ECO_SLICE_MAKE) equiv-negative ECO_EQ_CANDIDATE=$(ECO_EQ_NEGATIVE)

ifeq ($(BUILD),$(ECO_SLICE))
ECO_EQ_BUILD_eco    := $(BUILD)
ECO_EQ_STAGE_eco    := $(ECO_STAGE)
ECO_EQ_BUILD_frozen := $(FROZEN_BUILD)
ECO_EQ_STAGE_frozen := $(FROZEN_STAGE)
ECO_EQ_BUILD        := $(ECO_EQ_BUILD_$(ECO_EQ_CANDIDATE))
ECO_EQ_STAGE        := $(ECO_EQ_STAGE_$(ECO_EQ_CANDIDATE))
ECO_EQ_DIR          := $(BUILD)/equiv/$(ECO_EQ_NAME)
ECO_EQ_BYPASS       := u_size_table.codes_q u_size_table.result_hit_q

ECO_EQ_INPUTS := $(ECO_EQ_BUILD)/$(ECO_EQ_STAGE).v $(BUILD)/1_synth.v tools/eqcheck_netlists.tcl \
                 flow/lib/equiv_netlist.tcl $(FLOW_COMMON)
SECTIONS_$(ECO_EQ_NAME) := $(SECTIONS_equiv)
$(eval $(call stamp,$(ECO_EQ_NAME),$(ECO_EQ_INPUTS),$(EQUIV_VERSION) $(SYNTH_VERSION) $(PNR_VERSION) $(EQ_CLOCKS)))

equiv-netlists: $(ECO_EQ_DIR)/pass

# Prepare the layout netlist as the RTL proof does, then write the reference
# and the job, and run the proof in the real folder
$(ECO_EQ_DIR)/run.status: $(BUILD)/stamps/$(ECO_EQ_NAME)
	@test -n "$(ECO_EQ_STAGE)" || { echo "eqcheck: ECO_EQ_CANDIDATE must be eco or frozen"; exit 1; }
	@rm -rf $(ECO_EQ_DIR) && mkdir -p $(ECO_EQ_DIR)/in
	@echo "eqcheck: $(ECO_EQ_BUILD)/$(ECO_EQ_STAGE).v against $(BUILD)/1_synth.v, clocks $(EQ_CLOCKS)"
	@BUILD=$(ECO_EQ_BUILD) EQ_DIR=$(ECO_EQ_DIR) EQUIV_STAGE=$(ECO_EQ_STAGE) $(PNR) $(PNR_FLAGS) flow/lib/equiv_netlist.tcl \
	  > $(ECO_EQ_DIR)/netlist.log 2>&1 || { tail -20 $(ECO_EQ_DIR)/netlist.log; exit 1; }
	@tail -1 $(ECO_EQ_DIR)/netlist.log
	@EQ_DIR=$(ECO_EQ_DIR) EQ_REFERENCE=$(BUILD)/1_synth.v EQ_CLOCKS="$(EQ_CLOCKS)" \
	  $(SYNTH) tools/eqcheck_netlists.tcl > $(ECO_EQ_DIR)/prepare.log 2>&1 \
	  || { tail -20 $(ECO_EQ_DIR)/prepare.log; exit 1; }
	@grep '^eqcheck job' $(ECO_EQ_DIR)/prepare.log
	@cd $(realpath $(BUILD))/equiv/$(ECO_EQ_NAME) && $(RUN_TIMED) run.time \
	  $(EQUIV) --config job.yaml > run.log 2>&1; echo $$? > run.status; \
	  grep 'Verdict' run.log | tail -1 | cut -c1-240; cat run.time; echo "eqcheck exit $$(cat run.status)"

$(ECO_EQ_DIR)/pass: $(ECO_EQ_DIR)/run.status
	@test "$$(cat $<)" -eq 0 || { echo "eqcheck: $(ECO_EQ_CANDIDATE) not proved, exit $$(cat $<), see $(ECO_EQ_DIR)/run.log"; exit 1; }
	@touch $@

# Pass only on a counterexample at a register of the bypass. A proof that
# passes, runs out of time or differs elsewhere fails.
equiv-negative: $(ECO_EQ_DIR)/run.status
	@python3 -c 'import json, sys; \
	  report = json.load(open(sys.argv[1])); \
	  points = [item["golden"] for item in report["comparison"]["differences"]]; \
	  print("eqcheck negative: exit %d, %s, differences at %s" % (report["exit_code"], report["verdict"], ", ".join(points) or "none")); \
	  hits = [point for point in points if point.startswith(tuple(sys.argv[2:]))]; \
	  sys.exit(0 if report["exit_code"] == 1 and hits else 1)' $(ECO_EQ_DIR)/report.json $(ECO_EQ_BYPASS) \
	  || { echo "eqcheck negative: $(ECO_EQ_CANDIDATE) gave no difference at $(ECO_EQ_BYPASS)"; exit 1; }
	@echo "eqcheck negative: the proof tells $(ECO_EQ_CANDIDATE) from the ECO'd slice"
endif
