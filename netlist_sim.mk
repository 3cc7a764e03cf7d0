# Simulation of the routed netlists

include tools/gate_sim.mk

# Take the top's placed netlist until the top is routed. Chains are stitched after the first
# placement and kept through routing, so the placement logs give their lengths in both netlists.
GATE_DIR           ?= $(BUILD)/gatesim
GATE_SLICE_NETLIST ?= $(SLICE_DIR)/final.v
GATE_TOP_NETLIST   ?= $(firstword $(wildcard $(TOP_DIR)/final.v) $(TOP_DIR)/place.v)
GATE_KIT_MODELS    ?= $(PLATFORM_DIR)/verilog/stdcell
GATE_MODELS        ?= models/fakeram7_faults.sv models/fakeram7_model.sv models/fakeram7_128x64.sv models/fakeram7_64x256.sv

# Stuck-at-1 fault of the second MBIST run: slice, macro, word, bit
MBIST_FAULT ?= 3,5,37,11

GATE_SIM = python3 scripts/gate_sim.py --sim '$(GATE_SIM_RUN)' --kit $(GATE_KIT_MODELS) \
  --models $(GATE_MODELS) \
  --slice-netlist $(GATE_SLICE_NETLIST) --slice-log $(SLICE_DIR)/place.log \
  --top-netlist $(GATE_TOP_NETLIST) --top-log $(TOP_DIR)/place.log --work $(GATE_DIR) \
  --slice-chains $(SLICE_SCAN_CHAINS) --top-chains $(TOP_SCAN_CHAINS)

.PHONY: netlist-sim scan-sim xcheck mbist-gate scan-sim-bad xcheck-bad mbist-gate-bad

netlist-sim: scan-sim xcheck mbist-gate

# Shift every chain of the slice alone, then of the top with eight slices
scan-sim:
	@$(GATE_SIM) scan --level slice
	@$(GATE_SIM) scan --level top
	@echo "PASS: scan-sim"

# Check the control outputs after both resets, from an unknown start
xcheck:
	@$(GATE_SIM) xcheck

# Run the march on all 96 macros, clean and with one planted fault
mbist-gate:
	@$(GATE_SIM) mbist --fault $(MBIST_FAULT)

$(GATE_DIR):
	@mkdir -p $@

# Show each check failing on a bad input
# The scan copy skips one flop of a slice chain. The reset copy drives op_in_ready
# to X. The MBIST run plants a fault in macro 5 and expects it in macro 6.
scan-sim-bad: | $(GATE_DIR)
	@$(GATE_SIM) scan --level slice --bad > $(GATE_DIR)/scan_bad.out 2>&1; status=$$?; \
	  cat $(GATE_DIR)/scan_bad.out; \
	  test $$status -ne 0 && grep -q "^SCAN ERROR\|scan: SCAN ERROR" $(GATE_DIR)/scan_bad.out \
	  && echo "PASS: scan-sim-bad, the shift check failed on the bad netlist" \
	  || { echo "FAIL: scan-sim-bad, the shift check did not fail"; exit 1; }

xcheck-bad: | $(GATE_DIR)
	@$(GATE_SIM) xcheck --bad op_in_ready > $(GATE_DIR)/xcheck_bad.out 2>&1; status=$$?; \
	  cat $(GATE_DIR)/xcheck_bad.out; \
	  test $$status -ne 0 && grep -q "after reset op_in_ready unknown in [1-9]" $(GATE_DIR)/xcheck_bad.out \
	  && echo "PASS: xcheck-bad, op_in_ready found unknown" \
	  || { echo "FAIL: xcheck-bad, op_in_ready not found unknown"; exit 1; }

mbist-gate-bad: | $(GATE_DIR)
	@$(GATE_SIM) mbist --fault $(MBIST_FAULT) --bad 6 > $(GATE_DIR)/mbist_bad.out 2>&1; status=$$?; \
	  cat $(GATE_DIR)/mbist_bad.out; \
	  test $$status -ne 0 && grep -q "planted fault read back" $(GATE_DIR)/mbist_bad.out \
	  && echo "PASS: mbist-gate-bad, the fault was read back from its own macro and the wrong expectation failed" \
	  || { echo "FAIL: mbist-gate-bad, the wrong expectation was not caught"; exit 1; }
