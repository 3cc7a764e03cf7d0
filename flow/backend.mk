# Slice clock tree, routing, GDS and views

RCX_RULES    = $(PLATFORM_DIR)/rcx_patterns.rules
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS     = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE  ?= python3

# Macro masters without a layout in the kit, left as empty cells in the GDS
GDS_ALLOW_EMPTY = fake.*

BACKEND_ENV = $(SLICE_PNR_ENV) FAST_LIBS="$(FAST_LIBS)" RCX_RULES=$(RCX_RULES)

.PHONY: cts-slice grt-slice route-slice final-slice gds-slice views-slice image-slice backend-slice
cts-slice:     $(SLICE_DIR)/cts.odb
grt-slice:     $(SLICE_DIR)/grt.odb
route-slice:   $(SLICE_DIR)/route.odb
final-slice:   $(SLICE_DIR)/final.odb
gds-slice:     $(SLICE_DIR)/final.gds
views-slice:   $(SLICE_DIR)/$(SLICE).lef $(foreach corner,slow typical fast,$(SLICE_DIR)/$(SLICE)_$(corner).lib)
image-slice:   $(SLICE_DIR)/route.png
backend-slice: gds-slice views-slice image-slice

# Clock tree
$(SLICE_DIR)/cts.sum: $(SLICE_DIR)/place.odb FORCE
	$(call stamp,$(SLICE_DIR)/place.odb $(SLICE_SDC) flow/cts.tcl,$(BACKEND_ENV))

$(SLICE_DIR)/cts.odb: $(SLICE_DIR)/cts.sum $(SLICE_DIR)/place.odb
	@echo "clock tree: $(SLICE)"
	@$(BACKEND_ENV) PLACE_DB=$(SLICE_DIR)/place.odb $(PNR_RUN) -log $(@D)/cts.log flow/cts.tcl > /dev/null || { tail -5 $(@D)/cts.log; exit 1; }
	@grep -E "^cts:" $(@D)/cts.log

# Global route, detailed route and finishing, one database each
$(SLICE_DIR)/grt.sum: $(SLICE_DIR)/cts.odb FORCE
	$(call stamp,$(SLICE_DIR)/cts.odb $(SLICE_SDC) flow/route.tcl,$(BACKEND_ENV))

$(SLICE_DIR)/grt.odb: $(SLICE_DIR)/grt.sum $(SLICE_DIR)/cts.odb
	@echo "global route: $(SLICE)"
	@$(BACKEND_ENV) ROUTE_STEP=global INPUT_DB=$(SLICE_DIR)/cts.odb $(PNR_RUN) -log $(@D)/grt.log flow/route.tcl > /dev/null || { tail -5 $(@D)/grt.log; exit 1; }
	@grep -E "^route:|^Total +[0-9]" $(@D)/grt.log
	@overflow=$$(grep -E "^Total +[0-9]" $(@D)/grt.log | tail -1 | awk '{print $$NF}'); \
	  if [ "$$overflow" != "0" ]; then mv $@ $(@D)/grt_overflow.odb; echo "global route: overflow $$overflow, see $(@D)/grt_congestion.rpt"; exit 1; fi

$(SLICE_DIR)/route.sum: $(SLICE_DIR)/grt.odb FORCE
	$(call stamp,$(SLICE_DIR)/grt.odb flow/route.tcl,$(BACKEND_ENV))

$(SLICE_DIR)/route.odb: $(SLICE_DIR)/route.sum $(SLICE_DIR)/grt.odb
	@echo "detailed route: $(SLICE)"
	@$(BACKEND_ENV) ROUTE_STEP=detail INPUT_DB=$(SLICE_DIR)/grt.odb $(PNR_RUN) -log $(@D)/route.log flow/route.tcl > /dev/null || { tail -5 $(@D)/route.log; exit 1; }
	@grep -E "^route:" $(@D)/route.log

$(SLICE_DIR)/final.sum: $(SLICE_DIR)/route.odb FORCE
	$(call stamp,$(SLICE_DIR)/route.odb $(SLICE_SDC) flow/route.tcl,$(BACKEND_ENV))

$(SLICE_DIR)/final.odb $(SLICE_DIR)/final.def $(SLICE_DIR)/final.v $(SLICE_DIR)/final.spef &: $(SLICE_DIR)/final.sum $(SLICE_DIR)/route.odb
	@echo "finishing: $(SLICE)"
	@$(BACKEND_ENV) ROUTE_STEP=finish INPUT_DB=$(SLICE_DIR)/route.odb $(PNR_RUN) -log $(@D)/final.log flow/route.tcl > /dev/null || { tail -5 $(@D)/final.log; exit 1; }
	@grep -E "^route:" $(@D)/final.log

# GDS, the routed DEF merged with the cells' layouts
$(SLICE_DIR)/final.gds: $(SLICE_DIR)/final.def flow/gds.py
	@echo "gds: $(SLICE)"
	@$(PYTHON_EXE) flow/gds.py --def $(SLICE_DIR)/final.def --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(@D)/gds.log 2>&1 || { tail -5 $(@D)/gds.log; exit 1; }
	@grep -E "^gds:" $(@D)/gds.log

# Views, one session a corner, from the routed database and its parasitics
# The top is placed on these views. The view mode of the constraints leaves the scan pins free,
# so that the views carry both the functional and the scan arcs.
VIEWS_ENV = $(SLICE_PNR_ENV) ROUTED_DB=$(SLICE_DIR)/final.odb SPEF=$(SLICE_DIR)/final.spef SIGNOFF_MODE=view

$(SLICE_DIR)/views.sum: $(SLICE_DIR)/final.odb FORCE
	$(call stamp,$(SLICE_DIR)/final.odb $(SLICE_DIR)/final.spef $(SLICE_SDC) flow/abstract.tcl,$(VIEWS_ENV))

$(SLICE_DIR)/$(SLICE)_slow.lib $(SLICE_DIR)/$(SLICE).lef &: $(SLICE_DIR)/views.sum $(SLICE_DIR)/final.odb
	@$(VIEWS_ENV) CORNER=slow CORNER_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" \
	  $(PNR_RUN) -log $(@D)/abstract_slow.log flow/abstract.tcl > /dev/null || { tail -5 $(@D)/abstract_slow.log; exit 1; }
	@grep -E "^abstract:" $(@D)/abstract_slow.log

$(SLICE_DIR)/$(SLICE)_typical.lib: $(SLICE_DIR)/views.sum $(SLICE_DIR)/final.odb
	@$(VIEWS_ENV) CORNER=typical CORNER_LIBS="$(TYPICAL_LIBS) $(MACRO_LIBS)" \
	  $(PNR_RUN) -log $(@D)/abstract_typical.log flow/abstract.tcl > /dev/null || { tail -5 $(@D)/abstract_typical.log; exit 1; }
	@grep -E "^abstract:" $(@D)/abstract_typical.log

$(SLICE_DIR)/$(SLICE)_fast.lib: $(SLICE_DIR)/views.sum $(SLICE_DIR)/final.odb
	@$(VIEWS_ENV) CORNER=fast CORNER_LIBS="$(FAST_LIBS) $(MACRO_LIBS)" \
	  $(PNR_RUN) -log $(@D)/abstract_fast.log flow/abstract.tcl > /dev/null || { tail -5 $(@D)/abstract_fast.log; exit 1; }
	@grep -E "^abstract:" $(@D)/abstract_fast.log

# Picture of the routed slice
$(SLICE_DIR)/route.png: $(SLICE_DIR)/final.def flow/image.tcl
	@$(SLICE_PNR_ENV) DEF=$(SLICE_DIR)/final.def IMAGE=$@ $(IMAGE_RUN) flow/image.tcl > $(@D)/route_image.log 2>&1 || { tail -5 $(@D)/route_image.log; exit 1; }
	@echo "image: $@"
