#!/bin/bash
# The scan shift check must fail on a netlist whose first scan flop has its SI tied low
set -euo pipefail

netlist=$1
out=build/checks/scan_bad
mkdir -p "$out"
awk 'done == 0 && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); done = 1 } { print }' "$netlist" > "$out/broken.v"
if cmp -s "$netlist" "$out/broken.v"; then
  echo "scan_shift_bad: the fault was not planted"
  exit 1
fi

if checks/scan_shift.sh tile "$out/broken.v" "$out"; then
  echo "scan_shift_bad: the check passed a broken chain"
  exit 1
fi
echo "scan_shift_bad: the check failed as it must"
