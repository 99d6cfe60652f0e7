#!/usr/bin/env bash
# Copies a chain list with chain 7 one flop shorter than traced, which
# scripts/scan_flush.sh must report as a miss
# Usage: scan_length_fault.sh IN OUT
set -euo pipefail
awk '$1 == "chain" && $2 == 7 { $3 = $3 - 1 } { print }' "$1" > "$2"
