# Bump feed points of the top

POWER_DIR     = $(BUILD)/power
POWER_DEF    ?= $(TOP_DIR)/floorplan.def
POWER_SOURCES = signoff/$(TOP).power.toml
BUMP_SOURCES  = python3 scripts/bump_sources.py

.PHONY: power-sources power-sources-check power-sources-bad

# Regenerate the committed feed points from the floorplan's grid
power-sources:
	$(BUMP_SOURCES) --def $(POWER_DEF) --out $(POWER_SOURCES)

# Fail if the committed feed points are not those of the grid
power-sources-check:
	@mkdir -p $(POWER_DIR)
	@$(BUMP_SOURCES) --def $(POWER_DEF) --out $(POWER_DIR)/$(TOP).power.toml
	@diff -u $(POWER_SOURCES) $(POWER_DIR)/$(TOP).power.toml > $(POWER_DIR)/check.diff; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then echo "power-sources-check: $(POWER_SOURCES) matches $(POWER_DEF)"; \
	  elif [ $$status -eq 1 ]; then head -20 $(POWER_DIR)/check.diff; \
	    echo "power-sources-check: FAIL $(POWER_SOURCES) differs from $(POWER_DEF), run make power-sources"; exit 1; \
	  else echo "power-sources-check: FAIL diff could not compare the files"; exit 1; fi

# Show the check failing on a grid with the three VSS straps on M9 under one bump column removed
# The straps at x 72.5, 77.9 and 83.3 um lie under the VSS bumps of the second column (x 76.55 um),
# so those bumps lose their feed points and the regenerated table must differ from the committed one.
POWER_BAD_DEF = $(POWER_DIR)/bad/floorplan.def

power-sources-bad:
	@mkdir -p $(POWER_DIR)/bad
	@awk '/^ *- VSS /{net = 1} /^ *- VDD /{net = 0} !(net && / NEW M9 [0-9]+ \+ SHAPE STRIPE \( (72500|77900|83300) /)' \
	  $(POWER_DEF) > $(POWER_BAD_DEF)
	@test $$(( $$(wc -l < $(POWER_DEF)) - $$(wc -l < $(POWER_BAD_DEF)) )) -eq 3 || \
	  { echo "power-sources-bad: the VSS straps at x 72.5, 77.9 and 83.3 um were not found once each"; exit 1; }
	@echo "power-sources-check on $(POWER_BAD_DEF), which must fail"
	@$(MAKE) --no-print-directory power-sources-check POWER_DEF=$(POWER_BAD_DEF) POWER_DIR=$(POWER_DIR)/bad \
	  > $(POWER_DIR)/bad/check.log 2>&1; \
	  status=$$?; cat $(POWER_DIR)/bad/check.log; \
	  test $$status -ne 0 || { echo "power-sources-check did not fail"; exit 1; }
	@grep -q "bump at (76.55, .*) has no VSS strap under its pad" $(POWER_DIR)/bad/check.log || \
	  { echo "power-sources-bad: the bumps over the removed strap were not reported"; exit 1; }
	@grep -q "FAIL $(POWER_SOURCES) differs" $(POWER_DIR)/bad/check.log || \
	  { echo "power-sources-bad: the check failed for another reason"; exit 1; }
	@echo "power-sources-check failed on the bad grid as expected"
