# Equivalence of the routed netlists against the RTL

EQUIV_TEMPLATE = tools/equiv.yaml
EQUIV_LIBS     = $(SLOW_LIBS) $(MACRO_LIBS)
EQUIV_REF      = $(SYNTH) ref $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out

# Remove the scan outputs on both sides
# They are tied off in the RTL and carry the stitched chains in the netlist.
EQUIV_JOB = python3 tools/equiv_job.py --template $(EQUIV_TEMPLATE) --libs $(EQUIV_LIBS) --remove-port scan_out

.PHONY: equiv equiv-slice equiv-top equiv-top-placed equiv-top-routed equiv-bad equiv-routed-bad

equiv: equiv-slice equiv-top

# The top in two steps: its placed netlist against the RTL, then its routed netlist against the
# placed one, register by register. Proved in one step against the RTL, the routed top gave no
# answer in 846 s: the clock tree's copies of clock gates left the 4,777 registers behind them
# without a partner among the RTL's unnamed array registers, which the placed netlist names.
equiv-top: equiv-top-placed equiv-top-routed

equiv-slice: EQUIV_TOP = $(SLICE)
equiv-slice: EQUIV_DIR = $(SLICE_DIR)
equiv-slice: EQUIV_NETLIST = $(SLICE_DIR)/final.v
equiv-slice: EQUIV_WORK = $(SLICE_DIR)/equiv
equiv-slice: EQUIV_BOXES =
equiv-slice: EQUIV_CLOCKS = clk
equiv-slice: EQUIV_EXTRA =

equiv-top-placed: EQUIV_TOP = $(TOP)
equiv-top-placed: EQUIV_DIR = $(TOP_DIR)
equiv-top-placed: EQUIV_NETLIST = $(TOP_DIR)/place.v
equiv-top-placed: EQUIV_WORK = $(TOP_DIR)/equiv
equiv-top-placed: EQUIV_BOXES = --blackbox $(SLICE)
equiv-top-placed: EQUIV_CLOCKS = clk reg_clk
equiv-top-placed: EQUIV_EXTRA = --several-clocks

# The routed top against the placed one; the placed step writes the box declarations
# equiv-routed-bad changes one gate of the routed top, which must then come out different.
EQUIV_AGAINST_PLACED = --several-clocks --golden-netlist $(TOP_DIR)/place.v --boxes $(TOP_DIR)/equiv/in/ref.v.boxes
equiv-top-routed equiv-routed-bad: equiv-top-placed
equiv-top-routed equiv-routed-bad: EQUIV_TOP = $(TOP)
equiv-top-routed equiv-routed-bad: EQUIV_DIR = $(TOP_DIR)
equiv-top-routed equiv-routed-bad: EQUIV_NETLIST = $(TOP_DIR)/final.v
equiv-top-routed equiv-routed-bad: EQUIV_CLOCKS = clk reg_clk
equiv-top-routed: EQUIV_WORK = $(TOP_DIR)/equiv_routed
equiv-top-routed: EQUIV_EXTRA = $(EQUIV_AGAINST_PLACED)
equiv-routed-bad: EQUIV_WORK = $(TOP_DIR)/equiv_routed_bad
equiv-routed-bad: EQUIV_EXTRA = $(EQUIV_AGAINST_PLACED) --mutate AND2x2_ASAP7_75t_R:OR2x2_ASAP7_75t_R

# A bad slice, with one gate changed, which must come out not equivalent
equiv-bad: EQUIV_TOP = $(SLICE)
equiv-bad: EQUIV_DIR = $(SLICE_DIR)
equiv-bad: EQUIV_NETLIST = $(SLICE_DIR)/place.v
equiv-bad: EQUIV_WORK = $(SLICE_DIR)/equiv_bad
equiv-bad: EQUIV_BOXES =
equiv-bad: EQUIV_CLOCKS = clk
equiv-bad: EQUIV_EXTRA = --mutate AND2x2_ASAP7_75t_R:OR2x2_ASAP7_75t_R

# Run the checker on the job in the working folder and judge its exit
# The checker refuses paths through symbolic links and inputs in its working folder, so it
# runs in the resolved folder with every input one folder below.
define equiv_check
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

# Run one level against the RTL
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
	$(equiv_check)
endef

# Run the routed top against the placed one
define equiv_netlists_run
	@test -f $(EQUIV_NETLIST) || { echo "equiv: $(EQUIV_TOP) FAILED, $(EQUIV_NETLIST) is missing"; exit 1; }
	@rm -rf $(EQUIV_WORK) && mkdir -p $(EQUIV_WORK)/in
	@python3 tools/equiv_job.py --template tools/equiv_netlists.yaml --libs $(EQUIV_LIBS) --remove-port scan_out \
	  --top $(EQUIV_TOP) --netlist $(EQUIV_NETLIST) --work $(EQUIV_WORK) --clocks $(EQUIV_CLOCKS) $(EQUIV_EXTRA) \
	  || { echo "equiv: $(EQUIV_TOP) FAILED, no job"; exit 1; }
	@echo "equiv: $(EQUIV_TOP) $(EQUIV_NETLIST) against $(TOP_DIR)/place.v, register by register"
	$(equiv_check)
endef

equiv-slice equiv-top-placed equiv-top-routed: EQUIV_EXPECT = test $$status -eq 0
equiv-bad: EQUIV_EXPECT = test $$status -eq 1 && echo "equiv: the bad slice failed as it must" || { echo "equiv: the bad slice was not found not equivalent"; exit 1; }
# The changed gate comes out as a difference at a register's data, given as exit 1 or, where the
# checker cannot also pair the registers that it reaches, exit 2 naming the difference
equiv-routed-bad: EQUIV_EXPECT = { test $$status -eq 1 || { test $$status -eq 2 && grep -q "differ" $$work/run.log; }; } \
  && echo "equiv: the bad routed top failed as it must" || { echo "equiv: the bad routed top was not found different"; exit 1; }

equiv-slice equiv-top-placed equiv-bad:
	$(equiv_run)

equiv-top-routed equiv-routed-bad:
	$(equiv_netlists_run)
