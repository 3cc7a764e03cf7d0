# Continuous integration

CI_DIR     = $(BUILD)/ci
LAYOUT_BAD = tests/cases/check_layout_bad

CI_STEPS = ci-signoff-slice ci-signoff-top \
  ci-flow-slice ci-early-slice ci-layout-slice \
  ci-place-top ci-backend-top ci-early-top ci-layout-top \
  ci-equiv ci-netlist-sim check-layout-bad ci-power-sources ci-slice-budgets abstract-pins-bad \
  ci-bench-holds

CI_LOGS = $(CI_STEPS:%=$(CI_DIR)/%.log)

# Cores of the sign-off runs
# An early run times three modes at three corners and then audits each mode's exceptions at the
# slow corner. The top's audits take 13 to 15 minutes each and most of its early run, the
# longest step. They ran one at a time at 3 cores and two at once at 4, so that run gets 6, room
# for all three, and the other sign-off runs get 4. With the flow's 8 threads that makes 18, but
# the flow keeps about 3 cores busy (its router spent 2:12 of CPU in 45 s on 8 threads).
CI_CORES       ?= 4
CI_EARLY_CORES ?= 6

# Steps at a time: the flow, two sign-off runs, and the short checks
CI_JOBS = 5

.PHONY: ci $(CI_STEPS) layout-settings check-layout

# Run every step, even after a failure, side by side where their inputs allow, and count them
ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_LOGS) $(CI_STEPS:%=$(CI_DIR)/%.result)
	@$(MAKE) --no-print-directory -j$(CI_JOBS) $(CI_LOGS) || echo "ci: the steps' make stopped early"
	@passed=0; failed=0; \
	echo "ci: step results, logs in $(CI_DIR)"; \
	for step in $(CI_STEPS); do \
	  if read result seconds 2> /dev/null < $(CI_DIR)/$$step.result && [ "$$result" = passed ]; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); result=$${result:-FAILED}; seconds=$${seconds:--}; \
	  fi; \
	  printf 'ci:   %-18s %-7s %5s s\n' $$step $$result $$seconds; \
	  unset result seconds; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Run one step into its own log, and show the log's end if it fails
# The result goes to a file beside the log, and the rule itself never fails, so that every
# step still runs.
$(CI_LOGS): $(CI_DIR)/%.log:
	@echo "ci: $* started"
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory CI_STEP=$* $* > $@ 2>&1; then result=passed; else result=FAILED; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$result $$seconds" > $(CI_DIR)/$*.result; \
	if [ $$result = passed ]; then \
	  echo "ci: $* passed in $$seconds s"; \
	else \
	  report=$$(echo "ci: $* FAILED after $$seconds s, end of $@:"; tail -30 $@ | sed 's/^/ci: | /'); \
	  echo "$$report"; \
	fi

# Keep a step's own stages in order
# Its make would otherwise take free job slots and run layout stages side by side.
ifdef CI_STEP
.NOTPARALLEL:
endif

# Order of the steps
# The flow is one lane: the slice, then the top, and then equivalence and the netlist simulations
# side by side at 4 threads each. The top's early run starts as soon as the top is placed, in a
# lane of its own. The slice's bench and mutants, its early run and the top's bench and mutants
# form a third lane. The short checks start as soon as their inputs exist.
$(CI_DIR)/ci-place-top.log:   | $(CI_DIR)/ci-flow-slice.log
$(CI_DIR)/ci-backend-top.log: | $(CI_DIR)/ci-place-top.log
$(CI_DIR)/ci-equiv.log:       | $(CI_DIR)/ci-backend-top.log
$(CI_DIR)/ci-netlist-sim.log: | $(CI_DIR)/ci-backend-top.log

$(CI_DIR)/ci-early-top.log: | $(CI_DIR)/ci-place-top.log

$(CI_DIR)/ci-early-slice.log: | $(CI_DIR)/ci-signoff-slice.log $(CI_DIR)/ci-flow-slice.log
$(CI_DIR)/ci-signoff-top.log: | $(CI_DIR)/ci-early-slice.log

$(CI_DIR)/ci-layout-slice.log:  | $(CI_DIR)/ci-flow-slice.log
$(CI_DIR)/ci-layout-top.log:    | $(CI_DIR)/ci-place-top.log
$(CI_DIR)/ci-power-sources.log: | $(CI_DIR)/ci-place-top.log
$(CI_DIR)/ci-slice-budgets.log: | $(CI_DIR)/ci-backend-top.log

# Sign-off groups that need no layout: mutants since the bench passes, coverage since RTL freeze
ci-signoff-slice:
	signoff run signoff/$(SLICE).toml --only lock,design,bench,mutants,coverage -j $(CI_CORES)

ci-signoff-top:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage -j $(CI_CORES)

# Slice holds under full-rate senders, and that check failing on the plain workload
ci-bench-holds:
	$(MAKE) --no-print-directory bench-holds bench-holds-bad

# Flow at full size, as far as it goes
ci-flow-slice:
	$(MAKE) --no-print-directory place-slice backend-slice

ci-place-top:
	$(MAKE) --no-print-directory views-slice place-top

ci-backend-top:
	$(MAKE) --no-print-directory backend-top

# Constraints and taps on each placed level
ci-early-slice:
	signoff run signoff/$(SLICE).toml --early $(SLICE_DIR)/place.def -j $(CI_CORES)

ci-early-top:
	signoff run signoff/$(TOP).toml --early $(TOP_DIR)/place.def -j $(CI_EARLY_CORES)

# Equivalence of the last netlist against the RTL
ci-equiv:
	$(MAKE) --no-print-directory equiv equiv-routed-bad

# Scan shift, reset and MBIST simulations of the routed netlists, and each check failing on a bad copy
ci-netlist-sim:
	$(MAKE) --no-print-directory netlist-sim scan-sim-bad xcheck-bad mbist-gate-bad

# The bump feed points against the top's grid, and that check failing on a changed grid
ci-power-sources:
	$(MAKE) --no-print-directory power-sources-check power-sources-bad

# Show the slice budget check failing on its bad case
# The check itself fails on the routed top (58 slice and port group lines miss a budget, run
# signoff-scripts-1), so it runs in make signoff and its result is listed in the README.
ci-slice-budgets:
	$(MAKE) --no-print-directory slice-budgets-bad

# Floorplan and scan targets on each placed level
layout-settings:
	@mkdir -p $(CI_DIR)
	@printf '%s\n' $(SLICE_PNR_ENV) > $(CI_DIR)/$(SLICE).settings
	@printf '%s\n' $(TOP_PNR_ENV) > $(CI_DIR)/$(TOP).settings

ci-layout-slice: layout-settings
	FLOW_HOME=$(FLOW_HOME) python3 scripts/check_layout.py --def $(SLICE_DIR)/place.def --settings $(CI_DIR)/$(SLICE).settings --pending signoff/pending

ci-layout-top: layout-settings
	FLOW_HOME=$(FLOW_HOME) python3 scripts/check_layout.py --def $(TOP_DIR)/place.def --settings $(CI_DIR)/$(TOP).settings --pending signoff/pending

check-layout: ci-layout-slice ci-layout-top

# Show the layout check failing on a bad slice
# The case turns an A bank, moves a pin to the wrong edge and strings 301 flops on one chain,
# and the check must name all three.
check-layout-bad:
	@echo "check_layout on $(LAYOUT_BAD), which must fail"
	@mkdir -p $(CI_DIR)
	@FLOW_HOME=$(FLOW_HOME) python3 scripts/check_layout.py --def $(LAYOUT_BAD)/opstage_slice.def \
	  --settings $(LAYOUT_BAD)/settings --floorplan $(LAYOUT_BAD)/floorplan.tcl \
	  > $(CI_DIR)/check_layout_bad.log 2>&1; \
	  status=$$?; cat $(CI_DIR)/check_layout_bad.log; \
	  test $$status -eq 1 || { echo "check_layout did not fail"; exit 1; }
	@for name in "macro orientation" "pin sides" "scan chains"; do \
	  grep -q "FAIL $$name" $(CI_DIR)/check_layout_bad.log || { echo "check_layout missed: $$name"; exit 1; }; \
	done
	@echo "check_layout failed on the bad case as expected"
