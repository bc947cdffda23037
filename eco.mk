# Size-table bypass ECO

ECO_DIR       := build/eco
ECO_SOURCE    := $(ECO_DIR)/src
ECO_PATCHES   ?= $(sort $(wildcard eco/*.patch))
ECO_COPIED    := $(shell find rtl tb models model -type f ! -path '*/__pycache__/*' ! -name '*.pyc' | LC_ALL=C sort)
ECO_STAGE     := 7_bypass
ECO_SLICE     := build/ce_slice_eco
ECO_TOP       := build/ce_top_eco
ECO_SLICE_LEF := $(ECO_SLICE)/views/ce_slice.lef
ECO_VIEWS     := $(ECO_SLICE_LEF) $(foreach corner,$(VIEW_CORNERS),$(ECO_SLICE)/views/ce_slice_$(corner).lib)

# Each level runs in a make of its own on its ECO folder. The patched RTL is
# listed by the shell, since the copy may not exist when make reads this file.
ECO_RTL_GLOBS  := $(foreach dir,$(RTL_DIRS_ce_slice),$(ECO_SOURCE)/$(dir)/*.sv)
ECO_SLICE_MAKE  = $(MAKE) --no-print-directory BLOCK=ce_slice BUILD=$(ECO_SLICE) FINAL_STAGE=$(ECO_STAGE) \
                  RTL_FILES="$$(echo $(ECO_RTL_GLOBS))"
ECO_TOP_MAKE    = $(MAKE) --no-print-directory BLOCK=ce_top BUILD=$(ECO_TOP) FINAL_STAGE=$(ECO_STAGE) \
                  BLOCK_VIEWS="$(ECO_VIEWS)"

.PHONY: eco-sources eco-synth eco-slice eco-top eco-equiv eco-all

eco-all: eco-top eco-equiv
	@echo "eco-all: slice and top ECO, views and equivalence done"

# Copy the sources and apply every patch in eco/ to the copy, with the strip
# level that its first file name asks for (a/ prefix or none)
eco-sources: $(ECO_SOURCE)/applied

$(ECO_DIR)/stamps/sources: $(ECO_COPIED) $(ECO_PATCHES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_COPIED) $(ECO_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "eco-sources: inputs changed"; fi

$(ECO_SOURCE)/applied: $(ECO_DIR)/stamps/sources
	@test -n "$(ECO_PATCHES)" || { echo "eco-sources: no patch in eco/"; exit 1; }
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	@tar -cf - $(ECO_COPIED) | tar -xf - -C $(ECO_SOURCE)
	@echo "eco-sources: $(words $(ECO_COPIED)) files copied to $(ECO_SOURCE)"
	@for file in $(ECO_PATCHES); do \
	  strip=$$(sed -n 's/^--- \([^ 	]*\).*/\1/p' $$file | head -1 | grep -q '^a/' && echo 1 || echo 0); \
	  echo "eco-sources: applying $$file with -p$$strip"; \
	  patch -p$$strip --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE) -i "$$(realpath $$file)" \
	    > $(ECO_DIR)/patch.log 2>&1 || { cat $(ECO_DIR)/patch.log; echo "eco-sources: $$file does not apply"; exit 1; }; \
	  sed -n 's/^patching file /eco-sources:   /p' $(ECO_DIR)/patch.log; \
	done
	@printf '%s\n' $(ECO_PATCHES) > $@

# Patched slice through synthesis, the ECO stage, GDS and views
eco-synth: eco-sources
	@$(ECO_SLICE_MAKE) synth

eco-slice: eco-synth
	@$(ECO_SLICE_MAKE) $(ECO_SLICE)/$(ECO_STAGE).gds $(ECO_SLICE)/$(ECO_STAGE).png views

# The top takes the ECO'd slice's views and GDS for all six instances
eco-top: eco-slice
	@$(ECO_TOP_MAKE) $(ECO_TOP)/$(ECO_STAGE).gds $(ECO_TOP)/$(ECO_STAGE).png

# Equivalence of the ECO'd slice netlist with the patched RTL
eco-equiv: eco-synth
	@$(ECO_SLICE_MAKE) equiv EQUIV_STAGE=$(ECO_STAGE)

# ECO stage of a level, on the frozen routed database of that level
ifneq ($(filter $(BUILD),$(ECO_SLICE) $(ECO_TOP)),)
FROZEN_BUILD := build/$(BLOCK)
FROZEN_STAGE := $(FINAL_STAGE_$(BLOCK))

ECO_NETLISTS_ce_slice := $(BUILD)/1_synth.v $(FROZEN_BUILD)/1_synth.v
STAGE_INPUTS_bypass   := $(FROZEN_BUILD)/$(FROZEN_STAGE).odb $(FROZEN_BUILD)/$(FROZEN_STAGE).spef \
                         $(ECO_NETLISTS_$(BLOCK)) $(BLOCK_VIEWS) $(FLOW_SDC) $(LAYOUT_SDC) $(FLOW_COMMON) \
                         flow/lib/eco_patch.tcl $(BLOCK_DIR)/eco_patch.tcl $(PNR_HOOKS)
SECTIONS_bypass       := $(SECTIONS_final)
$(eval $(call stamp,bypass,$(STAGE_INPUTS_bypass),$(PNR_VERSION) $(THREADS) $(FROZEN_STAGE)))

# The top keeps its slice abstract, so the ECO'd LEF must equal the frozen one
ECO_LEF_CHECK_ce_top = @cmp -s build/ce_slice/views/ce_slice.lef $(filter %.lef,$(BLOCK_VIEWS)) \
  && echo "eco: $(filter %.lef,$(BLOCK_VIEWS)) equals the frozen slice LEF" \
  || { echo "eco: $(filter %.lef,$(BLOCK_VIEWS)) differs from build/ce_slice/views/ce_slice.lef"; exit 1; }

$(BUILD)/$(ECO_STAGE).odb: $(BUILD)/stamps/bypass
	$(ECO_LEF_CHECK_$(BLOCK))
	$(call run_pnr,eco_patch,$(ECO_STAGE),FROZEN_BUILD=$(FROZEN_BUILD) FROZEN_STAGE=$(FROZEN_STAGE) \
	  BLOCK_VIEW_DIR=$(patsubst %/,%,$(dir $(firstword $(BLOCK_VIEWS)))))
	@grep -E '^(cells|nets)_' $(BUILD)/reports/$(ECO_STAGE).summary

# GDS with the ECO'd slice layout under every slice instance
ECO_GDS_LAYOUTS = $(KIT_GDS) $(foreach block,$(BLOCKS_$(BLOCK)),$(ECO_SLICE)/$(ECO_STAGE).gds)

$(BUILD)/$(ECO_STAGE).gds: $(BUILD)/$(ECO_STAGE).odb scripts/gds_merge.py $(filter-out $(KIT_GDS),$(ECO_GDS_LAYOUTS))
	@echo "gds: $(BLOCK) $(ECO_STAGE), merging $(words $(ECO_GDS_LAYOUTS)) layouts"
	@$(RUN_TIMED) $(BUILD)/logs/$(ECO_STAGE)_gds.time klayout -zz -r scripts/gds_merge.py \
	  -rd def_file=$(BUILD)/$(ECO_STAGE).def -rd out=$@ -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs=$(subst $(space),$(comma),$(strip $(filter %.lef,$(GDS_LEFS)))) \
	  -rd layouts=$(subst $(space),$(comma),$(strip $(ECO_GDS_LAYOUTS))) \
	  -rd empty='^fakeram' -rd block_pins=1 > $(BUILD)/logs/$(ECO_STAGE)_gds.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/$(ECO_STAGE)_gds.log; exit 1; }
	@grep '^gds:' $(BUILD)/logs/$(ECO_STAGE)_gds.log
	@cat $(BUILD)/logs/$(ECO_STAGE)_gds.time
endif

# The top's layout after its ECO stage, against the frozen one
#
# The top needed no repair with the ECO'd slice views, so its DEF and netlist
# must equal the frozen ones byte for byte. Sign-off's frozen check refuses a
# start that equals the final layout, so this comparison stands in for it and
# for the top's ECO goals, as signoff/pending says.
ECO_TOP_START ?= build/ce_top/$(FINAL_STAGE_ce_top)

.PHONY: eco-top-unchanged
eco-top-unchanged:
	@for ext in def v; do \
	  test -s $(ECO_TOP_START).$$ext || { echo "eco-top-unchanged: $(ECO_TOP_START).$$ext is missing"; exit 1; }; \
	  test -s $(ECO_TOP)/$(ECO_STAGE).$$ext || { echo "eco-top-unchanged: $(ECO_TOP)/$(ECO_STAGE).$$ext is missing"; exit 1; }; \
	  if cmp -s $(ECO_TOP_START).$$ext $(ECO_TOP)/$(ECO_STAGE).$$ext; then \
	    echo "eco-top-unchanged: $(ECO_TOP)/$(ECO_STAGE).$$ext equals $(ECO_TOP_START).$$ext"; \
	  else \
	    echo "eco-top-unchanged: $(ECO_TOP)/$(ECO_STAGE).$$ext differs from $(ECO_TOP_START).$$ext"; exit 1; \
	  fi; \
	done
	@grep -E '^(cells|nets)_' $(ECO_TOP)/reports/$(ECO_STAGE).summary | tr '\n' ' ' | sed 's/^/eco-top-unchanged: stage figures: /; s/ $$/\n/'
	@! grep -E '^(cells|nets)_[a-z]+ [1-9]' $(ECO_TOP)/reports/$(ECO_STAGE).summary \
	  || { echo "eco-top-unchanged: the stage reports a change"; exit 1; }
