#!/bin/bash
# Pin alignment on a copy of the top with every tile mirrored (MX), which must fail
# checks/pin_alignment_bad.sh TOP_ODB
set -uo pipefail

cd "$(dirname "$0")/.."
odb=$1
out=build/checks/pins_bad
rm -rf "$out"
mkdir -p "$out"
[ -f "$odb" ] || { echo "pin_alignment_bad: no database $odb"; exit 1; }

RQD_MIRROR_IN=$odb RQD_MIRROR_OUT=$PWD/$out/mirrored.odb \
  openroad -exit -no_init -threads 1 checks/mirror_tiles.tcl > "$out/mirror.log" 2>&1
grep -q "^mirrored 16 tiles" "$out/mirror.log" || { echo "pin_alignment_bad: the tiles were not mirrored"; exit 1; }

if make --no-print-directory top-pins-on RQD_CHECK_ODB=$PWD/$out/mirrored.odb \
    RQD_CHECK_REPORT=$PWD/$out/listing.txt > "$out/check.log" 2>&1; then
  echo "pin_alignment_bad: the check passed a top with every tile mirrored"
  exit 1
fi
grep "^Pin alignment" "$out/check.log" | grep -v ' is placed '
grep -q "^Pin alignment: 16 tiles, 16 not placed R0" "$out/check.log" \
  || { echo "pin_alignment_bad: the orientation test did not list every tile"; exit 1; }
edges=$(grep -c "not on the .* edge" "$out/listing.txt")
[ "$edges" -gt 0 ] || { echo "pin_alignment_bad: no pin was found off its edge"; exit 1; }
echo "pin_alignment_bad: the check failed as it must ($edges pairs with a pin off its edge)"
