#!/bin/bash
# The flat timing check must fail on a tile SPEF that lacks some of its nets
# checks/flat_timing_bad.sh [TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF]
set -uo pipefail

top_results=build/rqd_top/results/asap7/rqd_top/base
tile_results=build/rqd_tile/results/asap7/rqd_tile/base
top_netlist=${1:-$top_results/6_final.v}
top_spef=${2:-$top_results/6_final.spef}
tile_netlist=${3:-$tile_results/6_final.v}
tile_spef=${4:-$tile_results/6_final.spef}
out=build/checks/flat/bad
mkdir -p "$out"

# 40 nets inside the tile are dropped. Port nets stay, so that the top SPEF
# still joins and the miss shows in the annotation count alone.
bad=$out/tile_missing_nets.spef
awk '
  /^\*D_NET/ { block = $0; inside = 1; port = 0; next }
  inside {
    block = block "\n" $0
    if (/^\*P /) port = 1
    if (/^\*END/) {
      inside = 0
      if (!port && dropped < 40) dropped++
      else print block
    }
    next
  }
  { print }
' "$tile_spef" > "$bad"
missing=$(( $(grep -c "^\*D_NET" "$tile_spef") - $(grep -c "^\*D_NET" "$bad") ))
if [ "$missing" -ne 40 ]; then
  echo "flat_timing_bad: the fault was not planted ($missing nets dropped)"
  exit 1
fi

if checks/flat_timing.sh "$top_netlist" "$top_spef" "$tile_netlist" "$bad" "$out/run"; then
  echo "flat_timing_bad: the check passed a tile SPEF without 40 of its nets"
  exit 1
fi
if ! grep -qE "^VIOLATION annotation at (ss|ff): [1-9][0-9]* drivers unannotated" "$out/run/report.txt"; then
  echo "flat_timing_bad: the check failed, but not on the missing nets"
  grep "^VIOLATION\|FAIL" "$out/run/report.txt" | head -n 5
  exit 1
fi
grep -E "^VIOLATION annotation" "$out/run/report.txt"
echo "flat_timing_bad: the check failed as it must"
