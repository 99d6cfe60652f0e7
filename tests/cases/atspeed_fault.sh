#!/usr/bin/env bash
# Copies an SDF with every scan flop's clock-to-output delay 10 ns longer, so
# that no launched transition reaches its capture flop between the two pulses,
# which scripts/atspeed.sh must report as a miss
# Usage: atspeed_fault.sh IN OUT
set -euo pipefail
perl -pe '$flop = /CELLTYPE "sky130_fd_sc_hd__se?df/ if /CELLTYPE/;
  s{(\d+\.\d+)}{sprintf("%.4f", $1 + 10)}ge if $flop && /IOPATH CLK Q /' "$1" > "$2"
