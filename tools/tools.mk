# Tool commands

THREADS := 8

# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CMD = $(SYNTH) $(SYNTH_SCRIPT)

# layout
LAYOUT := laypnr
LAYOUT_FLAGS := -no_init -no_splash -exit -threads $(THREADS)
LAYOUT_CMD = $(LAYOUT) $(LAYOUT_FLAGS)

# four-state simulation
SIM := poppy
SIM_CMD = $(SIM) sim --threads $(THREADS)
SIM_CELL_FLAGS := --timescale 1ns/1ps +define+FUNCTIONAL +define+UNIT_DELAY=
SIM_TOP := --top-module

# equivalence, through the reference writer of synthesis and the checker
# The checker's certificates were refused twice in one CI run at 8 threads and accepted at 4
# (tools/README.rst), so the proofs run at 4 threads.
EQUIV_THREADS := 2
EQUIV_CMD = EQUIV_THREADS=$(EQUIV_THREADS) tools/equiv.sh
EQUIV_WALL_SECONDS := 3600

# B1 routing: the router cures antennas with metal bridges alone, since a diode is a new cell
B1_ROUTE_ARGS := -bridge_antennas
