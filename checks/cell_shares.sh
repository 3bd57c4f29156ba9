#!/bin/bash
# SLVT share, hold-buffer area and tile utilization: checks/cell_shares.sh rqd_tile|rqd_top ODB [OUT_DIR]
set -euo pipefail

level=$1
odb=$2
out=${3:-build/checks/shares/$level}
case $level in
  rqd_tile | rqd_top) ;;
  *) echo "CELL SHARES FAIL: level $level is not rqd_tile or rqd_top"; exit 1 ;;
esac
[ -f "$odb" ] || { echo "CELL SHARES FAIL: no database $odb"; exit 1; }
mkdir -p "$out"
report=$out/report.txt
rm -f "$report"

status=0
SHARES_LEVEL=$level SHARES_ODB=$odb SHARES_REPORT=$report \
  timeout 600 openroad -exit -no_init -threads 1 checks/cell_shares.tcl > "$out/openroad.log" 2>&1 \
  || status=$?

# The report must be whole before its verdict counts.
figures="slvt_share_pct hold_area_share_pct"
[ "$level" = rqd_tile ] && figures="$figures utilization_start_pct utilization_final_pct"
missing=""
for figure in $figures; do
  grep -qE "^FIGURE $figure [0-9.]+$" "$report" 2>/dev/null || missing="$missing $figure"
done
if [ -n "$missing" ]; then
  tail -n 5 "$out/openroad.log"
  echo "CELL SHARES FAIL: openroad exit $status, report lacks$missing"
  exit 1
fi

grep -E "^(FIGURE|MISS|CELL SHARES)" "$report"
[ "$status" -eq 0 ] && grep -q "^CELL SHARES PASS" "$report"
