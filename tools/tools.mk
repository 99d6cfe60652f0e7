# Tools of the flow and their command lines
#
# Synthesis is gatesyn, place and route is laypnr (taking OpenROAD's
# commands), simulation is Poppy and equivalence is eqcheck.

SYNTH_EXE := gatesyn
PNR_EXE   := /usr/local/bin/laypnr
SIM_EXE   := poppy
EQUIV_EXE := eqcheck

# Synthesis script, settings passed in the environment
SYNTH_RUN = $(SYNTH_EXE) tools/synth.tcl

# One of our own layout scripts: $(call PNR_RUN,script)
PNR_RUN = $(PNR_EXE) -threads $(THREADS) -no_splash -exit $(1)

# The stock flow runs every stage in the place and route tool
export OPENROAD_EXE := $(PNR_EXE)

# Testbench runs of tests/bench.mk: file list, top and plusargs are added
SIM_CMD = $(SIM_EXE) sim --timescale 1ns/1ps --threads 1

# Repair of the routed layout in the ECO rounds of flow/backend.mk
ECO_REPAIR_TCL := tools/eco_repair.tcl
