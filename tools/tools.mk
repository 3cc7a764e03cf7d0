# Tool names and common options

# Thread count of the layout tools, which every stage's stamp records
LAYOUT_THREADS = 8
THREADS ?= $(LAYOUT_THREADS)

SYNTH       = gatesyn
SYNTH_OPTS  =
SYNTH_RUN   = $(SYNTH) $(SYNTH_OPTS) tools/synth.tcl

PNR         = laypnr
PNR_OPTS    = -no_init -no_splash -threads $(THREADS) -exit
PNR_RUN     = $(PNR) $(PNR_OPTS)

# Procedures that hold the place-and-route tool's own commands, which the layout scripts call
LAYOUT_HOOKS = tools/layout_hooks.tcl

SIM         = poppy
SIM_OPTS    = sim

EQUIV       = eqcheck
EQUIV_OPTS  = --config

