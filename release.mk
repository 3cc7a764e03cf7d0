# Release: both levels rebuilt, signed off and checked by the project's own scripts

RELEASE_DIR = $(BUILD)/release

# Cores and recording of each sign-off run
# The whole runs write their figures to runs/signoff.csv, which is committed with the run's
# record. Give SIGNOFF_RECORD= to have the record check compare the run with that file instead.
SIGNOFF_CORES  ?= 8
SIGNOFF_RECORD ?= --record

RELEASE_LAYOUT_STEPS  = release-layout-slice release-layout-top
RELEASE_SIGNOFF_STEPS = release-signoff-slice release-signoff-top
RELEASE_SCRIPT_STEPS ?= flat-timing scan-sim xcheck mbist-gate slice-budgets check-layout

RELEASE_SUMMARY = python3 scripts/release_summary.py --flat-summary $(FLAT_DIR)/summary.txt \
  --mbist-cycles 20000 --pending signoff/pending

# A dry run (make -n) still runs the loop, whose sub-makes only print, so it keeps its logs apart
RELEASE_DRY_RUN = $(if $(findstring n,$(firstword -$(MAKEFLAGS))),/dry-run)

.PHONY: signoff signoff-scripts signoff-bad $(RELEASE_LAYOUT_STEPS) $(RELEASE_SIGNOFF_STEPS)

# Run every step, even after a failure, then sum up
# Arguments: the steps, the name of the run, which names its folder of logs.
define release_run
	@rm -rf $(RELEASE_DIR)/$(2)
	@+mkdir -p $(RELEASE_DIR)/$(2)$(RELEASE_DRY_RUN); set -o pipefail; for step in $(1); do \
	  echo "$(2): $$step"; start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$step 2>&1 | tee $(RELEASE_DIR)/$(2)$(RELEASE_DRY_RUN)/$$step.log; status=$$?; \
	  echo "$$status $$(( $$(date +%s) - start ))" > $(RELEASE_DIR)/$(2)$(RELEASE_DRY_RUN)/$$step.status; \
	  echo "$(2): $$step $$(test $$status -eq 0 && echo passed || echo FAILED) after $$(( $$(date +%s) - start )) s"; \
	done
	@$(if $(RELEASE_DRY_RUN),echo "$(2): dry run without a summary",$(RELEASE_SUMMARY) --dir $(RELEASE_DIR)/$(2) --name $(2) --steps $(1))
endef

# Rebuild both levels from their sources, sign each off, then run the project's own checks
signoff:
	$(call release_run,$(RELEASE_LAYOUT_STEPS) $(RELEASE_SIGNOFF_STEPS) $(RELEASE_SCRIPT_STEPS),signoff)

# The project's own checks alone, on the layouts in the build folder
signoff-scripts:
	$(call release_run,$(RELEASE_SCRIPT_STEPS),signoff-scripts)

# Build each level to GDS, the routed repair included
# The stamps record the thread count and the router's result depends on it, so a release builds
# with the layout's own count, whatever THREADS the caller gives.
release-layout-slice:
	@$(MAKE) --no-print-directory THREADS=$(LAYOUT_THREADS) gds-slice views-slice
	@grep -h -E "^route: extracted|^gds: .* written" $(SLICE_DIR)/final.log $(SLICE_DIR)/gds.log

release-layout-top:
	@$(MAKE) --no-print-directory THREADS=$(LAYOUT_THREADS) gds-top
	@grep -h -E "^route: extracted|^gds: .* written" $(TOP_DIR)/final.log $(TOP_DIR)/gds.log

# Sign off each level whole, the slice first, since the top's levels check reads its run
# Only SIGNOFF PASS passes here. OPEN and PARTIAL exit 0 but are not signed off.
release-signoff-slice release-signoff-top: release-signoff-%:
	@mkdir -p $(RELEASE_DIR)
	@set -o pipefail; signoff run signoff/$(if $(filter slice,$*),$(SLICE),$(TOP)).toml \
	  --out $(BUILD)/signoff/$(if $(filter slice,$*),$(SLICE),$(TOP)) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) \
	  2>&1 | tee $(RELEASE_DIR)/signoff_$*.out
	@grep "^SIGNOFF " $(RELEASE_DIR)/signoff_$*.out | tail -1 | grep -q "^SIGNOFF PASS"

# Show the summary failing when one step fails
# The flat timing is pointed at a slice SPEF that does not exist, which it must report, while
# the layout check after it still runs and passes.
RELEASE_BAD_DIR = $(RELEASE_DIR)/bad

signoff-bad:
	@rm -rf $(RELEASE_BAD_DIR)
	@mkdir -p $(RELEASE_BAD_DIR)
	@$(MAKE) --no-print-directory signoff-scripts RELEASE_DIR=$(RELEASE_BAD_DIR)/run \
	  RELEASE_SCRIPT_STEPS="flat-timing check-layout" FLAT_DIR=$(RELEASE_BAD_DIR)/flat \
	  SLICE_SPEF=$(RELEASE_BAD_DIR)/missing.spef > $(RELEASE_BAD_DIR)/run.out 2>&1; \
	  status=$$?; sed -n '/^signoff-scripts: summary/,$$p' $(RELEASE_BAD_DIR)/run.out; \
	  test $$status -ne 0 \
	  && grep -q "^FAIL  flat-timing .*missing" $(RELEASE_BAD_DIR)/run/signoff-scripts/summary.txt \
	  && grep -q "^PASS  check-layout " $(RELEASE_BAD_DIR)/run/signoff-scripts/summary.txt \
	  && tail -1 $(RELEASE_BAD_DIR)/run/signoff-scripts/summary.txt | grep -q "^FAIL: signoff-scripts, 1 of 2 steps passed" \
	  || { echo "FAIL: signoff-bad, the summary did not fail on the flat timing alone"; exit 1; }
	@echo "PASS: signoff-bad, the summary failed on the flat timing and still ran the layout check"
