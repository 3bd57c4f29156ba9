#!/bin/bash
# The share check must fail on a copy of the routed tile with every second logic cell swapped to SLVT
set -euo pipefail

results=${1:-build/rqd_tile/results/asap7/rqd_tile/base}
start=build/rqd_tile/results/asap7/rqd_tile/base/2_floorplan.odb
bad=build/checks/shares_dev/bad
rm -rf "$bad"
mkdir -p "$bad"
cp "$results/6_final.odb" "$start" "$bad"/

# swap to SLVT
cat > "$bad/swap.tcl" <<'EOF'
read_db $::env(BAD_ODB)
set db [ord::get_db]
set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![string match *_L [$master getName]]} {
    continue
  }
  if {[incr index] % 2} {
    continue
  }
  set slvt [$db findMaster [regsub {_L$} [$master getName] _SL]]
  if {$slvt ne "NULL" && [$inst swapMaster $slvt]} {
    incr swapped
  }
}
puts "swapped $swapped of $index LVT logic cells"
write_db $::env(BAD_ODB)
EOF
BAD_ODB=$bad/6_final.odb openroad -exit -no_init -threads 1 "$bad/swap.tcl" > "$bad/swap.log" 2>&1
grep "^swapped" "$bad/swap.log" || { echo "cell_shares_bad: the fault was not planted"; exit 1; }

if checks/cell_shares.sh rqd_tile "$bad/6_final.odb" "$bad/report"; then
  echo "cell_shares_bad: the check passed a tile with half its cells SLVT"
  exit 1
fi
# The SLVT share must be the only miss, so the failure is the planted one.
if ! grep -q "^MISS slvt_share_pct" "$bad/report/report.txt" \
  || [ "$(grep -c "^MISS" "$bad/report/report.txt")" -ne 1 ]; then
  echo "cell_shares_bad: the check failed, but not on the SLVT share alone"
  exit 1
fi
echo "cell_shares_bad: the check failed as it must"
