# Operand staging unit build

include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
include flow/kit.mk

SHELL    = /bin/bash
BUILD    = build
FLOW_DIR = flow

SLICE = opstage_slice
TOP   = opstage
SLICE_DIR = $(BUILD)/$(SLICE)
TOP_DIR   = $(BUILD)/$(TOP)

RTL       ?= $(sort $(wildcard rtl/*.sv))
SLICE_SDC ?= constraints/$(SLICE).sdc
TOP_SDC   ?= constraints/$(TOP).sdc
SDC_DIR   ?= /opt/signoff

# Macro columns, by instance path
A_BANK_PATTERN     ?= u_element_banks\.g_macro\[[0-3]\]
B_BANK_PATTERN     ?= u_element_banks\.g_macro\[[4-7]\]
SCALE_BANK_PATTERN ?= u_scale_store\.g_bank\[[01]\]
BUFFER_PATTERN     ?= u_accum\.u_buffer[01]

# Slice outline, fixed at RTL freeze: 217.62 x 108.81 um, which the synthesized cells of that
# commit gave at 62% utilization. The floorplan keeps this height and makes the width twice it.
SLICE_HEIGHT ?= 108.81

# First stage of the synchronizer module, which must not end a scan chain
SYNC_FIRST_STAGE ?= stage1_meta

# Longest scan chain
SCAN_MAX_LENGTH = 300

# Count scan chains from the netlists' ports
# A level stitches one chain for each of its own scan_in bits. At the top these are the
# bits that do not pass through to a slice.
port_width  = $(shell awk '$$1 == "input" && $$NF == "$(2);" { gsub(/[^0-9:]/, "", $$2); split($$2, range, ":"); print range[1] + 1 }' $(1) 2>/dev/null)
slice_count = $(shell grep -cE '^ *$(SLICE) ' $(1) 2>/dev/null)
SLICE_SCAN_CHAINS = $(call port_width,$(SLICE_DIR)/synth.v,scan_in)
TOP_SCAN_CHAINS   = $(if $(wildcard $(TOP_DIR)/synth.v),$(shell echo $$(( $(call port_width,$(TOP_DIR)/synth.v,scan_in) - $(call slice_count,$(TOP_DIR)/synth.v) * $(SLICE_SCAN_CHAINS) ))))

PNR_DONT_USE = $(filter-out SDF*,$(DONT_USE))

.PHONY: all synth-slice floorplan-slice place-slice abstract-slice synth-top floorplan-top place-top images readme-image clean FORCE
all: place-top

synth-slice:     $(SLICE_DIR)/synth.v
floorplan-slice: $(SLICE_DIR)/floorplan.odb
place-slice:     $(SLICE_DIR)/place.odb
abstract-slice:  views-slice
synth-top:       $(TOP_DIR)/synth.v
floorplan-top:   $(TOP_DIR)/floorplan.odb
place-top:       $(TOP_DIR)/place.odb

# Stamp files
# A stamp is rewritten only when the content of its inputs or settings changes, so a
# stage reruns on new content and never on a newer date alone.
$(shell mkdir -p $(SLICE_DIR) $(TOP_DIR))

define stamp
	$(file >$@.settings,$(2))
	@sha256sum $(1) $@.settings > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

SYNTH_ENV = THREADS=$(THREADS) SDC_READ_DIR=$(SDC_DIR) \
  SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_DONT_USE="$(DONT_USE)"

PNR_ENV = THREADS=$(THREADS) FLOW_DIR=$(FLOW_DIR) LAYOUT_HOOKS=$(LAYOUT_HOOKS) PLATFORM_DIR=$(PLATFORM_DIR) \
  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" SLOW_LIBS="$(SLOW_LIBS)" \
  PNR_DONT_USE="$(PNR_DONT_USE)" SCAN_MAX_LENGTH=$(SCAN_MAX_LENGTH) SCAN_MAIN_CLOCK=clk SYNC_FIRST_STAGE=$(SYNC_FIRST_STAGE)

# Slice synthesis
$(SLICE_DIR)/synth.sum: FORCE
	$(call stamp,$(RTL) $(SLICE_SDC) tools/synth.tcl,$(SLOW_LIBS) $(MACRO_LIBS) $(DONT_USE))

$(SLICE_DIR)/synth.v: $(SLICE_DIR)/synth.sum
	@echo "synthesis: $(SLICE)"
	@$(SYNTH_ENV) SYNTH_TOP=$(SLICE) SYNTH_NETLIST=$@ SYNTH_BLACKBOX="" SYNTH_RTL="$(RTL)" \
	  SYNTH_SDC=$(SLICE_SDC) $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "FLOW-040|^cells|^registers|^area|^worst slack" $(@D)/synth.log

# Slice floorplan
SLICE_PNR_ENV = $(PNR_ENV) DESIGN=$(SLICE) OUT_DIR=$(SLICE_DIR) BLOCK_LEFS="$(MACRO_LEFS)" \
  BLOCK_LIBS="$(MACRO_LIBS)" TOP_LAYER=M6 SCAN_CHAINS=$(SLICE_SCAN_CHAINS) PLACE_DENSITY=0.72 SDC=$(SLICE_SDC) \
  A_BANK_PATTERN='$(A_BANK_PATTERN)' B_BANK_PATTERN='$(B_BANK_PATTERN)' \
  SCALE_BANK_PATTERN='$(SCALE_BANK_PATTERN)' BUFFER_PATTERN='$(BUFFER_PATTERN)' CORE_HEIGHT=$(SLICE_HEIGHT)

$(SLICE_DIR)/floorplan.sum: $(SLICE_DIR)/synth.v FORCE
	$(call stamp,$(SLICE_DIR)/synth.v flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl flow/libraries.tcl,$(SLICE_PNR_ENV))

$(SLICE_DIR)/floorplan.odb: $(SLICE_DIR)/floorplan.sum $(SLICE_DIR)/synth.v
	@echo "floorplan: $(SLICE)"
	@$(SLICE_PNR_ENV) NETLIST=$(SLICE_DIR)/synth.v $(PNR_RUN) -log $(@D)/floorplan.log flow/floorplan.tcl > /dev/null || { tail -5 $(@D)/floorplan.log; exit 1; }
	@grep -E "^(floorplan|scan):" $(@D)/floorplan.log

# Slice placement
$(SLICE_DIR)/place.sum: $(SLICE_DIR)/floorplan.odb FORCE
	$(call stamp,$(SLICE_DIR)/floorplan.odb $(SLICE_SDC) flow/place.tcl flow/scan.tcl $(LAYOUT_LIBRARY_SCRIPTS),$(SLICE_PNR_ENV))

$(SLICE_DIR)/place.odb: $(SLICE_DIR)/place.sum $(SLICE_DIR)/floorplan.odb
	@echo "placement: $(SLICE)"
	@$(SLICE_PNR_ENV) FLOORPLAN_DB=$(SLICE_DIR)/floorplan.odb $(PNR_RUN) -log $(@D)/place.log flow/place.tcl > /dev/null || { tail -5 $(@D)/place.log; exit 1; }
	@grep -E "^(place|scan: chain 0|scan: [0-9]+ chains)" $(@D)/place.log

# The slice's clock tree, routing, GDS and timing views are in flow/backend.mk.

# Top synthesis, slices as black boxes
$(TOP_DIR)/synth.sum: FORCE
	$(call stamp,$(RTL) $(TOP_SDC) tools/synth.tcl,$(SLOW_LIBS) $(MACRO_LIBS) $(DONT_USE))

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.sum
	@echo "synthesis: $(TOP)"
	@$(SYNTH_ENV) SYNTH_TOP=$(TOP) SYNTH_NETLIST=$@ SYNTH_BLACKBOX=$(SLICE) SYNTH_RTL="$(RTL)" \
	  SYNTH_SDC=$(TOP_SDC) $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "FLOW-040|^cells|^registers|^area|^worst slack" $(@D)/synth.log

# Top floorplan and placement on the slice views
# The top bars the ICGx*DC clock gates, whose enable setup at the slow corner is 75 to 95 ps against
# 41 to 55 ps for the other sizes: the enables of the west station's pin registers come straight
# from the pins, and the tree builder had sized their gates to ICGx8DC.
# The placement density is 0.58: at 0.60 the east parts of slices 0 and 1 gathered in the channel
# corner between those slices, where global routing overflowed 18 tracks and slice 0's acc_data
# missed setup by 110 ps; at 0.63 it overflowed 168, and at 0.58 it left 5 to the router.
TOP_PNR_ENV = $(PNR_ENV) PNR_DONT_USE="$(PNR_DONT_USE) ICGx*DC_ASAP7*" DESIGN=$(TOP) OUT_DIR=$(TOP_DIR) \
  BLOCK_LEFS="$(MACRO_LEFS) $(SLICE_DIR)/$(SLICE).lef" \
  BLOCK_LIBS="$(MACRO_LIBS)" BLOCK_SLOW_LIBS=$(SLICE_DIR)/$(SLICE)_slow.lib BLOCK_FAST_LIBS=$(SLICE_DIR)/$(SLICE)_fast.lib TOP_LAYER=M7 SCAN_CHAINS=$(TOP_SCAN_CHAINS) PLACE_DENSITY=0.58 \
  SDC=$(TOP_SDC)

$(TOP_DIR)/floorplan.sum: $(TOP_DIR)/synth.v $(SLICE_DIR)/$(SLICE).lef $(SLICE_DIR)/$(SLICE)_slow.lib FORCE
	$(call stamp,$(TOP_DIR)/synth.v $(SLICE_DIR)/$(SLICE).lef $(SLICE_DIR)/$(SLICE)_slow.lib flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl flow/libraries.tcl,$(TOP_PNR_ENV))

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.sum $(TOP_DIR)/synth.v | $(SLICE_DIR)/$(SLICE).lef $(SLICE_DIR)/$(SLICE)_slow.lib
	@echo "floorplan: $(TOP)"
	@$(TOP_PNR_ENV) NETLIST=$(TOP_DIR)/synth.v $(PNR_RUN) -log $(@D)/floorplan.log flow/floorplan.tcl > /dev/null || { tail -5 $(@D)/floorplan.log; exit 1; }
	@grep -E "^(floorplan|scan):" $(@D)/floorplan.log

$(TOP_DIR)/place.sum: $(TOP_DIR)/floorplan.odb FORCE
	$(call stamp,$(TOP_DIR)/floorplan.odb $(TOP_SDC) flow/place.tcl flow/scan.tcl $(LAYOUT_LIBRARY_SCRIPTS),$(TOP_PNR_ENV))

$(TOP_DIR)/place.odb: $(TOP_DIR)/place.sum $(TOP_DIR)/floorplan.odb
	@echo "placement: $(TOP)"
	@$(TOP_PNR_ENV) FLOORPLAN_DB=$(TOP_DIR)/floorplan.odb $(PNR_RUN) -log $(@D)/place.log flow/place.tcl > /dev/null || { tail -5 $(@D)/place.log; exit 1; }
	@grep -E "^(place|scan: chain 0|scan: [0-9]+ chains)" $(@D)/place.log

# Pictures of the placed levels, drawn by OpenROAD from the DEF
IMAGE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

images: $(SLICE_DIR)/place.png $(TOP_DIR)/place.png

$(SLICE_DIR)/place.png: $(SLICE_DIR)/place.odb flow/image.tcl
	@$(SLICE_PNR_ENV) DEF=$(SLICE_DIR)/place.def IMAGE=$@ $(IMAGE_RUN) flow/image.tcl > $(@D)/image.log 2>&1 || { tail -5 $(@D)/image.log; exit 1; }
	@echo "image: $@"

$(TOP_DIR)/place.png: $(TOP_DIR)/place.odb flow/image.tcl
	@$(TOP_PNR_ENV) DEF=$(TOP_DIR)/place.def IMAGE=$@ $(IMAGE_RUN) flow/image.tcl > $(@D)/image.log 2>&1 || { tail -5 $(@D)/image.log; exit 1; }
	@echo "image: $@"

# Pictures for the README, committed with this rule as their generator
readme-image: $(SLICE_DIR)/final.def $(TOP_DIR)/final.def flow/image.tcl
	@mkdir -p doc/images
	@$(SLICE_PNR_ENV) DEF=$(SLICE_DIR)/final.def IMAGE=doc/images/$(SLICE)_route.png IMAGE_WIDTH=900 \
	  $(IMAGE_RUN) flow/image.tcl > $(SLICE_DIR)/readme_image.log 2>&1 || { tail -5 $(SLICE_DIR)/readme_image.log; exit 1; }
	@echo "image: doc/images/$(SLICE)_route.png"
	@$(TOP_PNR_ENV) DEF=$(TOP_DIR)/final.def IMAGE=doc/images/$(TOP)_route.png IMAGE_WIDTH=300 \
	  $(IMAGE_RUN) flow/image.tcl > $(TOP_DIR)/readme_image.log 2>&1 || { tail -5 $(TOP_DIR)/readme_image.log; exit 1; }
	@echo "image: doc/images/$(TOP)_route.png"

clean:
	rm -rf $(SLICE_DIR) $(TOP_DIR)

FORCE:

include flow/backend.mk
include ci.mk
include tools/equiv.mk
include netlist_sim.mk
include bench.mk
include flat_timing.mk
include power_sources.mk
include slice_budgets.mk
include handoff.mk
include release.mk
