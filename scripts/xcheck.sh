#!/usr/bin/env bash
# Four-state check of the final netlist's control outputs after reset
set -euo pipefail

: "${NETLIST:?}" "${WORK:?}" "${SIM_FOUR_STATE:?}" "${PDK_ROOT:?}"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
bench=$(cd "$(dirname "$0")/.." && pwd)/tests/xcheck/xcheck_tb.sv

for file in "$NETLIST" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" "$bench"; do
  [ -s "$file" ] || { echo "FAIL xcheck: $file is missing or empty"; exit 1; }
done

rm -rf "$WORK"
mkdir -p "$WORK"
printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" \
  "$(realpath "$NETLIST")" "$bench" > "$WORK/files.f"

# shellcheck disable=SC2086
if $SIM_FOUR_STATE -f "$WORK/files.f" --top xcheck_tb "$@" > "$WORK/run.log" 2>&1 \
   && grep -q "^XCHECK PASS" "$WORK/run.log"; then
  echo "PASS xcheck: $(grep -o 'control outputs known.*' "$WORK/run.log")"
else
  grep "^at \|XCHECK" "$WORK/run.log" | head -5 || tail -5 "$WORK/run.log"
  echo "FAIL xcheck: see $WORK/run.log"
  exit 1
fi
