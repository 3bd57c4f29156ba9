#!/bin/bash
# Scan shift simulation of a netlist in Icarus: checks/scan_shift.sh tile|top NETLIST [OUT [TILE_NETLIST]]
# The top's netlist is simulated with the tile's netlist under it.
# Cell models come from the kit's Liberty through Yosys, written at run time
# outside the repository; clock gates use tb/reset_x/icg_model.v.
set -euo pipefail

level=$1
netlist=$2
out=${3:-build/checks/scan_$level}
tile_netlist=${4:-}
mkdir -p "$out"
[ -f "$netlist" ] || { echo "SCAN SHIFT FAIL: no netlist $netlist"; exit 1; }
if [ "$level" = top ]; then
  [ -f "$tile_netlist" ] || { echo "SCAN SHIFT FAIL: no tile netlist '$tile_netlist'"; exit 1; }
fi

# cell models
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
models=$out/cells.v
if [ ! -f "$models" ]; then
  reads=""
  for vt in LVT SLVT; do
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
  yosys -q -p "$reads write_verilog -noattr $models" > "$out/models.log" 2>&1 \
    || { tail "$out/models.log"; echo "SCAN SHIFT FAIL: cell models"; exit 1; }
fi

define=""
limit=1200
# physical-only cells have no function
grep -vE "^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* " "$netlist" > "$out/netlist.v"
flops=$(grep -cE "^\s*SDFH" "$out/netlist.v" || true)
if [ "$level" = top ]; then
  define="-DSCAN_TOP"
  limit=7200
  tiles=$(grep -cE "^\s*rqd_tile " "$out/netlist.v" || true)
  grep -vE "^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* " "$tile_netlist" > "$out/tile.v"
  tile_flops=$(grep -cE "^\s*SDFH" "$out/tile.v" || true)
  [ "$tiles" -gt 0 ] && [ "$tile_flops" -gt 0 ] || { echo "SCAN SHIFT FAIL: $tiles tiles, $tile_flops tile flops"; exit 1; }
  cat "$out/tile.v" >> "$out/netlist.v"
  flops=$((flops + tiles * tile_flops))
  echo "netlist: top and $tiles tiles of $tile_flops scan flops, $flops in all"
fi

iverilog -g2012 $define -o "$out/sim" -s scan_shift_tb \
  rtl/rqd_pkg.sv "$models" tb/reset_x/icg_model.v "$out/netlist.v" tb/scan/scan_shift_tb.sv \
  > "$out/compile.log" 2>&1 || { tail -n 20 "$out/compile.log"; echo "SCAN SHIFT FAIL: compile"; exit 1; }
status=0
timeout $limit vvp -n "$out/sim" +flops=$flops > "$out/sim.log" 2>&1 || status=$?
[ $status -eq 124 ] && echo "SCAN SHIFT FAIL: time-out after $limit s"
grep -E "^chains|ERROR|SCAN SHIFT" "$out/sim.log" | head -n 20
grep -q "^SCAN SHIFT PASS$" "$out/sim.log"
