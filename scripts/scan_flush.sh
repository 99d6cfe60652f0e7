#!/usr/bin/env bash
# Scan shift through all 16 chains of the final netlist (NETLIST, CHAINS, WORK)
set -euo pipefail

: "${NETLIST:?}" "${CHAINS:?}" "${WORK:?}" "${SIM_FOUR_STATE:?}" "${PDK_ROOT:?}"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
bench=$(cd "$(dirname "$0")/.." && pwd)/tests/scan/scan_flush_tb.sv

for file in "$NETLIST" "$CHAINS" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" "$bench"; do
  [ -s "$file" ] || { echo "FAIL scan_flush: $file is missing or empty"; exit 1; }
done
[ "$(grep -c '^chain ' "$CHAINS")" -eq 16 ] || { echo "FAIL scan_flush: $CHAINS does not list 16 chains"; exit 1; }
read -r -a plusargs <<< "$(awk '/^chain / {printf "+length%d=%d +inverted%d=%d ", $2, $3, $2, $4}' "$CHAINS")"

rm -rf "$WORK"
mkdir -p "$WORK"
printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" \
  "$(realpath "$NETLIST")" "$bench" > "$WORK/files.f"

# shellcheck disable=SC2086
$SIM_FOUR_STATE -f "$WORK/files.f" --top scan_flush_tb "${plusargs[@]}" > "$WORK/run.log" 2>&1 || true
grep "^chain " "$WORK/run.log" || true
if grep -q "^SCAN PASS" "$WORK/run.log"; then
  echo "PASS scan_flush: 16 chains shift $(awk '/^chain / {sum += $3} END {print sum}' "$CHAINS") flops in shift mode"
else
  grep "FAIL\|rror" "$WORK/run.log" | head -5 || true
  echo "FAIL scan_flush: see $WORK/run.log"
  exit 1
fi
