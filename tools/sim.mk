# Unit benches in the simulator

UNIT_BENCHES := compress_path_tb fill_expander_tb ce_slice_tb ring_tb top_spine_tb tile_order_tb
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

# Scan shift through the layout netlists
#
# The driver copies the netlists, traces every chain in them and writes the
# cell models from the kit's Liberty. The simulator then shifts random bits
# through all 16 chains in scan mode, and the driver compares each scan output
# with every scan input to find its length, its polarity and its source.
SCAN_DIR           ?= build/scan/$(BLOCK)
SCAN_SEED          ?= 1
SCAN_THREADS       ?= 4
SCAN_NETLIST       ?=
SCAN_SLICE_NETLIST ?= build/ce_slice/6_eco.v
SCAN_BENCH         := $(BLOCK)_scan_tb

.PHONY: scan-shift
scan-shift:
	@python3 scripts/scan_shift.py prepare --block $(BLOCK) --work $(SCAN_DIR) \
	  --slice-netlist $(SCAN_SLICE_NETLIST) $(if $(SCAN_NETLIST),--netlist $(SCAN_NETLIST))
	@echo "scan-shift: $(SCAN_BENCH), $$(cat $(SCAN_DIR)/cycles) cycles, seed $(SCAN_SEED)"
	@{ $(RUN_TIMED) $(SCAN_DIR)/shift.time $(SIM) sim -F tb/scan/$(SCAN_BENCH).f -f $(SCAN_DIR)/files.f \
	    --top $(SCAN_BENCH) --seed $(SCAN_SEED) --timescale 1ps/1ps --threads $(SCAN_THREADS) \
	    --build-threads $(SCAN_THREADS) --cache $(SCAN_DIR)/cache +cycles=$$(cat $(SCAN_DIR)/cycles) 2>&1; \
	    echo $$? > $(SCAN_DIR)/shift.status; } | tee $(SCAN_DIR)/shift.log | grep --line-buffered '^scan shift:' || true
	@test "$$(cat $(SCAN_DIR)/shift.status)" = 0 || { tail -20 $(SCAN_DIR)/shift.log; echo "scan-shift: the simulator failed"; exit 1; }
	@echo "scan-shift: simulation $$(cat $(SCAN_DIR)/shift.time)"
	@python3 scripts/scan_shift.py judge --work $(SCAN_DIR)

# Four-state reset check of the RTL and of the synthesized netlists
#
# Every register starts unknown and both resets are held for their minimum
# lengths. A bench passes when the simulator exits 0 and the bench printed its
# PASS line.
XRESET_LEVELS := ce_top ce_slice
XRESET_DIR    ?= build/xreset
XRESET_SEED   ?= 1
XRESET_STAGE  ?= 1_synth
XRESET_TB_DIR ?= tb/xreset
XRESET_SLICE_BUILD ?= build/ce_slice
XRESET_TOP_BUILD ?= build/ce_top
XRESET_RUNS   := $(addprefix reset-x-,$(XRESET_LEVELS)) $(addprefix reset-x-gates-,$(XRESET_LEVELS))

.PHONY: reset-x $(XRESET_RUNS)

reset-x: $(XRESET_RUNS)
	@echo "reset-x: $(words $(XRESET_RUNS)) passed"

$(addprefix reset-x-,$(XRESET_LEVELS)): reset-x-%:
	@mkdir -p $(XRESET_DIR)
	@echo "reset-x: $*, seed $(XRESET_SEED)"
	@$(RUN_TIMED) $(XRESET_DIR)/$*.time $(SIM) sim -F $(XRESET_TB_DIR)/$*_xreset_tb.f --top $*_xreset_tb \
	  --seed $(XRESET_SEED) --timescale 1ps/1ps --threads 2 --cache $(XRESET_DIR)/cache \
	  > $(XRESET_DIR)/$*.log 2>&1 || { grep -E 'xreset|rror' $(XRESET_DIR)/$*.log | tail -30; exit 1; }
	@grep '^xreset:' $(XRESET_DIR)/$*.log
	@grep -q '^xreset: PASS' $(XRESET_DIR)/$*.log || { echo "reset-x: $* printed no PASS"; exit 1; }
	@echo "reset-x: $* $$(cat $(XRESET_DIR)/$*.time)"

# The netlists of a stage run the same benches, with the kit's cells from
# Liberty. The top instantiates the slice's netlist of the same stage.
$(addprefix reset-x-gates-,$(XRESET_LEVELS)): reset-x-gates-%:
	@mkdir -p $(XRESET_DIR)/gates-$*
	@echo "reset-x: $* netlists of $(XRESET_STAGE), seed $(XRESET_SEED)"
	@python3 scripts/gate_netlist.py --work $(XRESET_DIR)/gates-$* ce_slice=$(XRESET_SLICE_BUILD)/$(XRESET_STAGE).v \
	  $(if $(filter ce_top,$*),ce_top=$(XRESET_TOP_BUILD)/$(XRESET_STAGE).v)
	@$(RUN_TIMED) $(XRESET_DIR)/gates-$*/sim.time $(SIM) sim -F $(XRESET_TB_DIR)/$*_xreset_gates.f \
	  -f $(XRESET_DIR)/gates-$*/files.f --top $*_xreset_tb --seed $(XRESET_SEED) --timescale 1ps/1ps \
	  --threads 2 --build-threads 2 --cache $(XRESET_DIR)/gates-$*/cache > $(XRESET_DIR)/gates-$*/sim.log 2>&1 \
	  || { grep -E 'xreset|rror' $(XRESET_DIR)/gates-$*/sim.log | tail -30; exit 1; }
	@grep '^xreset:' $(XRESET_DIR)/gates-$*/sim.log
	@grep -q '^xreset: PASS' $(XRESET_DIR)/gates-$*/sim.log || { echo "reset-x: $* netlists printed no PASS"; exit 1; }
	@echo "reset-x: $* netlists $$(cat $(XRESET_DIR)/gates-$*/sim.time)"
