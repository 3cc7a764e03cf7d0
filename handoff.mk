# Hand-off views of both levels

HANDOFF_DIR       = $(BUILD)/handoff
HANDOFF_CHECK_DIR = $(HANDOFF_DIR)/check
HANDOFF_LEVELS    = $(SLICE) $(TOP)
HANDOFF_MODES     = func mbist shift
HANDOFF_CORNERS   = slow typical fast

# Threads of the hand-off's own sessions
# Views, constraints and timing come out the same at any thread count, so these sessions need
# not use the layout's.
HANDOFF_THREADS ?= 4
HANDOFF_STA      = sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_CHECK    = python3 scripts/handoff_check.py

# Largest difference between a view's arc and the level's own timing
HANDOFF_TOLERANCE_PS  = 2
HANDOFF_TOLERANCE_PCT = 1

# Libraries of each corner, with the slice's view at the top
$(SLICE)_LIBS_slow    = $(SLOW_LIBS) $(MACRO_LIBS)
$(SLICE)_LIBS_typical = $(TYPICAL_LIBS) $(MACRO_LIBS)
$(SLICE)_LIBS_fast    = $(FAST_LIBS) $(MACRO_LIBS)
$(TOP)_LIBS_slow      = $(SLOW_LIBS) $(MACRO_LIBS) $(SLICE_DIR)/$(SLICE)_slow.lib
$(TOP)_LIBS_typical   = $(TYPICAL_LIBS) $(MACRO_LIBS) $(SLICE_DIR)/$(SLICE)_typical.lib
$(TOP)_LIBS_fast      = $(FAST_LIBS) $(MACRO_LIBS) $(SLICE_DIR)/$(SLICE)_fast.lib

# Build folder, layout settings and view mode of each level
$(SLICE)_BUILD     = $(SLICE_DIR)
$(TOP)_BUILD       = $(TOP_DIR)
$(SLICE)_PNR_ENV   = $(SLICE_PNR_ENV) FAST_LIBS="$(FAST_LIBS)"
$(TOP)_PNR_ENV     = $(TOP_PNR_ENV) FAST_LIBS="$(FAST_LIBS)"
$(SLICE)_VIEW_MODE = view
$(TOP)_VIEW_MODE   = func

# Views of the top, one session a corner, as for the slice
# The top's constraints have no view mode, so its views carry the functional mode. The stamp
# reads the routed top without asking make for it, so that writing the views never starts a
# layout stage.
TOP_VIEWS_ENV = $(TOP_PNR_ENV) ROUTED_DB=$(TOP_DIR)/final.odb SPEF=$(TOP_DIR)/final.spef SIGNOFF_MODE=$($(TOP)_VIEW_MODE)
TOP_VIEWS = $(TOP_DIR)/$(TOP).lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP_DIR)/$(TOP)_$(corner).lib)

.PHONY: views-top handoff handoff-files handoff-check handoff-check-bad

views-top: $(TOP_VIEWS)

$(TOP_DIR)/views.sum $(TOP_VIEWS): THREADS = $(HANDOFF_THREADS)

$(TOP_DIR)/views.sum: FORCE
	$(call stamp,$(TOP_DIR)/final.odb $(TOP_DIR)/final.spef $(TOP_SDC) $(SLICE_DIR)/$(SLICE).lef $(SLICE_VIEWS) flow/abstract.tcl scripts/abstract_pins.py $(LAYOUT_LIBRARY_SCRIPTS),$(TOP_VIEWS_ENV))

# Arguments: corner, the abstract's files and the command that joins its pins, at the slow corner.
define top_view
$(TOP_DIR)/$(TOP)_$(1).lib $(TOP_DIR)/$(TOP)_$(1).latency $(2) &: $(TOP_DIR)/views.sum
	@echo "views: $(TOP) at the $(1) corner"
	@$$(TOP_VIEWS_ENV) CORNER=$(1) CORNER_LIBS="$$($(TOP)_LIBS_$(1))" \
	  $$(PNR_RUN) -log $(TOP_DIR)/abstract_$(1).log flow/abstract.tcl > /dev/null || { tail -5 $(TOP_DIR)/abstract_$(1).log; exit 1; }
	@grep -E "^abstract:" $(TOP_DIR)/abstract_$(1).log
	$(3)
endef
$(eval $(call top_view,slow,$(TOP_DIR)/$(TOP).lef $(TOP_DIR)/$(TOP)_routed.lef,\
  @$$(PYTHON_EXE) scripts/abstract_pins.py $(TOP_DIR)/$(TOP)_routed.lef $(TOP_DIR)/$(TOP).lef))
$(eval $(call top_view,typical,,))
$(eval $(call top_view,fast,,))

# Write the hand-off folder of each level, then check it
handoff:
	@$(MAKE) --no-print-directory handoff-files
	@$(MAKE) --no-print-directory handoff-check

handoff-files: $(addprefix handoff-,$(HANDOFF_LEVELS))

# Build file and hand-off name of each copy
handoff_copies = final.gds:$(1).gds $(1).lef:$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib:$(1)_$(corner).lib) \
  final.v:$(1).v final.spef:$(1).spef

handoff-$(TOP): views-top

$(addprefix handoff-,$(HANDOFF_LEVELS)): THREADS = $(HANDOFF_THREADS)

# Copy a level's own files and write the constraints of each mode
$(addprefix handoff-,$(HANDOFF_LEVELS)): handoff-%:
	@rm -rf $(HANDOFF_DIR)/$* $(HANDOFF_CHECK_DIR)/$*
	@mkdir -p $(HANDOFF_DIR)/$* $(HANDOFF_CHECK_DIR)/$*
	@for copy in $(call handoff_copies,$*); do \
	  source=$($*_BUILD)/$${copy%%:*}; target=$${copy##*:}; \
	  test -f $$source || { echo "handoff: $$source is missing"; exit 1; }; \
	  cp $$source $(HANDOFF_DIR)/$*/$$target; \
	  echo "$$target $$source" >> $(HANDOFF_DIR)/$*/sources.txt; \
	done
	@echo "handoff: $* views, netlist and parasitics copied to $(HANDOFF_DIR)/$*"
	@for mode in $(HANDOFF_MODES); do \
	  $($*_PNR_ENV) ROUTED_DB=$($*_BUILD)/final.odb SPEF=$($*_BUILD)/final.spef \
	    SIGNOFF_MODE=$$mode SDC_OUT=$(HANDOFF_DIR)/$*/$*_$$mode.sdc \
	    $(PNR_RUN) -log $(HANDOFF_CHECK_DIR)/$*/sdc_$$mode.log flow/write_sdc.tcl > /dev/null \
	    || { tail -5 $(HANDOFF_CHECK_DIR)/$*/sdc_$$mode.log; exit 1; }; \
	  grep "^sdc:" $(HANDOFF_CHECK_DIR)/$*/sdc_$$mode.log; \
	done
	@cd $(HANDOFF_DIR)/$* && sha256sum $*.* $*_* > sha256sums.txt

# Checks of the hand-off folders
# The copies must equal the build's files, and the slice's views those that the top's stages
# recorded when they read them. Each level's LEF is held to its routed DEF, its Liberty views to
# the level's own timing at the same corner, and each SDC is read against the final netlist.
SLICE_RECORDED_VIEWS = $(SLICE_DIR)/$(SLICE).lef $(foreach corner,$(HANDOFF_CORNERS),$(SLICE_DIR)/$(SLICE)_$(corner).lib)
$(SLICE)_STAMPS = $(SLICE_DIR)/views.sum $(TOP_DIR)/floorplan.sum $(TOP_DIR)/cts.sum $(TOP_DIR)/eco.sum
$(SLICE)_VIEWS  = $(SLICE_RECORDED_VIEWS)
$(TOP)_STAMPS   = $(TOP_DIR)/views.sum

HANDOFF_CHECKS = $(foreach level,$(HANDOFF_LEVELS),handoff-copies-$(level) handoff-pins-$(level) \
  $(foreach corner,$(HANDOFF_CORNERS),handoff-liberty-$(level)-$(corner)) \
  $(foreach mode,$(HANDOFF_MODES),handoff-sdc-$(level)-$(mode)))

.PHONY: $(HANDOFF_CHECKS)

# Run every check, even after a failure, and count them
handoff-check:
	@passed=0; failed=""; \
	for check in $(HANDOFF_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); else failed="$$failed $$check"; fi; \
	done; \
	echo "handoff-check: $$passed of $(words $(HANDOFF_CHECKS)) checks passed$${failed:+, failed:$$failed}"; \
	test -z "$$failed"

define handoff_level_checks
handoff-copies-$(1):
	@$$(HANDOFF_CHECK) copies --sources $$(HANDOFF_DIR)/$(1)/sources.txt --stamps $$($(1)_STAMPS) --views $$($(1)_VIEWS)

handoff-pins-$(1):
	@$$(HANDOFF_CHECK) pins --lef $$(HANDOFF_DIR)/$(1)/$(1).lef --def $$($(1)_BUILD)/final.def

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_liberty_check,$(1),$(corner))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_check,$(1),$(mode))))
endef

# Time a sample of each port group at one corner and hold the view's arcs to it
define handoff_liberty_check
handoff-liberty-$(1)-$(2):
	@mkdir -p $$(HANDOFF_CHECK_DIR)/$(1)
	@$$(HANDOFF_CHECK) sample --lib $$(HANDOFF_DIR)/$(1)/$(1)_$(2).lib --requests $$(HANDOFF_CHECK_DIR)/$(1)/arcs_$(2).txt
	@HANDOFF_REQUESTS=$$(HANDOFF_CHECK_DIR)/$(1)/arcs_$(2).txt HANDOFF_RESULTS=$$(HANDOFF_CHECK_DIR)/$(1)/timing_$(2).txt \
	  HANDOFF_LIBS="$$($(1)_LIBS_$(2))" HANDOFF_NETLIST=$$(HANDOFF_DIR)/$(1)/$(1).v HANDOFF_DESIGN=$(1) \
	  HANDOFF_SPEF=$$(HANDOFF_DIR)/$(1)/$(1).spef HANDOFF_SDC=$$($(1)_SDC) HANDOFF_MODE=$$($(1)_VIEW_MODE) \
	  $$(HANDOFF_STA) scripts/handoff_timing.tcl > $$(HANDOFF_CHECK_DIR)/$(1)/timing_$(2).log 2>&1 \
	  || { grep -v "^Warning" $$(HANDOFF_CHECK_DIR)/$(1)/timing_$(2).log | tail -5; exit 1; }
	@grep "^timing:" $$(HANDOFF_CHECK_DIR)/$(1)/timing_$(2).log | tail -1
	@$$(HANDOFF_CHECK) liberty --lib $$(HANDOFF_DIR)/$(1)/$(1)_$(2).lib --results $$(HANDOFF_CHECK_DIR)/$(1)/timing_$(2).txt \
	  --tolerance-ps $$(HANDOFF_TOLERANCE_PS) --tolerance-pct $$(HANDOFF_TOLERANCE_PCT)
endef

# Read one mode's constraints against the final netlist at the slow corner
define handoff_sdc_check
handoff-sdc-$(1)-$(2):
	@mkdir -p $$(HANDOFF_CHECK_DIR)/$(1)
	@HANDOFF_LIBS="$$($(1)_LIBS_slow)" HANDOFF_NETLIST=$$(HANDOFF_DIR)/$(1)/$(1).v HANDOFF_DESIGN=$(1) \
	  HANDOFF_SDC=$$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc \
	  $$(HANDOFF_STA) scripts/handoff_sdc.tcl > $$(HANDOFF_CHECK_DIR)/$(1)/read_$(2).log 2>&1; \
	  $$(HANDOFF_CHECK) sdc --log $$(HANDOFF_CHECK_DIR)/$(1)/read_$(2).log --sdc $$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc --mode $(2)
endef

$(SLICE)_SDC = $(SLICE_SDC)
$(TOP)_SDC   = $(TOP_SDC)
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level_checks,$(level))))

# Show each check failing on a bad input
# The LEF has one top pin moved 1 um along its edge, the slow view is held to the fast corner's
# timing, the functional SDC names a port that the top lacks, and the slice's slow view is not
# the one that the top's routed repair recorded.
HANDOFF_BAD_DIR = $(HANDOFF_CHECK_DIR)/bad
HANDOFF_BAD_PIN = acc_in_valid

handoff-check-bad:
	@rm -rf $(HANDOFF_BAD_DIR)
	@mkdir -p $(HANDOFF_BAD_DIR)
	@awk '$$1 == "PIN" { moved = ($$2 == "$(HANDOFF_BAD_PIN)") } moved && $$1 == "RECT" { $$3 += 1; $$5 += 1; moved = 0 } { print }' \
	  $(HANDOFF_DIR)/$(TOP)/$(TOP).lef > $(HANDOFF_BAD_DIR)/$(TOP).lef
	@$(HANDOFF_CHECK) pins --lef $(HANDOFF_BAD_DIR)/$(TOP).lef --def $(TOP_DIR)/final.def > $(HANDOFF_BAD_DIR)/pins.out 2>&1; \
	  status=$$?; cat $(HANDOFF_BAD_DIR)/pins.out; \
	  test $$status -ne 0 && grep -q "FAIL $(HANDOFF_BAD_PIN) DEF shape" $(HANDOFF_BAD_DIR)/pins.out \
	  || { echo "FAIL: handoff-check-bad, the moved pin was not caught"; exit 1; }
	@$(HANDOFF_CHECK) liberty --lib $(HANDOFF_DIR)/$(TOP)/$(TOP)_slow.lib --results $(HANDOFF_CHECK_DIR)/$(TOP)/timing_fast.txt \
	  --tolerance-ps $(HANDOFF_TOLERANCE_PS) --tolerance-pct $(HANDOFF_TOLERANCE_PCT) > $(HANDOFF_BAD_DIR)/liberty.out 2>&1; \
	  status=$$?; grep -v "^liberty: not compared" $(HANDOFF_BAD_DIR)/liberty.out | tail -3; \
	  test $$status -ne 0 && grep -q "FAIL input .*view .*level" $(HANDOFF_BAD_DIR)/liberty.out \
	  && grep -q "FAIL output .*view .*level" $(HANDOFF_BAD_DIR)/liberty.out \
	  || { echo "FAIL: handoff-check-bad, the slow view was not caught against fast timing"; exit 1; }
	@cp $(HANDOFF_DIR)/$(TOP)/$(TOP)_func.sdc $(HANDOFF_BAD_DIR)/$(TOP)_func.sdc
	@echo "set_load 5 [get_ports {op_in_missing}]" >> $(HANDOFF_BAD_DIR)/$(TOP)_func.sdc
	@HANDOFF_LIBS="$($(TOP)_LIBS_slow)" HANDOFF_NETLIST=$(HANDOFF_DIR)/$(TOP)/$(TOP).v HANDOFF_DESIGN=$(TOP) \
	  HANDOFF_SDC=$(HANDOFF_BAD_DIR)/$(TOP)_func.sdc $(HANDOFF_STA) scripts/handoff_sdc.tcl > $(HANDOFF_BAD_DIR)/read_func.log 2>&1; \
	  $(HANDOFF_CHECK) sdc --log $(HANDOFF_BAD_DIR)/read_func.log --sdc $(HANDOFF_BAD_DIR)/$(TOP)_func.sdc --mode func \
	  > $(HANDOFF_BAD_DIR)/sdc.out 2>&1; \
	  status=$$?; cat $(HANDOFF_BAD_DIR)/sdc.out; \
	  test $$status -ne 0 && grep -q "FAIL .*op_in_missing" $(HANDOFF_BAD_DIR)/sdc.out \
	  || { echo "FAIL: handoff-check-bad, the unknown port was not caught"; exit 1; }
	@awk '$$2 == "$(SLICE_DIR)/$(SLICE)_slow.lib" { $$1 = "0000000000000000000000000000000000000000000000000000000000000000" } { print }' \
	  $(TOP_DIR)/eco.sum > $(HANDOFF_BAD_DIR)/eco.sum
	@$(HANDOFF_CHECK) copies --sources $(HANDOFF_DIR)/$(SLICE)/sources.txt --stamps $(TOP_DIR)/floorplan.sum $(HANDOFF_BAD_DIR)/eco.sum \
	  --views $(SLICE_RECORDED_VIEWS) > $(HANDOFF_BAD_DIR)/copies.out 2>&1; \
	  status=$$?; grep "FAIL" $(HANDOFF_BAD_DIR)/copies.out; \
	  test $$status -ne 0 && grep -q "FAIL $(SLICE)_slow.lib is not the file that $(HANDOFF_BAD_DIR)/eco.sum recorded" $(HANDOFF_BAD_DIR)/copies.out \
	  || { echo "FAIL: handoff-check-bad, the changed slice view was not caught"; exit 1; }
	@echo "PASS: handoff-check-bad, the moved pin, the slow view at the fast corner, the unknown port and the changed slice view were each caught"
