#!/bin/bash
# Flat timing and clock skew of the assembled block at SS and FF
# checks/flat_timing.sh TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF [OUT_DIR]
# FLAT_NO_TOP_SPEF=1 runs without the top's SPEF, as an estimate that never passes.
set -uo pipefail

if [ $# -lt 4 ]; then
  echo "usage: $0 TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF [OUT_DIR]"
  exit 2
fi
top_netlist=$(realpath -m "$1")
top_spef=$(realpath -m "$2")
tile_netlist=$(realpath -m "$3")
tile_spef=$(realpath -m "$4")
out=$(realpath -m "${5:-build/checks/flat}")
root=$(cd "$(dirname "$0")/.." && pwd)
flow=${FLOW_HOME:-/opt/orfs/flow}
report=$out/report.txt
mkdir -p "$out"
: > "$report"

fail() {
  echo "FLAT TIMING FAIL: $*" | tee -a "$report"
  exit 1
}

# inputs
for file in "$top_netlist" "$tile_netlist" "$tile_spef" "$root/constraints/rqd_top.sdc"; do
  [ -s "$file" ] || fail "missing $file"
done
estimate=0
if [ "${FLAT_NO_TOP_SPEF:-0}" = 1 ]; then
  estimate=1
  echo "ESTIMATE: run without the top's SPEF, so the top's nets and the top halves of the crossing nets carry no parasitics" | tee -a "$report"
elif [ ! -s "$top_spef" ]; then
  fail "missing $top_spef"
fi

# The tile may be rebuilt while the sessions run, so they read copies.
mkdir -p "$out/inputs"
cp "$top_netlist" "$out/inputs/top.v" && cp "$tile_netlist" "$out/inputs/tile.v" && cp "$tile_spef" "$out/inputs/tile.spef" \
  || fail "could not copy the inputs"
md5sum "$top_netlist" "$tile_netlist" "$tile_spef" > "$out/inputs/sources.md5"
[ $estimate = 1 ] || md5sum "$top_spef" >> "$out/inputs/sources.md5"
top_netlist=$out/inputs/top.v
tile_netlist=$out/inputs/tile.v
tile_spef=$out/inputs/tile.spef

# libraries
# The platform's lists, as the top's flow reads them: LVT, SLVT and RVT (the
# hold ECO's cells), SEQ included.
lib_list() {
  make --no-print-directory -C "$flow" DESIGN_CONFIG="$root/flow/rqd_top/config.mk" "print-$1" 2>/dev/null \
    | sed -n "s/^$1: //p"
}
ss_libs=$(lib_list WC_NLDM_LIB_FILES)
ff_libs=$(lib_list BC_NLDM_LIB_FILES)
for libs in "$ss_libs" "$ff_libs"; do
  for kind in _LVT_ _SLVT_ _RVT_ _SEQ_LVT_ _SEQ_SLVT_ _SEQ_RVT_; do
    grep -q -- "$kind" <<< "$libs" || fail "the flow's library list lacks ${kind//_/ } cells: '$libs'"
  done
  for lib in $libs; do
    [ -s "$lib" ] || fail "missing library $lib"
  done
done

# stitched top SPEF
tiles=()
for row in 0 1 2 3; do
  for column in 0 1 2 3; do
    tiles+=("g_row[$row].g_col[$column].u_tile")
  done
done
stitched=""
if [ $estimate = 0 ]; then
  stitched=$out/top_stitched.spef
  tclsh "$root/checks/flat_stitch.tcl" "$top_spef" "$tile_spef" "$stitched" "${tiles[@]}" > "$out/stitch.log" 2>&1 \
    || { cat "$out/stitch.log"; fail "could not join the tile SPEF into the top's"; }
  cat "$out/stitch.log"
fi

# SPEF contents, for the annotation figures
read -r tile_nets escaped_nets < <(awk '
  /^\*NAME_MAP/ { names = 1; next }
  names && /^\*[0-9]+ / { if (index($2, "\\[")) escaped_name[$1] = 1; next }
  /^\*D_NET/ { names = 0; nets++; if (($2 in escaped_name) || index($2, "\\[")) escaped++ }
  END { print nets + 0, escaped + 0 }
' "$tile_spef")
echo "FIGURE flat_spef_tile_nets $tile_nets" >> "$report"
echo "FIGURE flat_spef_tile_escaped_nets $escaped_nets" >> "$report"
if [ $estimate = 0 ]; then
  echo "FIGURE flat_spef_top_nets $(grep -c '^\*D_NET' "$stitched")" >> "$report"
fi

# corners
# Each corner gets its own session, since views and latencies mix with
# several corners in one.
declare -A pids
for corner in ss ff; do
  libs=$ss_libs
  [ $corner = ff ] && libs=$ff_libs
  rm -rf "${out:?}/$corner"
  mkdir -p "$out/$corner"
  FLAT_CORNER=$corner FLAT_LIBS=$libs FLAT_OUT=$out/$corner FLAT_THREADS=2 \
    FLAT_TOP_NETLIST=$top_netlist FLAT_TILE_NETLIST=$tile_netlist FLAT_TILE_SPEF=$tile_spef \
    FLAT_TOP_SPEF=$stitched FLAT_SDC=$root/constraints/rqd_top.sdc \
    /usr/bin/time -f "%e %M" -o "$out/$corner/time.txt" \
    timeout 7200 sta -no_init -no_splash -exit "$root/checks/flat_timing.tcl" > "$out/$corner.log" 2>&1 &
  pids[$corner]=$!
done

reasons=()
for corner in ss ff; do
  wait "${pids[$corner]}"
  status=$?
  figures=$out/$corner/figures.txt
  if [ $status -ne 0 ]; then
    reasons+=("$corner session exited with $status (log $out/$corner.log)")
  fi
  if ! grep -qx "COMPLETE $corner" "$figures" 2>/dev/null; then
    reasons+=("$corner session did not complete")
    grep -E "^Error|error|VIOLATION" "$out/$corner.log" | tail -n 5
  fi
  if grep -E "^(Warning|Error)" "$out/$corner.log" | grep -q "\.spef"; then
    reasons+=("$corner: sta warned while reading SPEF")
    grep -E "^(Warning|Error)" "$out/$corner.log" | grep "\.spef" | head -n 5
  fi
  if [ -f "$figures" ]; then
    unparsed=$(grep -cvE "^(FIGURE [a-z0-9_]+ (-?[0-9]+(\.[0-9]+)?|none)|VIOLATION .+|COMPLETE $corner)$" "$figures")
    [ "$unparsed" -eq 0 ] || reasons+=("$corner: $unparsed unparsed lines in $figures")
    grep "^FIGURE" "$figures" >> "$report"
    while read -r line; do
      reasons+=("${line#VIOLATION }")
    done < <(grep "^VIOLATION" "$figures")
  fi
  if [ -s "$out/$corner/time.txt" ]; then
    read -r seconds kilobytes < <(tail -n 1 "$out/$corner/time.txt")
    echo "FIGURE flat_runtime_${corner}_s ${seconds%.*}" >> "$report"
    echo "FIGURE flat_memory_${corner}_mb $((kilobytes / 1024))" >> "$report"
  fi
done

# Every figure that the limits need must be there.
required=()
for group in tile_to_tile return feedthrough tile_top inside_tile top worst; do
  required+=("flat_setup_ss_${group}_ns" "flat_hold_ss_${group}_ns" "flat_hold_ff_${group}_ns")
done
for corner in ss ff; do
  required+=("flat_skew_${corner}_block_ps" "flat_skew_${corner}_adjacent_ps" "flat_latency_${corner}_top_ps"
    "flat_annotation_${corner}_unannotated" "flat_annotation_${corner}_partial")
done
for name in "${required[@]}"; do
  grep -q "^FIGURE $name " "$report" || reasons+=("no figure $name")
done

for reason in "${reasons[@]}"; do
  echo "VIOLATION $reason" >> "$report"
done
grep -E "^FIGURE flat_(setup|hold)_[a-z]+_worst_ns|^FIGURE flat_skew_[a-z]+_(block|adjacent)_ps|^FIGURE flat_runtime" "$report"
if [ ${#reasons[@]} -gt 0 ]; then
  printf '%s\n' "${reasons[@]}" | head -n 20
  fail "${#reasons[@]} problems, listed in $report"
fi
if [ $estimate = 1 ]; then
  fail "estimate only, without the top's SPEF"
fi
echo "FLAT TIMING PASS" | tee -a "$report"
