# Gate-level simulation command

# Netlists run from X with the kit's cell models and no timing. The script fills in
# the file list and the top module.
GATE_SIM_THREADS ?= 4
GATE_SIM_RUN = $(SIM) $(SIM_OPTS) -nospecify --timescale 1ns/1ps --seed 1 \
  --threads $(GATE_SIM_THREADS) --build-threads $(GATE_SIM_THREADS) -f {files} --top {top}
