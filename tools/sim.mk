# Simulator command lines of our own checks
#
# Four-state simulation of the final netlist with the kit's cell models, as
# scripts/scan_flush.sh and scripts/xcheck.sh call it. They add a file list
# (-f), the top (--top) and plusargs.
SIM_FOUR_STATE = $(SIM_EXE) sim -nospecify --threads 4 --seed 1
