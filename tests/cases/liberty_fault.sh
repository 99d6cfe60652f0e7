#!/usr/bin/env bash
# Copies a Liberty view with the clock-to-output delay of trig_pulse[0] 0.2 ns
# longer, which scripts/check_liberty.tcl must report against the flat netlist
# Usage: liberty_fault.sh IN OUT
set -euo pipefail
perl -pe '
  $pin = ($1 eq "trig_pulse[0]") if /^\s*pin\("([^"]+)"\)/;
  $delay = 1 if $pin && /^\s*cell_(rise|fall)\(/;
  s{(-?\d+\.\d+)}{sprintf("%.5f", $1 + 0.2)}ge if $delay && /^\s*(values\()?"/;
  $delay = 0 if /^\s*\}/;
' "$1" > "$2"
