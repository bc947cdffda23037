# Hessonite-CE implementation flow

BLOCK   ?= ce_slice
THREADS ?= 8
BUILD   := build/$(BLOCK)

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BLOCK_DIR    := flow/$(BLOCK)

# Sources
RTL_DIRS_ce_slice := rtl/common rtl/slice
RTL_DIRS_ce_top   := rtl/common rtl/top
RTL_FILES ?= $(foreach dir,$(RTL_DIRS_$(BLOCK)),$(sort $(wildcard $(dir)/*.sv)))
SDC_DIR   ?= constraints/$(BLOCK)
FLOW_SDC  ?= $(SDC_DIR)/flow.sdc

# Layout scripts read by every stage
FLOW_COMMON := flow/lib/common.tcl
SETUP       := $(BLOCK_DIR)/setup.tcl

# Sections of the block's settings that each stage reads
SECTIONS_synth     := Kit Synthesis
SECTIONS_equiv   := $(SECTIONS_synth)
SECTIONS_floorplan := $(SECTIONS_synth) Floorplan Power_grid Scan Layout_cells
SECTIONS_place     := $(SECTIONS_floorplan) Placement
SECTIONS_cts       := $(SECTIONS_place) Clock_tree
SECTIONS_route     := $(SECTIONS_cts) Routing
SECTIONS_views     := $(SECTIONS_place)
ALL_SECTIONS       := $(SECTIONS_route)

export BLOCK THREADS BUILD PLATFORM_DIR FLOW_SDC

.PHONY: all synth floorplan place cts route views equiv measure picture clean-block FORCE
.DELETE_ON_ERROR:

all: views equiv

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place:     $(BUILD)/3_place.odb
cts:       $(BUILD)/4_cts.odb
route:     $(BUILD)/5_route.odb
views:     $(BUILD)/views/done
equiv:     $(BUILD)/equiv/pass

# Content stamps
#
# Each stage depends on a stamp that holds the sums of its inputs, of the
# sections of the block's settings that it reads, and of its tool version.
# The stamp is rewritten only when that text changes, so a fresh checkout
# with new file dates redoes nothing that is already built.
setup_sections = awk -v wanted=' $(SECTIONS_$(1)) ' -v known=' $(ALL_SECTIONS) ' \
  '/^\# / { name = substr($$0, 3); gsub(" ", "_", name); if (index(known, " " name " ")) section = name } \
   section != "" && index(wanted, " " section " ")' $(SETUP)

define stamp
$(BUILD)/stamps/$(1): $(2) $(SETUP) FORCE
	@mkdir -p $$(@D)
	@{ echo '$(3)'; sha256sum $(2); $$(call setup_sections,$(1)) | sha256sum; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "$(1): inputs changed"; fi
endef

include tools/tools.mk

# Layout stages
VIEW_SOURCE ?= 3_place
STAGE_INPUTS_floorplan := $(BUILD)/1_synth.v $(FLOW_SDC) $(FLOW_COMMON) \
                          flow/lib/floorplan.tcl flow/lib/scan.tcl $(BLOCK_DIR)/floorplan.tcl $(PNR_HOOKS)
STAGE_INPUTS_place     := $(BUILD)/2_floorplan.odb $(FLOW_SDC) $(FLOW_COMMON) \
                          flow/lib/place.tcl flow/lib/scan.tcl $(PNR_HOOKS)
STAGE_INPUTS_cts       := $(BUILD)/3_place.odb $(FLOW_SDC) $(FLOW_COMMON) \
                          flow/lib/cts.tcl $(BLOCK_DIR)/clock.tcl $(PNR_HOOKS)
STAGE_INPUTS_route     := $(BUILD)/4_cts.odb $(FLOW_SDC) $(FLOW_COMMON) \
                          flow/lib/route.tcl $(PNR_HOOKS)
STAGE_INPUTS_views     := $(BUILD)/$(VIEW_SOURCE).odb $(FLOW_SDC) $(FLOW_COMMON) \
                          flow/lib/views.tcl $(PNR_HOOKS)

$(foreach stage,floorplan place cts route views,\
  $(eval $(call stamp,$(stage),$(STAGE_INPUTS_$(stage)),$(PNR_VERSION) $(THREADS) $(VIEW_SOURCE) $(DIE_SIZE))))

$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/floorplan
	$(call run_pnr,floorplan,2_floorplan)

$(BUILD)/3_place.odb: $(BUILD)/stamps/place
	$(call run_pnr,place,3_place)

$(BUILD)/4_cts.odb: $(BUILD)/stamps/cts
	$(call run_pnr,cts,4_cts)

$(BUILD)/5_route.odb: $(BUILD)/stamps/route
	$(call run_pnr,route,5_route)

# Views, one session for each corner

$(BUILD)/views/done: $(BUILD)/stamps/views
	@mkdir -p $(BUILD)/views
	$(call run_pnr,views,views_lef,VIEW_PART=lef VIEW_SOURCE=$(VIEW_SOURCE))
	$(call run_pnr,views,views_SS,VIEW_PART=SS VIEW_SOURCE=$(VIEW_SOURCE))
	$(call run_pnr,views,views_FF,VIEW_PART=FF VIEW_SOURCE=$(VIEW_SOURCE))
	$(call run_pnr,views,views_TT,VIEW_PART=TT VIEW_SOURCE=$(VIEW_SOURCE))
	@touch $@

# Measurements of a stage
MEASURE_STAGE ?= 3_place
measure: $(BUILD)/$(MEASURE_STAGE).odb
	python3 scripts/cell_counts.py $(BUILD)/$(MEASURE_STAGE).def
	python3 scripts/slvt_share.py $(BUILD)/$(MEASURE_STAGE).def --max 0.25
	python3 scripts/utilization.py $(BUILD)/$(MEASURE_STAGE).def --target 56

picture: $(BUILD)/$(MEASURE_STAGE).odb
	PICTURE_DEF=$(BUILD)/$(MEASURE_STAGE).def PICTURE_PNG=$(BUILD)/$(MEASURE_STAGE).png \
	  QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit scripts/picture.tcl

clean-block:
	rm -rf $(BUILD)
