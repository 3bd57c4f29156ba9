#!/bin/bash
# Four-state reset simulation of rqd_top in Icarus; RTL folder as argument (default rtl)
set -euo pipefail

rtl=${1:-rtl}
out=${2:-build/checks/reset_x}
mkdir -p "$out"

files=("$rtl/rqd_pkg.sv")
for file in "$rtl"/rqd_*.sv; do
  [ "$file" = "$rtl/rqd_pkg.sv" ] || files+=("$file")
done

iverilog -g2012 -o "$out/sim" -s rqd_reset_x_tb \
  "${files[@]}" tb/reset_x/icg_model.v tb/reset_x/rqd_reset_x_tb.sv > "$out/compile.log" 2>&1 \
  || { cat "$out/compile.log"; echo "RESET X FAIL: compile"; exit 1; }
timeout 600 vvp -n "$out/sim" > "$out/sim.log" 2>&1 || true
tail -n 8 "$out/sim.log"
grep -q "^RESET X PASS$" "$out/sim.log"
