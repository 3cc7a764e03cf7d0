# Bench runs with a probe inside the unit

include tools/bench_sim.mk

BENCH_DIR        ?= $(BUILD)/bench
BENCH_MODELS     ?= models/fakeram7_faults.sv models/fakeram7_model.sv models/fakeram7_128x64.sv models/fakeram7_64x256.sv
BENCH_CELL_MODEL ?= $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_FILES       = tb/opstage_tb.sv tb/opstage_hold_probe.sv $(BENCH_MODELS) $(BENCH_CELL_MODEL) $(RTL)

# The run whose holds are counted
HOLD_TEST ?= holds

.PHONY: bench-holds bench-holds-bad

# Run the bench with the hold probe bound in. It passes on BENCH PASS with every
# hold kind seen to rise while its sender had a beat taken in each of the last
# four cycles.
bench-holds:
	@mkdir -p $(BENCH_DIR)
	@echo "bench-holds: +test=$(HOLD_TEST) with the hold probe"
	@log=$(BENCH_DIR)/holds_$(HOLD_TEST).log; \
	$(BENCH_SIM_RUN) $(BENCH_FILES) --top opstage_tb +test=$(HOLD_TEST) > $$log 2>&1; status=$$?; \
	grep -E '^(\[|probe:|HOLDS|BENCH)' $$log; \
	counts=$$(awk '$$1 == "HOLDS" { print $$8, $$10, $$12 }' $$log); \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $$log; then \
	  echo "FAIL: bench-holds: the bench did not pass (exit $$status), see $$log"; exit 1; \
	fi; \
	if [ -z "$$counts" ] || echo $$counts | awk '{ exit !($$1 == 0 || $$2 == 0 || $$3 == 0) }'; then \
	  echo "FAIL: bench-holds: streaming rises of acc_hold, op_hold_a, op_hold_b: $${counts:-none reported}"; exit 1; \
	fi; \
	echo "PASS: bench-holds: streaming rises of acc_hold, op_hold_a, op_hold_b: $$counts"

# The plain workload never stops an output, so no hold rises and the check must fail
bench-holds-bad:
	@mkdir -p $(BENCH_DIR)
	@if $(MAKE) --no-print-directory bench-holds HOLD_TEST=workload > $(BENCH_DIR)/holds_bad.out 2>&1; then \
	  cat $(BENCH_DIR)/holds_bad.out; echo "FAIL: bench-holds-bad: the hold check passed on the workload"; exit 1; \
	fi; \
	grep '^FAIL' $(BENCH_DIR)/holds_bad.out; echo "PASS: bench-holds-bad: the hold check fails on the workload"
