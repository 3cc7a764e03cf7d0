# Flat timing of the top with its slices as netlists

FLAT_DIR ?= $(BUILD)/flat

# Inputs, the routed levels by default
SLICE_NETLIST ?= $(SLICE_DIR)/final.v
SLICE_SPEF    ?= $(SLICE_DIR)/final.spef
SLICE_DEF     ?= $(SLICE_DIR)/final.def
SLICE_LEF     ?= $(SLICE_DIR)/$(SLICE).lef
TOP_NETLIST   ?= $(TOP_DIR)/final.v
TOP_SPEF      ?= $(TOP_DIR)/final.spef
TOP_DEF       ?= $(TOP_NETLIST:.v=.def)
FLAT_SDC      ?= $(TOP_SDC)

FLAT_MODES   = func mbist shift
FLAT_CORNERS = slow fast
FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

# Limits of the specification
MACRO_SETUP_MARGIN = 60
SLVT_LIMIT         = 25

# Sessions side by side, and threads in each
# Each session holds about 9 GB.
FLAT_JOBS    ?= 2
FLAT_THREADS ?= 2

FLAT_INPUTS = $(SLOW_LIBS) $(FAST_LIBS) $(MACRO_LIBS) $(SLICE_NETLIST) $(SLICE_SPEF) $(SLICE_DEF) \
  $(TOP_NETLIST) $(TOP_DEF) $(FLAT_SDC) $(TOP_SPEF) $(SLICE_LEF)

STA_RUN    = sta -no_init -no_splash -threads $(FLAT_THREADS) -exit
LAYOUT_RUN = openroad -no_init -no_splash -threads 1 -exit

# Top parasitics with the slice side of each boundary net joined in
# The timer reads each slice's parasitics under its instance, but it drops the slice side of a
# net that crosses the slice's edge. The joined copy of the top's parasitics carries that side.
SLICE_INSTANCES = $(foreach index,0 1 2 3 4 5 6 7,u_slice$(index))
JOINED_SPEF     = $(if $(TOP_SPEF),$(FLAT_DIR)/opstage_joined.spef)

FLAT_ENV = SLICE_NETLIST=$(SLICE_NETLIST) SLICE_SPEF=$(SLICE_SPEF) TOP_NETLIST=$(TOP_NETLIST) \
  TOP_SPEF="$(JOINED_SPEF)" FLAT_SDC=$(FLAT_SDC)

FLAT_SUMMARY = python3 scripts/flat_summary.py --macro-margin $(MACRO_SETUP_MARGIN) \
  --slvt-limit $(SLVT_LIMIT) --top-spef "$(TOP_SPEF)"

.PHONY: flat-timing flat-sessions flat-join flat-layout flat-timing-bad $(addprefix flat-,$(FLAT_SESSIONS)) flat-layout-slice flat-layout-top

# Time every mode at both corners, then sum up
# A missing input skips the sessions, and the summary then fails on it.
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@rm -rf $(addprefix $(FLAT_DIR)/,$(FLAT_SESSIONS)) $(FLAT_DIR)/layout_*.txt $(FLAT_DIR)/summary.txt \
	  $(FLAT_DIR)/opstage_joined.spef $(FLAT_DIR)/spef_join.log
	@missing=0; for file in $(FLAT_INPUTS); do \
	  test -f $$file || { echo "flat-timing: $$file is missing"; missing=1; }; \
	done; \
	if [ ! -f $(TOP_NETLIST) ] || [ -n "$(TOP_SPEF)" -a ! -f "$(TOP_SPEF)" ]; then \
	  echo "flat-timing: the top is not routed yet; for a development run give TOP_NETLIST=$(TOP_DIR)/place.v TOP_SPEF="; \
	fi; \
	start=$$(date +%s); \
	if [ $$missing -eq 0 ]; then \
	  $(MAKE) --no-print-directory -k flat-layout $(if $(TOP_SPEF),flat-join); \
	  $(MAKE) --no-print-directory -k -j$(FLAT_JOBS) flat-sessions; \
	fi; \
	echo "flat-timing: sessions took $$(( $$(date +%s) - start )) s"; \
	$(FLAT_SUMMARY) --dir $(FLAT_DIR) --summary $(FLAT_DIR)/summary.txt --join-log $(FLAT_DIR)/spef_join.log --inputs $(FLAT_INPUTS) --sessions $(FLAT_SESSIONS)

flat-sessions: $(addprefix flat-,$(FLAT_SESSIONS))

flat-join:
	@mkdir -p $(FLAT_DIR)
	@python3 scripts/spef_join.py --top $(TOP_SPEF) --block $(SLICE_SPEF) --instances $(SLICE_INSTANCES) \
	  --out $(JOINED_SPEF) > $(FLAT_DIR)/spef_join.log 2>&1 || { tail -5 $(FLAT_DIR)/spef_join.log; exit 1; }
	@grep "top nets joined" $(FLAT_DIR)/spef_join.log

flat-layout: flat-layout-slice flat-layout-top

# One session for each mode and corner
define flat_session
flat-$(1)_$(2):
	@mkdir -p $(FLAT_DIR)/$(1)_$(2)
	@echo "flat-timing: $(1) mode at the $(2) corner"
	@$(FLAT_ENV) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(FLAT_DIR)/$(1)_$(2) \
	  FLAT_LIBS="$$(if $$(filter slow,$(2)),$$(SLOW_LIBS),$$(FAST_LIBS)) $$(MACRO_LIBS)" \
	  $$(STA_RUN) scripts/flat_timing.tcl > $(FLAT_DIR)/$(1)_$(2)/session.log 2>&1 \
	  || { grep -v "^Warning" $(FLAT_DIR)/$(1)_$(2)/session.log | tail -5; exit 1; }
	@grep "^flat:" $(FLAT_DIR)/$(1)_$(2)/session.log | tail -1
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

# Utilization and threshold voltages of each level
# Arguments: level, its DEF, the LEFs of its blocks.
define flat_layout
flat-layout-$(1):
	@mkdir -p $$(FLAT_DIR)
	@LEVEL=$(1) FIGURES=$$(FLAT_DIR)/layout_$(1).txt DEF=$(2) TECH_LEF=$$(TECH_LEF) \
	  LEFS="$$(CELL_LEFS) $(3)" $$(LAYOUT_RUN) scripts/layout_figures.tcl > $$(FLAT_DIR)/layout_$(1).log 2>&1 \
	  || { tail -5 $$(FLAT_DIR)/layout_$(1).log; exit 1; }
	@grep "^layout:" $$(FLAT_DIR)/layout_$(1).log
endef
$(eval $(call flat_layout,slice,$(SLICE_DEF),$(MACRO_LEFS)))
$(eval $(call flat_layout,top,$(TOP_DEF),$(MACRO_LEFS) $(SLICE_LEF)))

# Show the checks failing on bad inputs
# The first run lacks the slice parasitics. The second times the functional mode at the slow corner
# with the core clock 200 ps faster, which must take the SRAM inputs below their margin. The third
# times shift at the slow corner with one clock gate of the top held closed at its enable pins,
# which must leave the registers behind it untimed. The fourth sets the core budgets without a
# reference register, which the session must refuse.
FLAT_BAD_DIR    = $(FLAT_DIR)/bad
FLAT_BAD_PERIOD = 540.7

flat-timing-bad:
	@rm -rf $(FLAT_BAD_DIR)
	@mkdir -p $(FLAT_BAD_DIR)
	@echo "flat-timing-bad: run without the slice parasitics"
	@$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(FLAT_BAD_DIR)/missing SLICE_SPEF=$(FLAT_BAD_DIR)/missing.spef \
	  > $(FLAT_BAD_DIR)/missing.out 2>&1; status=$$?; \
	  grep -E "missing|flat-timing$$" $(FLAT_BAD_DIR)/missing.out; \
	  test $$status -ne 0 && tail -1 $(FLAT_BAD_DIR)/missing/summary.txt | grep -qx "FAIL: flat-timing" \
	  && grep -q "^input $(FLAT_BAD_DIR)/missing.spef missing .*FAIL" $(FLAT_BAD_DIR)/missing/summary.txt \
	  || { echo "FAIL: flat-timing-bad, the missing SPEF was not caught"; exit 1; }
	@echo "flat-timing-bad: functional run with the core clock at $(FLAT_BAD_PERIOD) ps"
	@sed 's/^set core_period 740.7$$/set core_period $(FLAT_BAD_PERIOD)/' $(FLAT_SDC) > $(FLAT_BAD_DIR)/tight.sdc
	@grep -q "^set core_period $(FLAT_BAD_PERIOD)$$" $(FLAT_BAD_DIR)/tight.sdc \
	  || { echo "FAIL: flat-timing-bad, the period line was not found in $(FLAT_SDC)"; exit 1; }
	@$(MAKE) --no-print-directory $(if $(TOP_SPEF),flat-join) flat-func_slow FLAT_DIR=$(FLAT_BAD_DIR)/tight FLAT_SDC=$(FLAT_BAD_DIR)/tight.sdc \
	  FLAT_THREADS=$$(( $(FLAT_JOBS) * $(FLAT_THREADS) ))
	@$(FLAT_SUMMARY) --dir $(FLAT_BAD_DIR)/tight --summary $(FLAT_BAD_DIR)/tight/summary.txt --sessions func_slow --levels \
	  > $(FLAT_BAD_DIR)/tight.out 2>&1; status=$$?; \
	  grep -E "macro_.*_worst_setup_ps|setup_wns_ps|flat-timing$$" $(FLAT_BAD_DIR)/tight.out; \
	  test $$status -ne 0 && tail -1 $(FLAT_BAD_DIR)/tight/summary.txt | grep -qx "FAIL: flat-timing" \
	  && grep -q "macro_wd_in_worst_setup_ps .*FAIL" $(FLAT_BAD_DIR)/tight/summary.txt \
	  || { echo "FAIL: flat-timing-bad, the tightened clock was not caught at the SRAM inputs"; exit 1; }
	@echo "flat-timing-bad: shift run with one clock gate of the top held closed"
	@{ cat $(FLAT_SDC); \
	  echo '# Hold the first clock gate of the top closed'; \
	  echo 'set_case_analysis 0 [get_pins -of_objects [lindex [get_cells -filter "ref_name =~ ICG*"] 0] -filter "lib_pin_name == ENA || lib_pin_name == SE"]'; \
	} > $(FLAT_BAD_DIR)/closed.sdc
	@$(MAKE) --no-print-directory flat-shift_slow FLAT_DIR=$(FLAT_BAD_DIR)/closed FLAT_SDC=$(FLAT_BAD_DIR)/closed.sdc \
	  JOINED_SPEF=$(if $(TOP_SPEF),$(FLAT_BAD_DIR)/tight/opstage_joined.spef) FLAT_THREADS=$$(( $(FLAT_JOBS) * $(FLAT_THREADS) ))
	@$(FLAT_SUMMARY) --dir $(FLAT_BAD_DIR)/closed --summary $(FLAT_BAD_DIR)/closed/summary.txt --sessions shift_slow --levels \
	  > $(FLAT_BAD_DIR)/closed.out 2>&1; status=$$?; \
	  grep -E "clock_gates|register_clock_pins|flat-timing$$" $(FLAT_BAD_DIR)/closed.out; \
	  test $$status -ne 0 && tail -1 $(FLAT_BAD_DIR)/closed/summary.txt | grep -qx "FAIL: flat-timing" \
	  && grep -q "clock_gates_held_closed 1$$" $(FLAT_BAD_DIR)/closed/summary.txt \
	  && grep -q "register_clock_pins_top .*FAIL" $(FLAT_BAD_DIR)/closed/summary.txt \
	  || { echo "FAIL: flat-timing-bad, the registers behind the closed clock gate were not caught"; exit 1; }
	@echo "flat-timing-bad: functional run with the core budgets set without a reference register"
	@sed 's/^set core_edge \[at_mean_arrival clk\]$$/set core_edge [list -clock clk]/' $(FLAT_SDC) > $(FLAT_BAD_DIR)/unreferenced.sdc
	@grep -q "^set core_edge \[list -clock clk\]$$" $(FLAT_BAD_DIR)/unreferenced.sdc \
	  || { echo "FAIL: flat-timing-bad, the core budget reference line was not found in $(FLAT_SDC)"; exit 1; }
	@$(MAKE) --no-print-directory flat-func_slow FLAT_DIR=$(FLAT_BAD_DIR)/unreferenced FLAT_SDC=$(FLAT_BAD_DIR)/unreferenced.sdc \
	  JOINED_SPEF=$(if $(TOP_SPEF),$(FLAT_BAD_DIR)/tight/opstage_joined.spef) FLAT_THREADS=$$(( $(FLAT_JOBS) * $(FLAT_THREADS) )) \
	  > $(FLAT_BAD_DIR)/unreferenced.out 2>&1; status=$$?; \
	  grep "port budget" $(FLAT_BAD_DIR)/unreferenced.out; \
	  test $$status -ne 0 && grep -q "the constraints set no port budget on clk" $(FLAT_BAD_DIR)/unreferenced.out \
	  && echo "PASS: flat-timing-bad, the missing SPEF, the SRAM inputs under their margin, the untimed registers and the budgets without a reference were all caught" \
	  || { echo "FAIL: flat-timing-bad, the budgets without a reference register were not caught"; exit 1; }
