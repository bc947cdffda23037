# Sign-off of both levels and the project's own measurements

SIGNOFF         ?= signoff
SIGNOFF_THREADS ?= 8
SIGNOFF_FLAGS   ?= --record -j $(SIGNOFF_THREADS)
TIMER           ?= sta
MEASURE_THREADS ?= 4
SIGNOFF_DIR     := build/signoff
SIGNOFF_MODES   := func scan_shift
FLAT_CORNERS    := SS FF
CLOCK_CORNERS   := SS TT FF

# Design that the measurements judge: the frozen release, or the ECO'd one
# with the size-table bypass
SIGNOFF_DESIGN ?= frozen
ifeq ($(SIGNOFF_DESIGN),eco)
SLICE_LAYOUT  = $(ECO_SLICE)/$(ECO_STAGE)
TOP_LAYOUT    = $(ECO_TOP)/$(ECO_STAGE)
SLICE_CONFIG := ce_slice_eco
TOP_CONFIG   := ce_top_eco
MEASURE_DIR  := build/measure_eco
SLICE_LEF     = $(ECO_SLICE_LEF)
DESIGN_XRESET_DIR := build/xreset_eco
XRESET_FLAGS  = XRESET_TB_DIR=$(ECO_SOURCE)/tb/xreset XRESET_SLICE_BUILD=$(ECO_SLICE)
else ifeq ($(SIGNOFF_DESIGN),grade)
SLICE_LAYOUT  = $(GRADE_SLICE)/$(FINAL_STAGE_ce_slice)
TOP_LAYOUT    = $(GRADE_TOP)/$(FINAL_STAGE_ce_top)
SLICE_CONFIG := ce_slice_1450
TOP_CONFIG   := ce_top_1450
MEASURE_DIR  := build/measure_1450
SLICE_LEF     = $(GRADE_SLICE)/views/ce_slice.lef
TOP_SDC_DIR  := constraints/ce_top_1450
DESIGN_XRESET_DIR := build/xreset_1450
XRESET_FLAGS  = XRESET_TB_DIR=$(ECO_SOURCE)/tb/xreset XRESET_SLICE_BUILD=$(GRADE_SLICE) XRESET_TOP_BUILD=$(GRADE_TOP)
else
SLICE_LAYOUT  = build/ce_slice/$(or $(FINAL_STAGE_ce_slice),6_final)
TOP_LAYOUT    = build/ce_top/$(or $(FINAL_STAGE_ce_top),6_final)
SLICE_CONFIG := ce_slice
TOP_CONFIG   := ce_top
MEASURE_DIR  := build/measure
SLICE_LEF    := build/ce_slice/views/ce_slice.lef
DESIGN_XRESET_DIR := build/xreset
XRESET_FLAGS :=
endif

TOP_SDC_DIR ?= constraints/ce_top

# The measurements read the parasitics of each level's sign-off run, so that
# they and sign-off choose the port-budget reference on the same wires. The
# kit has one set of extraction rules, so the slow corner's file serves all.
TOP_SPEF     = $(SIGNOFF_DIR)/$(TOP_CONFIG)/parasitics/SS.spef
SLICE_SPEF   = $(SIGNOFF_DIR)/$(SLICE_CONFIG)/parasitics/SS.spef
# The flat sessions read each slice copy's SPEF with -path, which leaves out
# the slice's port nets, and the top's SPEF with those nets joined in
SLICE_INSTANCES := u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5
STITCHED_SPEF = $(MEASURE_DIR)/parasitics/top_stitched_SS.spef
LAYOUTS      = TOP_NETLIST=$(TOP_LAYOUT).v TOP_SPEF=$(STITCHED_SPEF) \
                SLICE_NETLIST=$(SLICE_LAYOUT).v SLICE_SPEF=$(SLICE_SPEF) TOP_SDC_DIR=$(TOP_SDC_DIR)

# Steps of a sign-off run, in order: the builds, the sign-off command at
# each level of the frozen and the ECO'd design, then the measurements of
# each design
SIGNOFF_STEPS := signoff-build signoff-ce_slice signoff-ce_top signoff-ce_slice_eco signoff-ce_top_eco
MEASURE_STEPS := flat-timing boundary-clock ir-sum idle-power slvt-share utilization \
                 scan-shift-ce_slice scan-shift-ce_top reset-x-design
SIGNOFF_DESIGNS := frozen eco

.PHONY: signoff layout-sums measure-design release bump-sources stitch-spef flat-parasitics-negative $(SIGNOFF_STEPS) $(MEASURE_STEPS)

# Every step runs even after an earlier one fails, and the run fails at the
# end if any did, so that one pass lists all the open items. The two slices'
# sign-off runs, which need the most memory, go one after the other. The
# frozen and the ECO'd design then go on side by side, each its top's
# sign-off and then its measurements: a top's run spends most of its time in
# two single-threaded timing audits, so the two lanes share the cores well.
signoff:
	@mkdir -p $(SIGNOFF_DIR); rm -f $(SIGNOFF_DIR)/failed; \
	step() { echo "signoff: $$1"; shift; $(MAKE) --no-print-directory "$$@" || echo "$$*" >> $(SIGNOFF_DIR)/failed; }; \
	start=$$(date +%s); \
	step "builds" signoff-build; \
	step "layout sums" layout-sums; \
	step "sign-off of ce_slice" signoff-ce_slice; \
	step "sign-off of ce_slice_eco" signoff-ce_slice_eco; \
	echo "signoff: the frozen design's lane, log $(SIGNOFF_DIR)/lane_frozen.log"; \
	{ step "sign-off of ce_top" signoff-ce_top; \
	  step "measurements of the frozen design" SIGNOFF_DESIGN=frozen measure-design $(LANE_LIMITS); \
	} > $(SIGNOFF_DIR)/lane_frozen.log 2>&1 & \
	echo "signoff: the ECO'd design's lane, log $(SIGNOFF_DIR)/lane_eco.log"; \
	{ step "sign-off of ce_top_eco" signoff-ce_top_eco; \
	  step "measurements of the ECO'd design" SIGNOFF_DESIGN=eco measure-design $(LANE_LIMITS); \
	} > $(SIGNOFF_DIR)/lane_eco.log 2>&1 & \
	wait; \
	for lane in frozen eco; do grep -E '^(signoff|measure-design|SIGNOFF) ?' $(SIGNOFF_DIR)/lane_$$lane.log; done; \
	echo "signoff: $$(( $$(date +%s) - start )) s"; \
	if [ -s $(SIGNOFF_DIR)/failed ]; then echo "signoff: FAILED: $$(cat $(SIGNOFF_DIR)/failed | tr '\n' ';')"; exit 1; fi; \
	echo "signoff: every step passed"

# The two lanes keep to two flat sessions each at a time
LANE_LIMITS := FLAT_AT_ONCE=2

# Final layouts of both designs, whose sums two clean runs compare
LAYOUT_DEFS = build/ce_slice/$(FINAL_STAGE_ce_slice).def build/ce_top/$(FINAL_STAGE_ce_top).def \
              $(ECO_SLICE)/$(ECO_STAGE).def $(ECO_TOP)/$(ECO_STAGE).def
layout-sums:
	@python3 scripts/layout_sums.py $(LAYOUT_DEFS)

# The measurements alone, of the design that SIGNOFF_DESIGN names
measure-design:
	@failed=""; \
	for step in $(MEASURE_STEPS); do \
	  echo "measure-design: $$step of the $(SIGNOFF_DESIGN) design"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "measure-design: FAILED:$$failed"; exit 1; fi; \
	echo "measure-design: every step passed"

# Both levels from the sources to GDS and views, through the ECO stage where
# a level's last layout is its ECO, then the size-table bypass ECO of both
# levels, and the equivalence of each last netlist
signoff-build:
	@$(MAKE) --no-print-directory BLOCK=ce_slice gds views
	@$(MAKE) --no-print-directory BLOCK=ce_top gds views
	@$(MAKE) --no-print-directory equiv-final
	@$(MAKE) --no-print-directory eco-all
	@$(MAKE) --no-print-directory eco-equiv-netlists
	@$(MAKE) --no-print-directory eco-equiv-negative
	@$(MAKE) --no-print-directory eco-top-unchanged

# The sign-off command, whole, at each level, the slice first because the
# top's check of its hardened blocks reads the slice's run. Each run writes
# its main figures to runs/signoff.csv, which its record check then compares.
signoff-ce_slice signoff-ce_top signoff-ce_slice_eco signoff-ce_top_eco signoff-ce_slice_1450 signoff-ce_top_1450: signoff-%:
	@mkdir -p $(SIGNOFF_DIR)
	@echo "signoff: $* into $(SIGNOFF_DIR)/$*, log $(SIGNOFF_DIR)/$*.log"
	@$(SIGNOFF) run signoff/$*.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$* > $(SIGNOFF_DIR)/$*.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|OPEN|N/A|ERROR) ' $(SIGNOFF_DIR)/$*.log; tail -1 $(SIGNOFF_DIR)/$*.log; exit $$status

# Release runs of the ECO'd design. A release compares its figures with the
# record that make signoff wrote, and fails on any item that is still open.
RELEASE_CONFIGS := ce_slice_eco ce_top_eco
release:
	@mkdir -p $(SIGNOFF_DIR)/release
	@status=0; \
	for config in $(RELEASE_CONFIGS); do \
	  echo "release: $$config into $(SIGNOFF_DIR)/release/$$config, log $(SIGNOFF_DIR)/release/$$config.log"; \
	  $(SIGNOFF) run signoff/$$config.toml --release -j $(SIGNOFF_THREADS) --out $(SIGNOFF_DIR)/release/$$config \
	    > $(SIGNOFF_DIR)/release/$$config.log 2>&1 || status=1; \
	  grep -E '^(FAIL|OPEN|ERROR) ' $(SIGNOFF_DIR)/release/$$config.log; tail -1 $(SIGNOFF_DIR)/release/$$config.log; \
	done; \
	exit $$status

# The top's sign-off SPEF with the slice's port nets joined into each top
# net that reaches a slice pin, for the flat sessions
stitch-spef:
	@mkdir -p $(MEASURE_DIR)/parasitics
	@python3 scripts/spef_stitch.py --top $(TOP_SPEF) --slice $(SLICE_SPEF) \
	  --instances "$(SLICE_INSTANCES)" --out $(STITCHED_SPEF)

# The flat session's parasitics check on a stitched SPEF with one slice port
# net left unjoined, which must fail
NEGATIVE_PORT   ?= u_slice3:axi_araddr[10]
NEGATIVE_DIR     = $(MEASURE_DIR)/negative
flat-parasitics-negative:
	@mkdir -p $(NEGATIVE_DIR)
	@python3 scripts/spef_stitch.py --top $(TOP_SPEF) --slice $(SLICE_SPEF) --instances "$(SLICE_INSTANCES)" \
	  --out $(NEGATIVE_DIR)/top_stitched_SS.spef --leave-out '$(NEGATIVE_PORT)'
	@log=$(NEGATIVE_DIR)/flat_parasitics.log; \
	MODE=func CORNER=SS REPORT_DIR=$(NEGATIVE_DIR) $(LAYOUTS) TOP_SPEF=$(NEGATIVE_DIR)/top_stitched_SS.spef \
	  $(TIMER) -threads $(MEASURE_THREADS) -no_splash -exit scripts/flat_parasitics.tcl > $$log 2>&1; status=$$?; \
	grep '^flat_parasitics:' $$log | grep -v 'parasitics of'; \
	if [ $$status = 0 ]; then echo "flat-parasitics-negative: the session passed with $(NEGATIVE_PORT) unjoined"; exit 1; fi; \
	if ! grep -qE 'have no parasitics|on part of their net only' $$log; then \
	  echo "flat-parasitics-negative: the session failed for another reason, see $$log"; exit 1; fi; \
	echo "flat-parasitics-negative: the session fails with $(NEGATIVE_PORT) unjoined"

# Flat timing across both levels, one session for each mode and corner, the
# four side by side or FLAT_AT_ONCE at a time. Four passes over the
# launching regions keep a session near 6.5 GB, where one pass takes about
# 11 GB.
FLAT_PASSES  ?= 4
FLAT_THREADS ?= 2
FLAT_AT_ONCE ?= 4
flat-timing: stitch-spef
	@mkdir -p $(MEASURE_DIR)/flat_timing
	@running=0; \
	for mode in $(SIGNOFF_MODES); do for corner in $(FLAT_CORNERS); do \
	  log=$(MEASURE_DIR)/flat_timing/$${mode}_$$corner.log; \
	  echo "flat-timing: $(SIGNOFF_DESIGN) $$mode at $$corner, log $$log"; \
	  { MODE=$$mode CORNER=$$corner PASSES=$(FLAT_PASSES) REPORT_DIR=$(MEASURE_DIR)/flat_timing $(LAYOUTS) \
	    $(TIMER) -threads $(FLAT_THREADS) -no_splash -exit scripts/flat_timing.tcl > $$log 2>&1; \
	    echo $$? > $$log.status; } & \
	  running=$$((running + 1)); \
	  if [ $$running -ge $(FLAT_AT_ONCE) ]; then wait; running=0; fi; \
	done; done; wait
	@status=0; \
	for mode in $(SIGNOFF_MODES); do for corner in $(FLAT_CORNERS); do \
	  log=$(MEASURE_DIR)/flat_timing/$${mode}_$$corner.log; \
	  grep '^flat_timing:' $$log | grep -v 'parasitics of'; \
	  test "$$(cat $$log.status)" = 0 || { echo "flat-timing: $$mode at $$corner failed, see $$log"; status=1; }; \
	done; done; \
	exit $$status

# Clock arrival at the port registers on both sides of the slice boundary,
# the three corners of a mode side by side
BOUNDARY_THREADS ?= 2
boundary-clock: stitch-spef
	@mkdir -p $(MEASURE_DIR)/boundary_clock
	@status=0; \
	for mode in $(SIGNOFF_MODES); do \
	  for corner in $(CLOCK_CORNERS); do \
	    log=$(MEASURE_DIR)/boundary_clock/$${mode}_$$corner.log; \
	    echo "boundary-clock: $(SIGNOFF_DESIGN) $$mode at $$corner, log $$log"; \
	    { MODE=$$mode CORNER=$$corner REPORT_DIR=$(MEASURE_DIR)/boundary_clock $(LAYOUTS) \
	      $(TIMER) -threads $(BOUNDARY_THREADS) -no_splash -exit scripts/boundary_clock.tcl > $$log 2>&1; \
	      echo $$? > $$log.status; } & \
	  done; wait; \
	  for corner in $(CLOCK_CORNERS); do \
	    log=$(MEASURE_DIR)/boundary_clock/$${mode}_$$corner.log; \
	    grep '^boundary_clock:' $$log; \
	    test "$$(cat $$log.status)" = 0 || { echo "boundary-clock: $$mode at $$corner failed, see $$log"; status=1; }; \
	  done; \
	done; \
	exit $$status

# Static IR drop of the two levels added per rail
ir-sum:
	@python3 scripts/ir_sum.py --slice $(SIGNOFF_DIR)/$(SLICE_CONFIG)/report.json --top $(SIGNOFF_DIR)/$(TOP_CONFIG)/report.json \
	  --slice-name $(SLICE_CONFIG) --top-name $(TOP_CONFIG)

# Idle against full-load standard-cell power, from a simulation of the workload
idle-power: stitch-spef
	@TOP_SDC_DIR=$(TOP_SDC_DIR) python3 scripts/idle_power.py --out $(MEASURE_DIR)/idle_power --threads $(MEASURE_THREADS) --timer $(TIMER) \
	  --design designs/$(TOP_CONFIG).json --config signoff/$(TOP_CONFIG).toml \
	  --top-netlist $(TOP_LAYOUT).v --top-spef $(STITCHED_SPEF) \
	  --slice-netlist $(SLICE_LAYOUT).v --slice-spef $(SLICE_SPEF)

# SLVT share and utilization of each level's final layout
slvt-share:
	@status=0; \
	python3 scripts/slvt_share.py $(SLICE_LAYOUT).def --max 0.25 || status=1; \
	python3 scripts/slvt_share.py $(TOP_LAYOUT).def --max 0.25 --lef $(SLICE_LEF) || status=1; \
	exit $$status

utilization:
	@status=0; \
	python3 scripts/utilization.py $(SLICE_LAYOUT).def --target 56 || status=1; \
	python3 scripts/utilization.py $(TOP_LAYOUT).def --lef $(SLICE_LEF) || status=1; \
	exit $$status

# Scan shift through every chain of each level's last layout
scan-shift-ce_slice:
	@$(MAKE) --no-print-directory scan-shift BLOCK=ce_slice SCAN_DIR=$(MEASURE_DIR)/scan/ce_slice \
	  SCAN_NETLIST=$(SLICE_LAYOUT).v SCAN_SLICE_NETLIST=$(SLICE_LAYOUT).v

scan-shift-ce_top:
	@$(MAKE) --no-print-directory scan-shift BLOCK=ce_top SCAN_DIR=$(MEASURE_DIR)/scan/ce_top \
	  SCAN_NETLIST=$(TOP_LAYOUT).v SCAN_SLICE_NETLIST=$(SLICE_LAYOUT).v

# Four-state reset check of the design's RTL and synthesized netlists
reset-x-design:
	@$(MAKE) --no-print-directory reset-x XRESET_DIR=$(DESIGN_XRESET_DIR) $(XRESET_FLAGS)

# Supply points of the top's sign-off, copied from its floorplan's bump plan
bump-sources:
	$(MAKE) --no-print-directory BLOCK=ce_top floorplan
	python3 scripts/bump_sources.py build/ce_top/logs/2_floorplan.log signoff/ce_top.toml
