# Slice port budgets at the top

BUDGET_DIR       ?= $(BUILD)/slice_budgets
BUDGET_MODES     ?= func mbist shift
BUDGET_CORNERS   ?= slow fast
BUDGET_SLICE_SDC ?= $(SLICE_SDC)
BUDGET_SESSIONS   = $(foreach mode,$(BUDGET_MODES),$(foreach corner,$(BUDGET_CORNERS),$(mode)_$(corner)))

# Sessions side by side, and threads in each
# A views session holds about 3 GB and a flat one about 9 GB.
BUDGET_JOBS    ?= 2
BUDGET_THREADS ?= 2

BUDGET_RUN     = sta -no_init -no_splash -threads $(BUDGET_THREADS) -exit
BUDGET_JUDGE   = python3 scripts/slice_budgets.py
BUDGET_SPEF    = $(BUDGET_DIR)/flat/opstage_joined.spef
corner_libs    = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(FAST_LIBS)) $(MACRO_LIBS)

.PHONY: slice-budgets slice-budgets-flat slice-budgets-bad budget-views budget-flat

# Time the routed top on the slice's views, then judge every slice port
slice-budgets:
	@mkdir -p $(BUDGET_DIR)
	@rm -f $(BUDGET_DIR)/reference_*.txt $(BUDGET_DIR)/views_*.txt $(BUDGET_DIR)/views.rpt
	@start=$$(date +%s); $(MAKE) --no-print-directory -k -j$(BUDGET_JOBS) budget-views; \
	  echo "slice-budgets: sessions took $$(( $$(date +%s) - start )) s"
	@$(BUDGET_JUDGE) --dir $(BUDGET_DIR) --modes $(BUDGET_MODES) --corners $(BUDGET_CORNERS) \
	  --source views --report $(BUDGET_DIR)/views.rpt

# Time both routed levels flat, each slice's parasitics joined to the top's at the slice pins
slice-budgets-flat:
	@mkdir -p $(BUDGET_DIR)
	@rm -f $(BUDGET_DIR)/reference_*.txt $(BUDGET_DIR)/flat_*.txt $(BUDGET_DIR)/flat.rpt $(BUDGET_SPEF)
	@start=$$(date +%s); $(MAKE) --no-print-directory flat-join FLAT_DIR=$(BUDGET_DIR)/flat \
	  && $(MAKE) --no-print-directory -k -j$(BUDGET_JOBS) budget-flat; \
	  echo "slice-budgets: sessions took $$(( $$(date +%s) - start )) s"
	@$(BUDGET_JUDGE) --dir $(BUDGET_DIR) --modes $(BUDGET_MODES) --corners $(BUDGET_CORNERS) \
	  --source flat --report $(BUDGET_DIR)/flat.rpt

budget-views: $(addprefix budget-views-,$(BUDGET_SESSIONS))
budget-flat:  $(addprefix budget-flat-,$(BUDGET_SESSIONS))

# Sessions of one mode and corner
# The slice's session reads its budgets and reference register, and the top's sessions then
# measure the slice pins against them.
define budget_session
budget-reference-$(1)_$(2):
	@echo "slice-budgets: slice budgets, $(1) mode at the $(2) corner"
	@BUDGET_MODE=$(1) BUDGET_CORNER=$(2) BUDGET_OUT=$$(BUDGET_DIR)/reference_$(1)_$(2).txt \
	  BUDGET_LIBS="$$(call corner_libs,$(2))" SLICE_NETLIST=$$(SLICE_NETLIST) SLICE_SPEF=$$(SLICE_SPEF) \
	  SLICE_SDC=$$(BUDGET_SLICE_SDC) $$(BUDGET_RUN) scripts/slice_reference.tcl > $$(BUDGET_DIR)/reference_$(1)_$(2).log 2>&1 \
	  || { grep -v "^Warning" $$(BUDGET_DIR)/reference_$(1)_$(2).log | tail -5; rm -f $$(BUDGET_DIR)/reference_$(1)_$(2).txt; exit 1; }
	@grep "^budgets:" $$(BUDGET_DIR)/reference_$(1)_$(2).log | tail -2

budget-views-$(1)_$(2): budget-reference-$(1)_$(2)
	@echo "slice-budgets: top on the slice's views, $(1) mode at the $(2) corner"
	@BUDGET_SOURCE=views BUDGET_MODE=$(1) BUDGET_CORNER=$(2) BUDGET_OUT=$$(BUDGET_DIR)/views_$(1)_$(2).txt \
	  BUDGET_REFERENCE=$$(BUDGET_DIR)/reference_$(1)_$(2).txt \
	  BUDGET_LIBS="$$(call corner_libs,$(2)) $$(SLICE_DIR)/$$(SLICE)_$(2).lib" \
	  TOP_NETLIST=$$(TOP_NETLIST) TOP_SPEF="$$(TOP_SPEF)" TOP_SDC=$$(TOP_SDC) \
	  $$(BUDGET_RUN) scripts/slice_budgets.tcl > $$(BUDGET_DIR)/views_$(1)_$(2).log 2>&1 \
	  || { grep -v "^Warning" $$(BUDGET_DIR)/views_$(1)_$(2).log | tail -5; rm -f $$(BUDGET_DIR)/views_$(1)_$(2).txt; exit 1; }
	@grep "^budgets:" $$(BUDGET_DIR)/views_$(1)_$(2).log | tail -1

budget-flat-$(1)_$(2): budget-reference-$(1)_$(2)
	@echo "slice-budgets: top and slices flat, $(1) mode at the $(2) corner"
	@BUDGET_SOURCE=flat BUDGET_MODE=$(1) BUDGET_CORNER=$(2) BUDGET_OUT=$$(BUDGET_DIR)/flat_$(1)_$(2).txt \
	  BUDGET_REFERENCE=$$(BUDGET_DIR)/reference_$(1)_$(2).txt BUDGET_LIBS="$$(call corner_libs,$(2))" \
	  SLICE_NETLIST=$$(SLICE_NETLIST) SLICE_SPEF=$$(SLICE_SPEF) \
	  TOP_NETLIST=$$(TOP_NETLIST) TOP_SPEF=$$(BUDGET_SPEF) TOP_SDC=$$(TOP_SDC) \
	  $$(BUDGET_RUN) scripts/slice_budgets.tcl > $$(BUDGET_DIR)/flat_$(1)_$(2).log 2>&1 \
	  || { grep -v "^Warning" $$(BUDGET_DIR)/flat_$(1)_$(2).log | tail -5; rm -f $$(BUDGET_DIR)/flat_$(1)_$(2).txt; exit 1; }
	@grep "^budgets:" $$(BUDGET_DIR)/flat_$(1)_$(2).log | tail -1
endef
$(foreach mode,$(BUDGET_MODES),$(foreach corner,$(BUDGET_CORNERS),$(eval $(call budget_session,$(mode),$(corner)))))

# Show the check failing on bad inputs
# The first run has no sessions at all. The second gives rst_n an input budget of 0 ps instead
# of 300 ps in the functional mode at the slow corner, which the register at the end of the
# top's reset tree must miss in every slice by at least its own clock-to-output.
BUDGET_BAD_DIR    = $(BUDGET_DIR)/bad
BUDGET_BAD_RESET  = 0

slice-budgets-bad:
	@rm -rf $(BUDGET_BAD_DIR)
	@mkdir -p $(BUDGET_BAD_DIR)/empty
	@echo "slice-budgets-bad: judge a folder without sessions, which must fail"
	@$(BUDGET_JUDGE) --dir $(BUDGET_BAD_DIR)/empty --modes func --corners slow --source views --report $(BUDGET_BAD_DIR)/empty/views.rpt \
	  > $(BUDGET_BAD_DIR)/empty.out 2>&1; status=$$?; tail -2 $(BUDGET_BAD_DIR)/empty.out; \
	  test $$status -ne 0 && grep -q "did not run to its end" $(BUDGET_BAD_DIR)/empty.out \
	  || { echo "FAIL: slice-budgets-bad, the missing sessions were not caught"; exit 1; }
	@echo "slice-budgets-bad: rst_n budget tightened to $(BUDGET_BAD_RESET) ps, which must fail"
	@sed 's/^set_input_delay {\*}$$outside -max $$input_budget \[get_ports rst_n\]$$/set_input_delay {*}$$outside -max $(BUDGET_BAD_RESET) [get_ports rst_n]/' \
	  $(BUDGET_SLICE_SDC) > $(BUDGET_BAD_DIR)/tight.sdc
	@test $$(diff $(BUDGET_SLICE_SDC) $(BUDGET_BAD_DIR)/tight.sdc | grep -c '^>') -eq 1 \
	  || { echo "FAIL: slice-budgets-bad, the rst_n budget line was not found once in $(BUDGET_SLICE_SDC)"; exit 1; }
	@$(MAKE) --no-print-directory budget-views-func_slow BUDGET_DIR=$(BUDGET_BAD_DIR) \
	  BUDGET_SLICE_SDC=$(BUDGET_BAD_DIR)/tight.sdc BUDGET_THREADS=$$(( $(BUDGET_JOBS) * $(BUDGET_THREADS) ))
	@$(BUDGET_JUDGE) --dir $(BUDGET_BAD_DIR) --modes func --corners slow --source views \
	  --report $(BUDGET_BAD_DIR)/views.rpt > $(BUDGET_BAD_DIR)/tight.out 2>&1; status=$$?; \
	  grep -E "rst_n in|^FAIL|^PASS" $(BUDGET_BAD_DIR)/tight.out; \
	  test $$status -ne 0 \
	  && test $$(grep -cE "u_slice[0-7] +rst_n in .* $(BUDGET_BAD_RESET) +-[0-9.]+ .*MISS" $(BUDGET_BAD_DIR)/views.rpt) -eq 8 \
	  && echo "PASS: slice-budgets-bad, the missing sessions and the tightened rst_n budget in all eight slices were caught" \
	  || { echo "FAIL: slice-budgets-bad, the tightened rst_n budget was not caught in every slice"; exit 1; }
