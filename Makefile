# Hessonite-CE implementation flow

BLOCK   ?= ce_slice
THREADS ?= 8
BUILD   := build/$(BLOCK)

# One make at a time in each build folder
#
# The stamps and stage results of a block are shared by every make call, so
# a call takes the folder's lock and runs the goals in a make of its own. A
# second call on the same block waits; a call on another block goes on.
ifneq ($(FLOW_LOCK),$(BUILD))
FLOW_GOALS := $(or $(MAKECMDGOALS),all)
.PHONY: $(FLOW_GOALS)
$(firstword $(FLOW_GOALS)):
	@mkdir -p $(BUILD)
	@flock -n $(BUILD)/.make.lock true || echo "make: waiting for the other make in $(BUILD)"
	@FLOW_LOCK=$(BUILD) flock $(BUILD)/.make.lock $(MAKE) --no-print-directory $(MAKECMDGOALS)
$(filter-out $(firstword $(FLOW_GOALS)),$(FLOW_GOALS)): $(firstword $(FLOW_GOALS))
	@:
else

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BLOCK_DIR    ?= flow/$(BLOCK)

# Sources
RTL_DIRS_ce_slice := rtl/common rtl/slice
RTL_DIRS_ce_top   := rtl/common rtl/top
RTL_FILES ?= $(foreach dir,$(RTL_DIRS_$(BLOCK)),$(sort $(wildcard $(dir)/*.sv)))
SDC_DIR   ?= constraints/$(BLOCK)
FLOW_SDC  := $(SDC_DIR)/flow.sdc
LAYOUT_SDC := $(wildcard $(SDC_DIR)/layout.sdc)

# A speed grade has folders of its own for constraints and settings, whose
# files read the level's own and change them, so the level's files are
# inputs of the grade's stages too
BASE_DIR  := $(if $(filter-out flow/$(BLOCK),$(BLOCK_DIR)),flow/$(BLOCK))
BASE_SDC  := $(if $(filter-out constraints/$(BLOCK),$(SDC_DIR)),$(sort $(wildcard constraints/$(BLOCK)/*.sdc)))

# Views of the hardened blocks that a level instantiates
BLOCKS_ce_top := ce_slice
BLOCK_BUILD_ce_slice ?= build/ce_slice
VIEW_CORNERS  := SS TT FF
BLOCK_VIEWS   := $(foreach block,$(BLOCKS_$(BLOCK)),$(BLOCK_BUILD_$(block))/views/$(block).lef \
                   $(foreach corner,$(VIEW_CORNERS),$(BLOCK_BUILD_$(block))/views/$(block)_$(corner).lib))

# Layout scripts read by every stage
FLOW_COMMON := flow/lib/common.tcl
SETUP       := $(addsuffix /setup.tcl,$(BASE_DIR) $(BLOCK_DIR))

# Sections of the block's settings that each stage reads
SECTIONS_synth     := Kit Synthesis
SECTIONS_equiv     := $(SECTIONS_synth) Scan
SECTIONS_floorplan := $(SECTIONS_synth) Floorplan Power_grid Scan Layout_cells
SECTIONS_place     := $(SECTIONS_floorplan) Placement
SECTIONS_cts       := $(SECTIONS_place) Clock_tree
SECTIONS_route     := $(SECTIONS_cts) Routing
SECTIONS_final     := $(SECTIONS_route) Final
SECTIONS_eco       := $(SECTIONS_final)
SECTIONS_views     := $(SECTIONS_place)
ALL_SECTIONS       := $(SECTIONS_final)

# Last layout stage of each level: 6_eco where a level's final layout still
# misses timing and the ECO stage repairs it
FINAL_STAGE_ce_slice := 6_eco
FINAL_STAGE_ce_top   := 6_eco
FINAL_STAGE          := $(FINAL_STAGE_$(BLOCK))

FLOW_DIR := $(BLOCK_DIR)
BLOCK_VIEW_DIR := $(patsubst %/,%,$(dir $(firstword $(BLOCK_VIEWS))))
export BLOCK THREADS BUILD PLATFORM_DIR FLOW_SDC LAYOUT_SDC FLOW_DIR BLOCK_VIEW_DIR

.PHONY: all synth floorplan place cts route final eco gds views equiv measure picture checks \
        ci-flow equiv-final clean-block FORCE
.DELETE_ON_ERROR:

all: gds views equiv

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place:     $(BUILD)/3_place.odb
cts:       $(BUILD)/4_cts.odb
route:     $(BUILD)/5_route.odb
final:     $(BUILD)/6_final.odb
eco:       $(BUILD)/6_eco.odb
gds:       $(BUILD)/$(FINAL_STAGE).gds $(BUILD)/$(FINAL_STAGE).png $(BUILD)/6_final.png
views:     $(BUILD)/views/done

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
include tools/sim.mk
include ci.mk
include signoff.mk
include eco.mk
include tools/eco_sim.mk
include handoff.mk
include tools/equiv_eco.mk
include grade.mk

# Views of a hardened block come from that block's own make
$(BLOCK_VIEWS):
	@echo "views: $@ is missing, making the views of $(word 2,$(subst /, ,$@))"
	$(MAKE) --no-print-directory BLOCK=$(word 2,$(subst /, ,$@)) views

# Layout stages
VIEW_SOURCE ?= $(FINAL_STAGE)
STAGE_INPUTS_floorplan := $(BUILD)/1_synth.v $(FLOW_SDC) $(LAYOUT_SDC) $(BASE_SDC) $(FLOW_COMMON) $(BLOCK_VIEWS) \
                          flow/lib/floorplan.tcl flow/lib/scan.tcl $(addsuffix /floorplan.tcl,$(BASE_DIR) $(BLOCK_DIR)) $(PNR_HOOKS)
STAGE_INPUTS_place     := $(BUILD)/2_floorplan.odb $(FLOW_SDC) $(LAYOUT_SDC) $(BASE_SDC) $(FLOW_COMMON) \
                          flow/lib/place.tcl flow/lib/scan.tcl $(PNR_HOOKS)
STAGE_INPUTS_cts       := $(BUILD)/3_place.odb $(FLOW_SDC) $(LAYOUT_SDC) $(BASE_SDC) $(FLOW_COMMON) \
                          flow/lib/cts.tcl $(addsuffix /clock.tcl,$(BASE_DIR) $(BLOCK_DIR)) $(PNR_HOOKS)
STAGE_INPUTS_route     := $(BUILD)/4_cts.odb $(FLOW_SDC) $(LAYOUT_SDC) $(BASE_SDC) $(FLOW_COMMON) \
                          flow/lib/route.tcl flow/lib/extract_cuts.tcl $(PNR_HOOKS)
STAGE_INPUTS_final     := $(BUILD)/5_route.odb $(FLOW_SDC) $(LAYOUT_SDC) $(BASE_SDC) $(FLOW_COMMON) \
                          flow/lib/final.tcl flow/lib/extract_cuts.tcl $(PNR_HOOKS)
STAGE_INPUTS_eco       := $(BUILD)/6_final.odb $(FLOW_SDC) $(LAYOUT_SDC) $(BASE_SDC) $(FLOW_COMMON) \
                          flow/lib/eco.tcl flow/lib/extract_cuts.tcl $(addsuffix /eco.tcl,$(BASE_DIR) $(BLOCK_DIR)) $(PNR_HOOKS)
STAGE_INPUTS_views     := $(BUILD)/$(VIEW_SOURCE).odb $(FLOW_SDC) $(LAYOUT_SDC) $(BASE_SDC) $(FLOW_COMMON) \
                          flow/lib/views.tcl $(PNR_HOOKS)

$(foreach stage,floorplan place cts route final eco views,\
  $(eval $(call stamp,$(stage),$(STAGE_INPUTS_$(stage)),$(PNR_VERSION) $(THREADS) $(VIEW_SOURCE) $(DIE_SIZE))))

$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/floorplan
	$(call run_pnr,floorplan,2_floorplan)

$(BUILD)/3_place.odb: $(BUILD)/stamps/place
	$(call run_pnr,place,3_place)

$(BUILD)/4_cts.odb: $(BUILD)/stamps/cts
	$(call run_pnr,cts,4_cts)

$(BUILD)/5_route.odb: $(BUILD)/stamps/route
	$(call run_pnr,route,5_route)

$(BUILD)/6_final.odb: $(BUILD)/stamps/final
	$(call run_pnr,final,6_final)

$(BUILD)/6_eco.odb: $(BUILD)/stamps/eco
	$(call run_pnr,eco,6_eco)

# Each layout stage writes its netlist beside its database
$(BUILD)/%.v: $(BUILD)/%.odb
	@test -f $@ || { echo "$@ is missing: remake $(BUILD)/$*.odb"; exit 1; }

# GDS, merged with the kit's cell layouts by KLayout
#
# The SRAMs ship no layout and stand as their LEF abstracts. The block's pin
# shapes are copied to the drawn metal, so that the top's wires reach them.
KIT_GDS    := $(sort $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds))
GDS_LEFS    = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(sort $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef)) \
              $(wildcard $(PLATFORM_DIR)/lef/fakeram*.lef) $(filter %.lef,$(BLOCK_VIEWS))
GDS_LAYOUTS = $(KIT_GDS) $(foreach block,$(BLOCKS_$(BLOCK)),$(BLOCK_BUILD_$(block))/$(FINAL_STAGE_$(block)).gds)
comma := ,
empty :=
space := $(empty) $(empty)

$(BUILD)/6_%.gds: $(BUILD)/6_%.odb scripts/gds_merge.py $(filter %.gds,$(GDS_LAYOUTS))
	@echo "gds: $(BLOCK) 6_$*, merging $(words $(GDS_LAYOUTS)) layouts"
	@$(RUN_TIMED) $(BUILD)/logs/6_$*_gds.time klayout -zz -r scripts/gds_merge.py \
	  -rd def_file=$(BUILD)/6_$*.def -rd out=$@ -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs=$(subst $(space),$(comma),$(strip $(filter %.lef,$(GDS_LEFS)))) \
	  -rd layouts=$(subst $(space),$(comma),$(strip $(GDS_LAYOUTS))) \
	  -rd empty='^fakeram' -rd block_pins=1 > $(BUILD)/logs/6_$*_gds.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/6_$*_gds.log; exit 1; }
	@grep '^gds:' $(BUILD)/logs/6_$*_gds.log
	@cat $(BUILD)/logs/6_$*_gds.time

# Views, one session for each corner
$(BUILD)/views/done: $(BUILD)/stamps/views
	@mkdir -p $(BUILD)/views
	$(call run_pnr,views,views_lef,VIEW_PART=lef VIEW_SOURCE=$(VIEW_SOURCE))
	$(call run_pnr,views,views_SS,VIEW_PART=SS VIEW_SOURCE=$(VIEW_SOURCE))
	$(call run_pnr,views,views_TT,VIEW_PART=TT VIEW_SOURCE=$(VIEW_SOURCE))
	$(call run_pnr,views,views_FF,VIEW_PART=FF VIEW_SOURCE=$(VIEW_SOURCE))
	@touch $@

# Measurements of a stage
MEASURE_STAGE ?= 3_place
MEASURE_LEFS  := $(addprefix --lef ,$(filter %.lef,$(BLOCK_VIEWS)))
UTILIZATION_ce_slice := --target 56
measure: $(BUILD)/$(MEASURE_STAGE).odb
	python3 scripts/cell_counts.py $(BUILD)/$(MEASURE_STAGE).def $(MEASURE_LEFS)
	python3 scripts/slvt_share.py $(BUILD)/$(MEASURE_STAGE).def --max 0.25 $(MEASURE_LEFS)
	python3 scripts/utilization.py $(BUILD)/$(MEASURE_STAGE).def $(UTILIZATION_$(BLOCK)) $(MEASURE_LEFS)

# Picture of a stage, drawn from its DEF
PICTURE_LEFS = $(filter %.lef,$(GDS_LEFS))
picture: $(BUILD)/$(MEASURE_STAGE).png

$(BUILD)/%.png: $(BUILD)/%.odb scripts/picture.tcl
	@mkdir -p $(BUILD)/logs
	@PICTURE_DEF=$(BUILD)/$*.def PICTURE_PNG=$@ PICTURE_LEFS="$(PICTURE_LEFS)" \
	  QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit scripts/picture.tcl \
	  > $(BUILD)/logs/$*_picture.log 2>&1 || { tail -20 $(BUILD)/logs/$*_picture.log; exit 1; }
	@echo "picture: $@, $$(du -k $@ | cut -f1) kB"

# Verdict on the checks that the stages wrote
#
# A failed check whose key flow_BLOCK_STAGE_CHECK stands in signoff/pending
# is reported open; a listed key whose check passes fails, so that the row
# leaves the list.
CHECK_STAGES ?= 2_floorplan 3_place
checks:
	@status=0; \
	for stage in $(CHECK_STAGES); do \
	  file=$(BUILD)/reports/$$stage.checks; \
	  if [ ! -s $$file ]; then echo "checks: $(BLOCK) $$stage: no report $$file"; status=1; continue; fi; \
	  while read -r name verdict rest; do \
	    key=flow_$(BLOCK)_$${stage}_$$name; \
	    listed=$$(awk -v key=$$key '$$1 == key' signoff/pending); \
	    if [ "$$verdict" = pass ] && [ -n "$$listed" ]; then echo "checks: $(BLOCK) $$stage $$name passes, so $$key must leave signoff/pending"; status=1; \
	    elif [ "$$verdict" = pass ]; then echo "checks: $(BLOCK) $$stage $$name pass"; \
	    elif [ -n "$$listed" ]; then echo "checks: $(BLOCK) $$stage $$name open (signoff/pending): $$rest"; \
	    else echo "checks: $(BLOCK) $$stage $$name FAILED: $$rest"; status=1; fi; \
	  done < $$file; \
	done; exit $$status

# Every level at full size, through detailed routing and the final layout
#
# The slice runs to its final layout, GDS and views, which the top reads, and
# the top to its final layout and GDS. Where a level's last stage is the ECO
# stage, that runs too, and its checks stand for those of routing and the
# final stage, which it repeats on the repaired layout. Each level ends with
# the checks of its stages, which fail on router markers and on negative
# slack that signoff/pending does not list, and with the equivalence of its
# last routed netlist with the RTL.
CI_STAGES = 2_floorplan 3_place 4_cts $(if $(filter 6_eco,$(FINAL_STAGE_$(1))),6_eco,5_route 6_final)
ci-flow:
	@for level in ce_slice ce_top; do \
	  case $$level in ce_slice) stage=$(FINAL_STAGE_ce_slice); goals="gds views";; \
	                  ce_top) stage=$(FINAL_STAGE_ce_top); goals="gds";; esac; \
	  echo "ci-flow: $$level from synthesis to $$stage"; \
	  $(MAKE) --no-print-directory BLOCK=$$level $$goals || exit 1; \
	done
	@$(MAKE) --no-print-directory BLOCK=ce_slice checks CHECK_STAGES="$(call CI_STAGES,ce_slice)"
	@$(MAKE) --no-print-directory BLOCK=ce_top checks CHECK_STAGES="$(call CI_STAGES,ce_top)"
	@$(MAKE) --no-print-directory equiv-final
	@echo "ci-flow: pass"

# Equivalence of each level's last netlist with its RTL. A proof that stays
# undecided is accepted only while signoff/pending lists it.
equiv-final:
	@for level in ce_slice ce_top; do \
	  case $$level in ce_slice) stage=$(FINAL_STAGE_ce_slice);; ce_top) stage=$(FINAL_STAGE_ce_top);; esac; \
	  key=equiv_$${level}_$$stage; \
	  echo "equiv-final: $$level equivalence of $$stage with the RTL"; \
	  if $(MAKE) --no-print-directory BLOCK=$$level equiv EQUIV_STAGE=$$stage; then \
	    if grep -q "^$$key " signoff/pending; then \
	      echo "equiv-final: $$level equivalence passes, so $$key must leave signoff/pending"; exit 1; fi; \
	  elif grep -q "^$$key " signoff/pending; then \
	    echo "equiv-final: $$level equivalence not proved, open in signoff/pending"; \
	  else exit 1; fi; \
	done

clean-block:
	rm -rf $(BUILD)

endif
