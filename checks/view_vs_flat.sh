#!/bin/bash
# One input of a level: flat timing of its paths with the derates against the level's Liberty view in a wrapper
# checks/view_vs_flat.sh LEVEL CORNER PORT OUT_DIR [BUILD_DIR]
# LEVEL is rqd_tile or rqd_top. For the top, the flat session holds the tiles
# as their views, so PORT should lead to the top's own registers.
set -uo pipefail

cd "$(dirname "$0")/.."
level=$1
corner=$2
port=$3
out=$(realpath -m "$4")
build=$(realpath -m "${5:-build}")
flow=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$out"
fail() { echo "view_vs_flat: FAIL, $*"; exit 1; }

case $level in
  rqd_tile)
    netlist=$build/rqd_tile/results/asap7/rqd_tile/base/6_final.v; spef=${netlist%.v}.spef
    view=$build/views/rqd_tile_$corner.lib; sdc=$build/views/rqd_tile_${corner}_view.sdc; extra="" ;;
  rqd_top)
    results=$build/rqd_top/results/asap7/rqd_top/base
    netlist=$results/6_final.v; spef=$results/6_final.spef
    view=$build/handoff/rqd_top_$corner.lib; sdc=$build/handoff/rqd_top_${corner}_view.sdc
    extra=$build/views/rqd_tile_$corner.lib ;;
  *) fail "unknown level $level" ;;
esac
for file in $netlist $spef $view $sdc $extra; do
  [ -s "$file" ] || fail "missing $file"
done
case $corner in
  fast) variable=BC_NLDM_LIB_FILES ;;
  slow) variable=WC_NLDM_LIB_FILES ;;
  typical) variable=TC_NLDM_LIB_FILES ;;
  *) fail "unknown corner $corner" ;;
esac
libs=$(make --no-print-directory -C "$flow" DESIGN_CONFIG="$PWD/flow/rqd_top/config.mk" "print-$variable" 2>/dev/null \
  | sed -n "s/^$variable: //p")
[ -n "$libs" ] || fail "no library list $variable"

# wrapper with the level's ports, from the netlist's module header
python3 - "$netlist" "$level" "$out/wrap.v" <<'PY' || fail "no wrapper"
import re, sys
netlist, level, target = sys.argv[1:]
text = open(netlist).read()
match = re.search(r"module\s+%s\s*\((.*?)\);" % level, text, re.S)
ports = [name.strip() for name in match.group(1).split(",")]
declarations = []
for line in text[match.end():].splitlines():
    if re.match(r"\s*(input|output)\b", line):
        declarations.append(line.strip())
    elif line.strip():
        break
with open(target, "w") as handle:
    handle.write("module wrap (%s);\n" % ", ".join(ports))
    handle.write("\n".join(declarations) + "\n")
    handle.write("  %s block (%s);\nendmodule\n" % (level, ", ".join(".%s(%s)" % (name, name) for name in ports)))
PY

cat > "$out/session.tcl" <<TCL
foreach lib {$libs $extra} { read_liberty \$lib }
if {\$::env(VVF_STEP) eq "flat"} {
  read_verilog $netlist
  link_design $level
} else {
  read_liberty $view
  read_verilog $out/wrap.v
  link_design wrap
}
read_sdc $sdc
if {\$::env(VVF_STEP) eq "flat"} {
  read_spef $spef
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
foreach edge {rise fall} {
  foreach min_max {min max} {
    set ends [find_timing_paths -\${edge}_from [get_ports {$port}] -path_delay \$min_max -group_path_count 1 -endpoint_path_count 1]
    if {[llength \$ends] == 0} {
      puts "view_vs_flat: \$::env(VVF_STEP) \$edge \$min_max none"
    } else {
      set end [lindex \$ends 0]
      puts [format "view_vs_flat: %s %s %s %.3f %s" \$::env(VVF_STEP) \$edge \$min_max [expr {[\$end slack] * 1e12}] \
        [get_full_name [[\$end path] pin]]]
    }
  }
}
TCL
for step in flat model; do
  VVF_STEP=$step sta -exit -no_init -no_splash "$out/session.tcl" > "$out/$step.log" 2>&1 || fail "the $step session stopped (log $out/$step.log)"
  [ "$(grep -c '^view_vs_flat:' "$out/$step.log")" -eq 4 ] || fail "the $step session gave no slacks (log $out/$step.log)"
done

echo "$level $corner $port: slack in ps, flat with the derates against the view"
printf "%-5s %-5s %10s %10s %8s  %s\n" edge check flat view "view-flat" "flat endpoint"
paste <(grep '^view_vs_flat:' "$out/flat.log") <(grep '^view_vs_flat:' "$out/model.log") \
  | awk '{ printf "%-5s %-5s %10s %10s %8.3f  %s\n", $3, ($4 == "min" ? "hold" : "setup"), $5, $11, $11 - $5, $6 }'
