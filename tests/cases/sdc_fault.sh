#!/usr/bin/env bash
# Copies a written mode SDC with three faults that scripts/check_sdc.tcl must
# report: every input's -min delay back at its bare budget of 0, as if the
# mean clock arrival had been left out, an exception on a pin that does not
# exist, and the installed arrival helper sourced
# Usage: sdc_fault.sh IN OUT
set -euo pipefail
awk '/^set_input_delay / && / -min / { $2 = "0.0000" } { print }' "$1" > "$2"
cat >> "$2" <<'END'
set_false_path -to [get_pins {u_decoder.no_such_register/D}]
source /opt/signoff/sdc.tcl
END
