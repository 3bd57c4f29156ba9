#!/bin/bash
# A small block's timing model, as the flow writes it, against its flat timing with the derates
# checks/view_ocv.sh [bad]: with 'bad', the model without the added OCV must fail.
set -uo pipefail

cd "$(dirname "$0")/.."
export RQD_ROOT=$PWD
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export VIEW_OCV_DIR=$PWD/build/checks/view_ocv
rm -rf "$VIEW_OCV_DIR"
mkdir -p "$VIEW_OCV_DIR"
command -v sta >/dev/null || { echo "view_ocv: FAIL, no sta"; exit 1; }
[ -d "$FLOW_HOME/platforms/asap7" ] || { echo "view_ocv: FAIL, no asap7 platform in $FLOW_HOME"; exit 1; }

run() {
  sta -exit -no_init -no_splash checks/view_ocv.tcl > "$VIEW_OCV_DIR/$1.log" 2>&1
  local status=$?
  grep "^view_ocv" "$VIEW_OCV_DIR/$1.log"
  return $status
}

VIEW_OCV_STEP=write run write || { echo "view_ocv: FAIL, the model was not written"; exit 1; }

if [ "${1:-}" = bad ]; then
  if VIEW_OCV_STEP=compare VIEW_OCV_LIB=$VIEW_OCV_DIR/blk_raw.lib run compare_raw; then
    echo "view_ocv_bad: the check passed the model without OCV on its check arcs"
    exit 1
  fi
  grep -q "^view_ocv: FAIL" "$VIEW_OCV_DIR/compare_raw.log" \
    || { echo "view_ocv_bad: the compare step stopped without a verdict"; exit 1; }
  echo "view_ocv_bad: the check failed as it must"
  exit 0
fi

VIEW_OCV_STEP=compare VIEW_OCV_LIB=$VIEW_OCV_DIR/blk.lib run compare \
  || { grep -q "^view_ocv: FAIL" "$VIEW_OCV_DIR/compare.log" || echo "view_ocv: FAIL, the compare step stopped"; exit 1; }
