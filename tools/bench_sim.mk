# Simulator command for bench runs outside sign-off

# The RTL's assertions see resets still unknown at the first edge in a four-state
# run, so registers start at 0. The command is followed by the files, the top and
# the plusargs.
BENCH_SIM_THREADS ?= 4
BENCH_SIM_RUN = $(SIM) $(SIM_OPTS) --timescale 1ns/1ps --seed 1 --x-initial 0 \
  --threads $(BENCH_SIM_THREADS) --build-threads $(BENCH_SIM_THREADS)
