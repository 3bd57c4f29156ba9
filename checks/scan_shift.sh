#!/bin/bash
# Two-state scan shift simulation of a netlist in Verilator: checks/scan_shift.sh tile|top NETLIST [OUT [TILE_NETLIST]]
# The top's netlist is simulated with the tile's netlist under it.
# Cell models come from the kit's Liberty through Yosys, written at run time
# outside the repository; clock gates use tb/reset_x/icg_model.v.
set -euo pipefail

level=$1
netlist=$2
out=${3:-build/checks/scan_$level}
tile_netlist=${4:-}
case $level in
  tile|top) ;;
  *) echo "SCAN SHIFT FAIL: level '$level' is neither tile nor top"; exit 1 ;;
esac
mkdir -p "$out"
[ -f "$netlist" ] || { echo "SCAN SHIFT FAIL: no netlist $netlist"; exit 1; }
if [ "$level" = top ]; then
  [ -f "$tile_netlist" ] || { echo "SCAN SHIFT FAIL: no tile netlist '$tile_netlist'"; exit 1; }
fi
for tool in yosys verilator make c++; do
  command -v $tool > /dev/null || { echo "SCAN SHIFT FAIL: no $tool"; exit 1; }
done

# cell models
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
# LVT and SLVT from the flow, RVT from the top's hold ECO
vts="LVT SLVT RVT"
models=$out/cells_${vts// /_}.v
if [ ! -f "$models" ]; then
  reads=""
  for vt in $vts; do
    for group in AO INVBUF OA SIMPLE; do
      file=$(ls "$libs"/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* | head -n 1)
      case $file in
        *.gz) zcat "$file" > "$out/${group}_${vt}.lib" ;;
        *) cp "$file" "$out/${group}_${vt}.lib" ;;
      esac
      reads="$reads read_liberty -ignore_miss_func $out/${group}_${vt}.lib;"
    done
    reads="$reads read_liberty -ignore_miss_func $libs/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib;"
  done
  yosys -q -p "$reads write_verilog -noattr $models.tmp" > "$out/models.log" 2>&1 \
    || { tail "$out/models.log"; echo "SCAN SHIFT FAIL: cell models"; exit 1; }
  mv "$models.tmp" "$models"
fi

# netlist
options=""
compile_limit=1200
run_limit=300
# physical-only cells have no function
grep -vE "^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* " "$netlist" > "$out/netlist.v"
flops=$(grep -cE "^\s*SDFH" "$out/netlist.v" || true)
if [ "$level" = top ]; then
  compile_limit=2400
  tiles=$(grep -cE "^\s*rqd_tile " "$out/netlist.v" || true)
  grep -vE "^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* " "$tile_netlist" > "$out/tile.v"
  tile_flops=$(grep -cE "^\s*SDFH" "$out/tile.v" || true)
  [ "$tiles" -gt 0 ] && [ "$tile_flops" -gt 0 ] || { echo "SCAN SHIFT FAIL: $tiles tiles, $tile_flops tile flops"; exit 1; }
  cat "$out/tile.v" >> "$out/netlist.v"
  flops=$((flops + tiles * tile_flops))
  echo "netlist: top and $tiles tiles of $tile_flops scan flops, $flops in all"
  options="-DSCAN_TOP"
fi

# compile
# Build the C++ without optimization, which makes the top's build several times
# faster. The run still takes seconds.
rm -rf "$out/obj"
mkdir -p "$out/obj" "$out/tmp"
status=0
TMPDIR=$out/tmp timeout $compile_limit verilator --binary -j 2 -CFLAGS -O0 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb -Mdir "$out/obj" -o sim $options \
  rtl/rqd_pkg.sv "$models" tb/reset_x/icg_model.v "$out/netlist.v" tb/scan/scan_shift_tb.sv \
  > "$out/compile.log" 2>&1 || status=$?
if [ $status -eq 124 ]; then
  echo "SCAN SHIFT FAIL: compile time-out after $compile_limit s"
  exit 1
elif [ $status -ne 0 ] || [ ! -x "$out/obj/sim" ]; then
  grep -E "^%Error" "$out/compile.log" | head -n 20 || tail -n 20 "$out/compile.log"
  echo "SCAN SHIFT FAIL: compile"
  exit 1
fi

# shift
status=0
timeout $run_limit "$out/obj/sim" +flops=$flops > "$out/sim.log" 2>&1 || status=$?
grep -E "^ERROR" "$out/sim.log" | head -n 20 || true
grep -E "^chains|^SCAN SHIFT" "$out/sim.log" || true
if [ $status -eq 124 ]; then
  echo "SCAN SHIFT FAIL: time-out after $run_limit s"
  exit 1
elif [ $status -ne 0 ]; then
  echo "SCAN SHIFT FAIL: simulation exit status $status"
  exit 1
elif ! grep -qE "^SCAN SHIFT (PASS|FAIL)" "$out/sim.log"; then
  echo "SCAN SHIFT FAIL: no result in $out/sim.log"
  exit 1
fi
grep -q "^SCAN SHIFT PASS$" "$out/sim.log"
