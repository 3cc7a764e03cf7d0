# Clock tree, routing, GDS and views of both levels

RCX_RULES    = $(PLATFORM_DIR)/rcx_patterns.rules
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS     = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE  ?= python3

# Macro masters without a layout in the kit, left as empty cells in the GDS
GDS_ALLOW_EMPTY = fake.*

# Scripts that the layout stages from placement on source
LAYOUT_LIBRARY_SCRIPTS = flow/stage.tcl flow/libraries.tcl flow/clocks.tcl flow/routing.tcl flow/modes.tcl flow/broadcast.tcl $(LAYOUT_HOOKS)

SLICE_BACKEND_ENV = $(SLICE_PNR_ENV) FAST_LIBS="$(FAST_LIBS)" RCX_RULES=$(RCX_RULES)

# The top clocks each slice ahead of its own registers by the latency in the slice's views
SLICE_VIEWS = $(foreach corner,slow typical fast,$(SLICE_DIR)/$(SLICE)_$(corner).lib $(SLICE_DIR)/$(SLICE)_$(corner).latency)
TOP_BACKEND_ENV = $(TOP_PNR_ENV) FAST_LIBS="$(FAST_LIBS)" RCX_RULES=$(RCX_RULES) HARD_BLOCKS=$(SLICE) \
  BLOCK_LATENCY_SLOW=$(SLICE_DIR)/$(SLICE)_slow.latency BLOCK_LATENCY_FAST=$(SLICE_DIR)/$(SLICE)_fast.latency

# Fill cells of each level, in the order in which the finish stage tries them
# The top fills its station strips and channels with decap cells first and plain fillers in
# what is left: plain fillers alone made 981,878 of its 1,136,973 components and a sign-off
# database too large for the sign-off command to run its three timing audits side by side
# (top-fill-study). The decap cells are placed after routing, so the finish stage then runs the
# router over the whole level, which mends the few spacing faults to their metal. The slice
# keeps plain fillers, the layout that its sign-off judged.
PLAIN_FILL_CELLS = $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
DECAP_FILL_CELLS = $(foreach size,10 6 4 2 1,$(foreach vt,L R SL,DECAPx$(size)_ASAP7_75t_$(vt)))
SLICE_FILL_CELLS = $(PLAIN_FILL_CELLS)
TOP_FILL_CELLS   = $(DECAP_FILL_CELLS) $(PLAIN_FILL_CELLS)

# Overflowed global-route tracks that the detailed router may take over
# It must still finish with no violation, which stays the gate of a routed level.
GRT_OVERFLOW_LEFT = 5

# Stages of one level
# Arguments: level, folder, environment variable, constraints, inputs from other levels, the
# routed database that the routed timing repair starts from and the level's fill cells.
define backend
.PHONY: cts-$(1) grt-$(1) route-$(1) eco-$(1) final-$(1) image-$(1)
cts-$(1):   $(2)/cts.odb
grt-$(1):   $(2)/grt.odb
route-$(1): $(2)/route.odb
eco-$(1):   $(2)/eco.odb
final-$(1): $(2)/final.odb
image-$(1): $(2)/route.png

# Clock tree
$(2)/cts.sum: $(2)/place.odb $(5) FORCE
	$$(call stamp,$(2)/place.odb $(4) flow/cts.tcl $(LAYOUT_LIBRARY_SCRIPTS) $(5),$$($(3)))

$(2)/cts.odb: $(2)/cts.sum $(2)/place.odb
	@echo "clock tree: $$(notdir $(2))"
	@$$($(3)) PLACE_DB=$(2)/place.odb $$(PNR_RUN) -log $$(@D)/cts.log flow/cts.tcl > /dev/null || { tail -5 $$(@D)/cts.log; exit 1; }
	@grep -E "^cts:" $$(@D)/cts.log

# Global route, detailed route and finishing, one database each
$(2)/grt.sum: $(2)/cts.odb FORCE
	$$(call stamp,$(2)/cts.odb $(4) flow/route.tcl $(LAYOUT_LIBRARY_SCRIPTS),$$($(3)))

$(2)/grt.odb: $(2)/grt.sum $(2)/cts.odb
	@echo "global route: $$(notdir $(2))"
	@$$($(3)) ROUTE_STEP=global INPUT_DB=$(2)/cts.odb $$(PNR_RUN) -log $$(@D)/grt.log flow/route.tcl > /dev/null || { tail -5 $$(@D)/grt.log; exit 1; }
	@grep -E "^route:|^Total +[0-9]" $$(@D)/grt.log
	@overflow=$$$$(grep -E "^Total +[0-9]" $$(@D)/grt.log | tail -1 | awk '{print $$$$NF}'); \
	  if [ -z "$$$$overflow" ] || [ "$$$$overflow" -gt $(GRT_OVERFLOW_LEFT) ]; then mv $$@ $$(@D)/grt_overflow.odb; echo "global route: overflow $$$${overflow:-unread}, see $$(@D)/grt_congestion.rpt"; exit 1; fi; \
	  if [ "$$$$overflow" != "0" ]; then echo "global route: $$$$overflow overflowed tracks left to the detailed router"; fi

$(2)/route.sum: $(2)/grt.odb FORCE
	$$(call stamp,$(2)/grt.odb flow/route.tcl $(LAYOUT_LIBRARY_SCRIPTS),$$($(3)))

$(2)/route.odb: $(2)/route.sum $(2)/grt.odb
	@echo "detailed route: $$(notdir $(2))"
	@$$($(3)) ROUTE_STEP=detail INPUT_DB=$(2)/grt.odb $$(PNR_RUN) -log $$(@D)/route.log flow/route.tcl > /dev/null || { tail -5 $$(@D)/route.log; exit 1; }
	@grep -E "^route:" $$(@D)/route.log

# Routed timing repair, a scripted stage on the routed database
$(2)/eco.sum: $(2)/$(6).odb FORCE
	$$(call stamp,$(2)/$(6).odb $(4) flow/eco.tcl $(LAYOUT_LIBRARY_SCRIPTS) $(5),$$($(3)))

$(2)/eco.odb: $(2)/eco.sum $(2)/$(6).odb
	@echo "routed timing repair: $$(notdir $(2))"
	@$$($(3)) INPUT_DB=$(2)/$(6).odb $$(PNR_RUN) -log $$(@D)/eco.log flow/eco.tcl > /dev/null || { tail -5 $$(@D)/eco.log; exit 1; }
	@grep -E "^eco:" $$(@D)/eco.log

$(2)/final.sum: $(2)/eco.odb FORCE
	$$(call stamp,$(2)/eco.odb $(4) flow/route.tcl $(LAYOUT_LIBRARY_SCRIPTS),$$($(3)) FILL_CELLS="$$($(7))")

$(2)/final.odb $(2)/final.def $(2)/final.v $(2)/final.spef &: $(2)/final.sum $(2)/eco.odb
	@echo "finishing: $$(notdir $(2))"
	@$$($(3)) FILL_CELLS="$$($(7))" ROUTE_STEP=finish INPUT_DB=$(2)/eco.odb $$(PNR_RUN) -log $$(@D)/final.log flow/route.tcl > /dev/null || { tail -5 $$(@D)/final.log; exit 1; }
	@grep -E "^route:" $$(@D)/final.log

# Picture of the routed level
$(2)/route.png: $(2)/final.def flow/image.tcl
	@$$($(3)) DEF=$(2)/final.def IMAGE=$$@ $$(IMAGE_RUN) flow/image.tcl > $$(@D)/route_image.log 2>&1 || { tail -5 $$(@D)/route_image.log; exit 1; }
	@echo "image: $$@"
endef

$(eval $(call backend,slice,$(SLICE_DIR),SLICE_BACKEND_ENV,$(SLICE_SDC),,route,SLICE_FILL_CELLS))
$(eval $(call backend,top,$(TOP_DIR),TOP_BACKEND_ENV,$(TOP_SDC),$(SLICE_VIEWS),taps,TOP_FILL_CELLS))

# Clock taps of the top's late port registers, a scripted stage on the routed top
# A leaf buffer whose port registers are clocked too late after the mean is moved onto a nearby
# net of its tree, and the routed timing repair then starts from this database.
.PHONY: taps-top
taps-top: $(TOP_DIR)/taps.odb

$(TOP_DIR)/taps.sum: $(TOP_DIR)/route.odb FORCE
	$(call stamp,$(TOP_DIR)/route.odb $(TOP_SDC) flow/taps.tcl $(LAYOUT_LIBRARY_SCRIPTS) $(SLICE_VIEWS),$(TOP_BACKEND_ENV))

$(TOP_DIR)/taps.odb: $(TOP_DIR)/taps.sum $(TOP_DIR)/route.odb
	@echo "clock taps: $(notdir $(TOP_DIR))"
	@$(TOP_BACKEND_ENV) INPUT_DB=$(TOP_DIR)/route.odb $(PNR_RUN) -log $(@D)/taps.log flow/taps.tcl > /dev/null || { tail -5 $(@D)/taps.log; exit 1; }
	@grep -E "^taps:" $(@D)/taps.log

.PHONY: gds-slice gds-top views-slice backend-slice backend-top abstract-pins-bad
gds-slice:     $(SLICE_DIR)/final.gds
gds-top:       $(TOP_DIR)/final.gds
views-slice:   $(SLICE_DIR)/$(SLICE).lef $(SLICE_VIEWS)
backend-slice: gds-slice views-slice image-slice
backend-top:   gds-top image-top

# GDS, the routed DEF merged with the cells' layouts
# At the top each slice comes from its own GDS.
$(SLICE_DIR)/final.gds: $(SLICE_DIR)/final.def flow/gds.py
	@echo "gds: $(SLICE)"
	@$(PYTHON_EXE) flow/gds.py --def $(SLICE_DIR)/final.def --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(@D)/gds.log 2>&1 || { tail -5 $(@D)/gds.log; exit 1; }
	@grep -E "^gds:" $(@D)/gds.log

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(SLICE_DIR)/final.gds $(SLICE_DIR)/$(SLICE).lef flow/gds.py
	@echo "gds: $(TOP)"
	@$(PYTHON_EXE) flow/gds.py --def $(TOP_DIR)/final.def --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(SLICE_DIR)/$(SLICE).lef --gds $(CELL_GDS) \
	  --block-gds $(SLICE_DIR)/final.gds --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(@D)/gds.log 2>&1 || { tail -5 $(@D)/gds.log; exit 1; }
	@grep -E "^gds:" $(@D)/gds.log

# Views, one session a corner, from the routed database and its parasitics
# The top is placed on these views. The view mode of the constraints leaves the scan pins free,
# so that the views carry both the functional and the scan arcs. Each session also writes the
# mean clock latency of the slice's port registers at its corner.
VIEWS_ENV = $(SLICE_PNR_ENV) ROUTED_DB=$(SLICE_DIR)/final.odb SPEF=$(SLICE_DIR)/final.spef SIGNOFF_MODE=view

$(SLICE_DIR)/views.sum: $(SLICE_DIR)/final.odb FORCE
	$(call stamp,$(SLICE_DIR)/final.odb $(SLICE_DIR)/final.spef $(SLICE_SDC) flow/abstract.tcl scripts/abstract_pins.py $(LAYOUT_LIBRARY_SCRIPTS),$(VIEWS_ENV))

$(SLICE_DIR)/$(SLICE)_slow.lib $(SLICE_DIR)/$(SLICE)_slow.latency $(SLICE_DIR)/$(SLICE).lef &: $(SLICE_DIR)/views.sum $(SLICE_DIR)/final.odb
	@$(VIEWS_ENV) CORNER=slow CORNER_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" \
	  $(PNR_RUN) -log $(@D)/abstract_slow.log flow/abstract.tcl > /dev/null || { tail -5 $(@D)/abstract_slow.log; exit 1; }
	@grep -E "^abstract:" $(@D)/abstract_slow.log
	@$(PYTHON_EXE) scripts/abstract_pins.py $(@D)/$(SLICE)_routed.lef $(@D)/$(SLICE).lef

$(SLICE_DIR)/$(SLICE)_typical.lib $(SLICE_DIR)/$(SLICE)_typical.latency &: $(SLICE_DIR)/views.sum $(SLICE_DIR)/final.odb
	@$(VIEWS_ENV) CORNER=typical CORNER_LIBS="$(TYPICAL_LIBS) $(MACRO_LIBS)" \
	  $(PNR_RUN) -log $(@D)/abstract_typical.log flow/abstract.tcl > /dev/null || { tail -5 $(@D)/abstract_typical.log; exit 1; }
	@grep -E "^abstract:" $(@D)/abstract_typical.log

$(SLICE_DIR)/$(SLICE)_fast.lib $(SLICE_DIR)/$(SLICE)_fast.latency &: $(SLICE_DIR)/views.sum $(SLICE_DIR)/final.odb
	@$(VIEWS_ENV) CORNER=fast CORNER_LIBS="$(FAST_LIBS) $(MACRO_LIBS)" \
	  $(PNR_RUN) -log $(@D)/abstract_fast.log flow/abstract.tcl > /dev/null || { tail -5 $(@D)/abstract_fast.log; exit 1; }
	@grep -E "^abstract:" $(@D)/abstract_fast.log

# Show the abstract's pin joining failing on a bad abstract
# The case overlaps one pin with a wire across its track, a short, which must stop the script,
# while the wire that runs on along the other pin's track would be joined.
ABSTRACT_PINS_BAD = tests/cases/abstract_pins_bad

abstract-pins-bad:
	@echo "abstract_pins on $(ABSTRACT_PINS_BAD)/block.lef, which must fail"
	@mkdir -p $(BUILD)/abstract_pins_bad
	@$(PYTHON_EXE) scripts/abstract_pins.py $(ABSTRACT_PINS_BAD)/block.lef $(BUILD)/abstract_pins_bad/block.lef \
	  > $(BUILD)/abstract_pins_bad/run.log 2>&1; \
	  status=$$?; cat $(BUILD)/abstract_pins_bad/run.log; \
	  test $$status -eq 1 || { echo "abstract_pins did not fail"; exit 1; }
	@grep -q "pin b_in: obstruction .* on M4 overlaps it off its track" $(BUILD)/abstract_pins_bad/run.log || \
	  { echo "abstract_pins failed for another reason"; exit 1; }
	@echo "abstract_pins failed on the bad abstract as expected"

# Port register skew of the routed top
# Every register that a pin's path starts or ends at must stand within 30 ps of the mean
# arrival of its interface's port registers, at both corners.
PORT_SKEW_LIMIT = 30
PORT_SKEW_ENV   = $(TOP_BACKEND_ENV) PORT_SKEW_LIMIT=$(PORT_SKEW_LIMIT)
PORT_SKEW_BAD   = $(BUILD)/port_skew_bad

.PHONY: port-skew port-skew-bad
port-skew: $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef
	@echo "port skew: $(TOP)"
	@$(PORT_SKEW_ENV) PORT_SKEW_DB=$(TOP_DIR)/final.odb PORT_SKEW_SPEF=$(TOP_DIR)/final.spef \
	  PORT_SKEW_REPORT=$(TOP_DIR)/port_skew.txt $(PNR_RUN) -log $(TOP_DIR)/port_skew.log scripts/port_skew.tcl > /dev/null; \
	  status=$$?; grep -E "^port_skew:" $(TOP_DIR)/port_skew.log; \
	  test $$status -eq 0 && grep -q "^port_skew: pass" $(TOP_DIR)/port_skew.log

# Show the port skew check failing on a top with one late port register
# The case clocks the register that op_in_data[0] ends at through four more buffers on the
# clock tree database, and the check must name that register.
port-skew-bad: $(TOP_DIR)/cts.odb
	@echo "port_skew on $(TOP_DIR)/cts.odb with one op_in register clocked late, which must fail"
	@mkdir -p $(PORT_SKEW_BAD)
	@$(PORT_SKEW_ENV) PORT_SKEW_GOOD_DB=$(TOP_DIR)/cts.odb PORT_SKEW_BAD_DB=$(PORT_SKEW_BAD)/cts.odb \
	  PORT_SKEW_BAD_NAME=$(PORT_SKEW_BAD)/register $(PNR_RUN) -log $(PORT_SKEW_BAD)/case.log scripts/port_skew_bad.tcl > /dev/null || \
	  { tail -5 $(PORT_SKEW_BAD)/case.log; exit 1; }
	@grep -E "^port_skew_bad:" $(PORT_SKEW_BAD)/case.log
	@$(PORT_SKEW_ENV) PORT_SKEW_DB=$(PORT_SKEW_BAD)/cts.odb $(PNR_RUN) -log $(PORT_SKEW_BAD)/run.log scripts/port_skew.tcl > /dev/null; \
	  status=$$?; grep -E "^port_skew:" $(PORT_SKEW_BAD)/run.log; \
	  test $$status -ne 0 || { echo "port_skew did not fail"; exit 1; }
	@grep -qF "port_skew:   $$(cat $(PORT_SKEW_BAD)/register)/CLK" $(PORT_SKEW_BAD)/run.log || \
	  { echo "port_skew failed for another reason"; exit 1; }
	@echo "port_skew failed on the late register as expected"

# Hold cells of the routed top by the paths that they pad, and the data inputs' hold need
.PHONY: hold-cells
hold-cells: $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef
	@echo "hold cells: $(TOP)"
	@$(TOP_BACKEND_ENV) HOLD_CELLS_DB=$(TOP_DIR)/final.odb HOLD_CELLS_SPEF=$(TOP_DIR)/final.spef \
	  $(PNR_RUN) -log $(TOP_DIR)/hold_cells.log scripts/hold_cells.tcl > /dev/null || { tail -5 $(TOP_DIR)/hold_cells.log; exit 1; }
	@grep -E "^hold_cells:" $(TOP_DIR)/hold_cells.log
