#!/bin/bash
# The reset check must fail on a copy of the RTL whose out_valid has lost its reset
set -euo pipefail

bad=build/checks/reset_x_bad/rtl
rm -rf "$bad"
mkdir -p "$bad"
cp rtl/*.sv "$bad"/
sed -i "/if (rst) begin/{n;/out_valid <= 1'b0;/d}" "$bad/rqd_output_buffer.sv"
if cmp -s rtl/rqd_output_buffer.sv "$bad/rqd_output_buffer.sv"; then
  echo "reset_x_bad: the fault was not planted"
  exit 1
fi

if checks/reset_x.sh "$bad" build/checks/reset_x_bad; then
  echo "reset_x_bad: the check passed a design without the out_valid reset"
  exit 1
fi
echo "reset_x_bad: the check failed as it must"
