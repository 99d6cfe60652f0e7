#!/usr/bin/env bash
# At-speed transition pattern through each fast domain of the final netlist (NETLIST, CHAINS, SDF, WORK, RESULTS optional)
set -euo pipefail

fail() {
  echo "FAIL atspeed: $*"
  exit 1
}

for name in NETLIST CHAINS SDF WORK SIM_FOUR_STATE SIM_TIMED PDK_ROOT; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
bench=$(cd "$(dirname "$0")/.." && pwd)/tests/scan/atspeed_tb.sv

for file in "$NETLIST" "$CHAINS" "$SDF" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" "$bench"; do
  [ -s "$file" ] || fail "$file is missing or empty"
done
[ "$(grep -c '^chain ' "$CHAINS")" -eq 16 ] || fail "$CHAINS does not list 16 chains"
read -r -a plusargs <<< "$(awk '/^chain / {printf "+length%d=%d +inverted%d=%d ", $2, $3, $2, $4}' "$CHAINS")"

rm -rf "$WORK"
mkdir -p "$WORK"

# SRAM model
# We run a copy of the kit's model with its read delay set to the slowest one
# that the SDF gives a memory, as sign-off times it from the Liberty. The
# kit's 3 ns after the falling edge, arbitrary by its own comment, misses setup
# at the read data registers once the layout's clock skew is added.
read_delay=$(awk '/CELLTYPE "sky130_sram_/ {memory = 1} /CELLTYPE "sky130_fd_/ {memory = 0}
  memory && /IOPATH/ {
    for (field = 4; field <= NF; field++) {
      gsub(/[()]/, "", $field)
      count = split($field, value, ":")
      if (value[count] + 0 > slowest) slowest = value[count] + 0
    }
  }
  END {if (slowest > 0) print slowest}' "$SDF" || true)
[ -n "$read_delay" ] || fail "$SDF gives no SRAM read delay"
sed "s/^\( *parameter DELAY = \)3 ;/\1$read_delay ;/" "$sram" > "$WORK/sram.v"
grep -q "parameter DELAY = $read_delay ;" "$WORK/sram.v" || fail "cannot set the read delay in a copy of $sram"

# Delays for the run under test
# The first stage of each synchronizer samples an input that has no relation
# to its clock (scan_en here), and a timing check there would turn the sample
# into an unknown that the real flop resolves within its two stages. Those
# stages keep their delays and lose their timing checks.
awk '/^ \(CELL/ {sync = 0}
  /\(INSTANCE .*stage1_q/ {sync = 1}
  sync && /^  \(TIMINGCHECK/ {skip = 1; removed++; next}
  skip && /^  \)/ {skip = 0; next}
  skip {next}
  {print}
  END {print removed > "/dev/stderr"}' "$SDF" > "$WORK/timed.sdf" 2> "$WORK/timed_sdf.count"
[ "$(cat "$WORK/timed_sdf.count")" -gt 0 ] 2> /dev/null || fail "$SDF has no synchronizer first stage with timing checks"

# Zero-delay models for the reference, timing models for the run under test
netlist=$(realpath "$NETLIST")
printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$WORK/sram.v" \
  "$netlist" "$bench" > "$WORK/zero_delay.f"
printf '%s\n' "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$WORK/sram.v" "$netlist" "$bench" > "$WORK/timed.f"

# Reference runs
# Each takes four threads, so they go one at a time.
for domain in 1 2; do
  # shellcheck disable=SC2086
  $SIM_FOUR_STATE -f "$WORK/zero_delay.f" --top atspeed_tb "${plusargs[@]}" +domain=$domain \
    +unload="$WORK/reference$domain.txt" > "$WORK/reference$domain.log" 2>&1 || true
done

# Timed runs side by side, each against its reference
timed_pids=()
for domain in 1 2; do
  if ! grep -q "^ATSPEED PASS" "$WORK/reference$domain.log"; then
    continue
  fi
  # shellcheck disable=SC2086
  $SIM_TIMED -f "$WORK/timed.f" --top atspeed_tb "${plusargs[@]}" +domain=$domain +sdf="$(realpath "$WORK/timed.sdf")" \
    +expected="$WORK/reference$domain.txt" +unload="$WORK/timed$domain.txt" +results="$WORK/results$domain.txt" \
    > "$WORK/timed$domain.log" 2>&1 &
  timed_pids[domain]=$!
done
timed_status=()
for domain in "${!timed_pids[@]}"; do
  timed_status[domain]=0
  wait "${timed_pids[domain]}" || timed_status[domain]=$?
done

# One line a domain
result_of() {
  local line
  line=$(grep "^ATSPEED [A-Z]* domain $2:" "$1" 2> /dev/null || true)
  if [ -n "$line" ]; then
    echo "${line#*: }"
  else
    echo "no result, see $1"
  fi
}

failed=0
for domain in 1 2; do
  name=$([ "$domain" -eq 1 ] && echo clk_rx || echo clk_evt)
  if ! grep -q "^ATSPEED PASS" "$WORK/reference$domain.log"; then
    echo "$name: the zero-delay reference failed: $(result_of "$WORK/reference$domain.log" $domain)"
    failed=1
  elif ! grep -q "^ATSPEED PASS" "$WORK/timed$domain.log" || [ "${timed_status[domain]}" -ne 0 ]; then
    echo "$name: the timed run failed: $(result_of "$WORK/timed$domain.log" $domain)"
    failed=1
  else
    echo "$name: $(result_of "$WORK/timed$domain.log" $domain)"
  fi
done

if [ "$failed" -ne 0 ]; then
  fail "see the lines above and the logs in $WORK"
fi

# Results of both domains in one file
if [ -n "${RESULTS:-}" ]; then
  for domain in 1 2; do
    [ -s "$WORK/results$domain.txt" ] || fail "the timed run of domain $domain wrote no results"
  done
  {
    echo "# At-speed transition patterns of balaton_evr, one for each fast domain, written by"
    echo "# scripts/atspeed.sh: the final netlist with its slow-corner SDF, and the same"
    echo "# netlist without delays for the expected values."
    echo "#"
    echo "# The testbench holds test_mode high, test_domain at the domain, the resets"
    echo "# inactive and the functional inputs still. It shifts the pattern in on"
    echo "# scan_clk, lowers scan_en for 30 fast periods and shifts the chains out."
    echo "# Each domain gives the time at which scan_en fell and the two pulses that its"
    echo "# clock controller passed (launch, then capture), taken at the controller's"
    echo "# output and from the rising edge at the domain's clock port. Each chain then"
    echo "# gives three strings of 0, 1 and x (unknown):"
    echo "#"
    echo "#   shifted_in  the bits applied at scan_in that stay in the chain, in the"
    echo "#               order applied"
    echo "#   expected    the unload of the run without delays, in the order unloaded"
    echo "#   unloaded    the unload of the timed run, in the order unloaded"
    echo "#"
    echo "# Character k of each string is the flop k places from scan_out, position"
    echo "# LENGTH - k in the scan chain description. Chains of the other domains"
    echo "# shift their bits through unchanged."
    for domain in 1 2; do
      echo
      cat "$WORK/results$domain.txt"
    done
  } > "$RESULTS"
fi
echo "PASS atspeed: clk_rx and clk_evt each took two pulses 9.09 ns apart, and the routed netlist at the slow corner unloaded as the zero-delay run"
