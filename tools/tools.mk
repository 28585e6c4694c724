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

# Layout: one Tcl stage a session, SCRIPT LOG THREADS follow
PNR_STAGE = tools/pnr_stage.sh

# Simulation: file list and top follow
SIM_RUN = $(SIM) sim

# Equivalence: TOP FOLDER NETLIST STAGES SOURCES.. follow; the job file is
# written in FOLDER
EQUIV_PROVE = tools/equiv.sh

# Cell counts by unit, from the synthesis reports of a LINES trial
CELL_COUNTS = $(PYTHON) tools/cell_counts.py

# Simulation of the scan and reset checks, four-state on four threads; file
# list, top and plus-args follow. Netlists run on the kit's cell models
# without their timing.
SIM_CHECK_RTL = $(SIM) sim --threads 4
SIM_CHECK_GATES = $(SIM) sim -nospecify --threads 4

# Gate-level run of the testbench for the power check, four-state and
# without the cells' timing; a file list and plus-args follow
SIM_GATE = $(SIM) sim -nospecify --threads $(SIDE_THREADS) --top power_dump -f
