# Simulator command lines of our own checks
#
# Four-state simulation of the final netlist with the kit's cell models, as
# scripts/scan_flush.sh and scripts/xcheck.sh call it. They add a file list
# (-f), the top (--top) and plusargs.
SIM_FOUR_STATE = $(SIM_EXE) sim -nospecify --threads 4 --seed 1

# Timed simulation of the final netlist with the kit's timing models, as
# scripts/atspeed.sh calls it. The testbench annotates the SDF itself, and
# two runs go side by side.
SIM_TIMED = $(SIM_EXE) sim --threads 2 --build-threads 2 --seed 1
