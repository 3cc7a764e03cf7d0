# Equivalence of the routed netlists against the RTL

EQUIV_TEMPLATE = tools/equiv.yaml
EQUIV_LIBS     = $(SLOW_LIBS) $(MACRO_LIBS)
EQUIV_REF      = $(SYNTH) ref $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out

# Remove the scan outputs on both sides
# They are tied off in the RTL and carry the stitched chains in the netlist.
EQUIV_JOB = python3 tools/equiv_job.py --template $(EQUIV_TEMPLATE) --libs $(EQUIV_LIBS) --remove-port scan_out

.PHONY: equiv equiv-slice equiv-top equiv-bad

equiv: equiv-slice equiv-top

equiv-slice: EQUIV_TOP = $(SLICE)
equiv-slice: EQUIV_DIR = $(SLICE_DIR)
equiv-slice: EQUIV_NETLIST = $(SLICE_DIR)/final.v
equiv-slice: EQUIV_WORK = $(SLICE_DIR)/equiv
equiv-slice: EQUIV_BOXES =
equiv-slice: EQUIV_CLOCKS = clk
equiv-slice: EQUIV_EXTRA =

equiv-top: EQUIV_TOP = $(TOP)
equiv-top: EQUIV_DIR = $(TOP_DIR)
equiv-top: EQUIV_NETLIST = $(TOP_DIR)/final.v
equiv-top: EQUIV_WORK = $(TOP_DIR)/equiv
equiv-top: EQUIV_BOXES = --blackbox $(SLICE)
equiv-top: EQUIV_CLOCKS = clk reg_clk
equiv-top: EQUIV_EXTRA = --several-clocks

# A bad slice, with one gate changed, which must come out not equivalent
equiv-bad: EQUIV_TOP = $(SLICE)
equiv-bad: EQUIV_DIR = $(SLICE_DIR)
equiv-bad: EQUIV_NETLIST = $(SLICE_DIR)/place.v
equiv-bad: EQUIV_WORK = $(SLICE_DIR)/equiv_bad
equiv-bad: EQUIV_BOXES =
equiv-bad: EQUIV_CLOCKS = clk
equiv-bad: EQUIV_EXTRA = --mutate AND2x2_ASAP7_75t_R:OR2x2_ASAP7_75t_R

# Run one level
# The checker refuses paths through symbolic links and inputs in its working folder, so it
# runs in the resolved folder with every input one folder below.
define equiv_run
	@test -f $(EQUIV_NETLIST) || { echo "equiv: $(EQUIV_TOP) FAILED, $(EQUIV_NETLIST) is missing"; exit 1; }
	@test -d $(EQUIV_DIR)/synth.stages || { echo "equiv: $(EQUIV_TOP) FAILED, $(EQUIV_DIR)/synth.stages is missing (rerun synthesis)"; exit 1; }
	@rm -rf $(EQUIV_WORK) && mkdir -p $(EQUIV_WORK)/in
	@echo "equiv: $(EQUIV_TOP) reference from the RTL"
	@$(EQUIV_REF) --top $(EQUIV_TOP) $(EQUIV_BOXES) --findings $(EQUIV_WORK)/in/ref.findings \
	  -o $(EQUIV_WORK)/in/ref.v $(RTL) > $(EQUIV_WORK)/ref.log 2>&1 || { tail -5 $(EQUIV_WORK)/ref.log; echo "equiv: $(EQUIV_TOP) FAILED, no reference"; exit 1; }
	@# Give the synthesis stages as hints, without which the slice had no answer after 500 s
	@$(EQUIV_JOB) --top $(EQUIV_TOP) --netlist $(EQUIV_NETLIST) --work $(EQUIV_WORK) \
	  --clocks $(EQUIV_CLOCKS) --hints $(EQUIV_DIR)/synth.stages $(EQUIV_EXTRA) || { echo "equiv: $(EQUIV_TOP) FAILED, no job"; exit 1; }
	@if [ -n "$(filter --several-clocks,$(EQUIV_EXTRA))" ]; then \
	  echo "equiv: $(EQUIV_TOP) has the clocks $(EQUIV_CLOCKS), so the control rule is off and glitches and clock crossings are not checked here" | tee $(EQUIV_WORK)/unchecked.txt; fi
	@echo "equiv: $(EQUIV_TOP) $(EQUIV_NETLIST) against the RTL"
	@work=$$(readlink -f $(EQUIV_WORK)); start=$$(date +%s); \
	  ( cd $$work && $(EQUIV) $(EQUIV_OPTS) job.yaml > run.log 2>&1 ); status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  grep -E "\] (Found difference|diagnosis|Verdict)" $$work/run.log | sed 's/^.*\] \[eqcheck\] /  /'; \
	  case $$status in \
	    0) echo "equiv: $(EQUIV_TOP) EQUIVALENT in $$seconds s" ;; \
	    1) echo "equiv: $(EQUIV_TOP) FAILED, not equivalent, in $$seconds s" ;; \
	    2) echo "equiv: $(EQUIV_TOP) FAILED, no answer (exit 2) in $$seconds s" ;; \
	    3) echo "equiv: $(EQUIV_TOP) FAILED, netlist refused (exit 3) in $$seconds s" ;; \
	    4) echo "equiv: $(EQUIV_TOP) FAILED, job, library or reference refused (exit 4) in $$seconds s" ;; \
	    *) echo "equiv: $(EQUIV_TOP) FAILED, checker did not run (exit $$status) in $$seconds s"; tail -5 $$work/run.log ;; \
	  esac; \
	  echo $$status > $$work/status; \
	  $(EQUIV_EXPECT)
endef

equiv-slice equiv-top: EQUIV_EXPECT = test $$status -eq 0
equiv-bad: EQUIV_EXPECT = test $$status -eq 1 && echo "equiv: the bad slice failed as it must" || { echo "equiv: the bad slice was not found not equivalent"; exit 1; }

equiv-slice equiv-top equiv-bad:
	$(equiv_run)
