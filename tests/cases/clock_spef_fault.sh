#!/usr/bin/env bash
# Copies a SPEF with the capacitance of one clk_evt trunk wire, which feeds
# the west half of the domain, raised a hundredfold. scripts/clock_report.tcl
# must report the skew and insertion delay that follow as misses.
# Usage: clock_spef_fault.sh IN.spef OUT.spef
set -euo pipefail
awk -v net=clk_evt_trunk_drive_cw_net '
  /^\*NAME_MAP/ { in_map = 1 }
  in_map && $2 == net { id = $1 }
  /^\*D_NET/ { in_map = 0; inside = ($2 == id || $2 == net); if (inside) { $3 = $3 * 100; found = 1 } }
  /^\*CAP/ { in_cap = inside; print; next }
  /^\*(RES|END)/ { in_cap = 0 }
  in_cap && NF >= 3 { $NF = $NF * 100 }
  { print }
  END { if (!found) { print "no wire " net " in the SPEF" > "/dev/stderr"; exit 1 } }
' "$1" > "$2"
