#!/usr/bin/env bash
# Copies an abstract LEF with three faults that scripts/check_lef.tcl must
# report: trig_pulse[0] moved 1 um east, the met3 obstruction stretched over
# the PLL keep-out, and an obstruction on met5
# Usage: lef_fault.sh IN OUT
set -euo pipefail
awk '
  /^  PIN trig_pulse\[0\]$/ { pin = 1 }
  pin && $1 == "RECT" { $2 += 1; $4 += 1; $0 = "        " $0; pin = 0 }
  /^  OBS$/ { obstruction = 1 }
  obstruction && $1 == "LAYER" { layer = $2 }
  obstruction && layer == "met3" && $1 == "RECT" {
    if (die_width == "") { die_width = $4 } else { $4 = die_width; $0 = "      " $0 }
  }
  obstruction && /^  END$/ { print "    LAYER met5 ;"; print "      RECT 100 100 200 200 ;"; obstruction = 0 }
  { print }
' "$1" > "$2"
