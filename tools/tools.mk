# Tool set

SYNTH  := gatesyn
PNR    := laypnr
SIM    := poppy
EQUIV  := eqcheck

# Thread counts: one large run, or runs side by side
SYNTH_THREADS ?= 4
PNR_THREADS   ?= 8
SIDE_THREADS  ?= 4

# Synthesis: script, then words top, output folder, SDC and sources
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# Layout: one Tcl stage a session
PNR_RUN = $(PNR) -no_init -no_splash -exit -threads $(PNR_THREADS)
PNR_RUN_SIDE = $(PNR) -no_init -no_splash -exit -threads $(SIDE_THREADS)

# Simulation: file list and top follow
SIM_RUN = $(SIM) sim

# Equivalence: a job file follows
EQUIV_RUN = $(EQUIV) --config
