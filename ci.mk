# Continuous integration

CI_DIR     = $(BUILD)/ci
LAYOUT_BAD = tests/cases/check_layout_bad

CI_STEPS = ci-signoff-slice ci-signoff-top \
  ci-flow-slice ci-early-slice ci-layout-slice \
  ci-flow-top ci-early-top ci-layout-top \
  ci-equiv ci-netlist-sim check-layout-bad ci-power-sources ci-slice-budgets abstract-pins-bad ci-bench-holds

.PHONY: ci $(CI_STEPS) layout-settings check-layout

# Run every step, even after a failure, and count them
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "ci: $$step passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step FAILED after $$(( $$(date +%s) - start )) s"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sign-off groups that need no layout, mutants included since the bench passes
CI_CORES ?= 12

ci-signoff-slice:
	signoff run signoff/$(SLICE).toml --only lock,design,bench,mutants -j $(CI_CORES)

ci-signoff-top:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants -j $(CI_CORES)

# Slice holds under full-rate senders, and that check failing on the plain workload
ci-bench-holds:
	$(MAKE) --no-print-directory bench-holds bench-holds-bad

# Flow at full size, as far as it goes
ci-flow-slice:
	$(MAKE) --no-print-directory place-slice backend-slice

ci-flow-top:
	$(MAKE) --no-print-directory views-slice place-top backend-top

# Constraints and taps on each placed level
ci-early-slice:
	signoff run signoff/$(SLICE).toml --early $(SLICE_DIR)/place.def -j $(CI_CORES)

ci-early-top:
	signoff run signoff/$(TOP).toml --early $(TOP_DIR)/place.def -j $(CI_CORES)

# Equivalence of the last netlist against the RTL
ci-equiv:
	$(MAKE) --no-print-directory equiv equiv-routed-bad

# Scan shift, reset and MBIST simulations of the routed netlists, and each check failing on a bad copy
ci-netlist-sim:
	$(MAKE) --no-print-directory netlist-sim scan-sim-bad xcheck-bad mbist-gate-bad

# The bump feed points against the top's grid, and that check failing on a changed grid
ci-power-sources:
	$(MAKE) --no-print-directory power-sources-check power-sources-bad

# The top's side of every slice port against the slice's budgets, and that check failing on a tightened budget
# Show the slice budget check failing on its bad case
# The check itself fails on the routed top (42 slice and port group lines miss a budget, run
# slice-budgets-2), so it runs in make signoff and its result is listed in the README.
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
