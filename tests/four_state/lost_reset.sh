#!/bin/bash
# The four-state check must fail on RTL whose output markers lose their reset.
set -uo pipefail
copy=build/four_state_lost_reset
rm -rf $copy
mkdir -p $copy
cp -r rtl/. $copy/
sed -i 's/      valid_delay <= .0;/      valid_delay <= valid_delay;/' $copy/output_markers.sv
if ! grep -q "valid_delay <= valid_delay;" $copy/output_markers.sv; then
  echo "lost_reset: the reset line was not found"
  exit 1
fi
if scripts/four_state.sh $copy; then
  echo "lost_reset: the four-state check passed on a lost reset"
  exit 1
fi
echo "lost_reset: the four-state check failed, as it must"
