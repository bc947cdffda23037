# Unit benches in the simulator

UNIT_BENCHES := compress_path_tb fill_expander_tb ce_slice_tb ring_tb top_spine_tb
UNIT_SEED    ?= 1
UNIT_DIR     := build/unit

.PHONY: unit-benches $(addprefix unit-,$(UNIT_BENCHES))

unit-benches: $(addprefix unit-,$(UNIT_BENCHES))
	@echo "unit-benches: $(words $(UNIT_BENCHES)) passed"

# A bench passes when the simulator exits 0 and the bench printed its PASS line
$(addprefix unit-,$(UNIT_BENCHES)): unit-%:
	@mkdir -p $(UNIT_DIR)
	@echo "unit: $*, seed $(UNIT_SEED)"
	@$(SIM) sim -F tb/unit/$*.f --top $* --seed $(UNIT_SEED) --timescale 1ps/1ps \
	  --threads 2 --cache $(UNIT_DIR)/cache > $(UNIT_DIR)/$*.log 2>&1 \
	  || { tail -20 $(UNIT_DIR)/$*.log; exit 1; }
	@grep -q 'PASS' $(UNIT_DIR)/$*.log || { tail -20 $(UNIT_DIR)/$*.log; echo "unit: $* printed no PASS"; exit 1; }
	@grep -m1 'PASS' $(UNIT_DIR)/$*.log
