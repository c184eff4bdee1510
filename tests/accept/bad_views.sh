#!/bin/bash
# The acceptance run must fail on damaged views: pix_out_valid moved to the
# west edge of the LEF, its clock-to-output 5 ns later in the ss model, and
# the setup of pix_in_valid 0.1 ns shorter in the tt model. Both model changes
# make a model more optimistic than the layout, for output hold at ss and
# input setup at tt.
set -u
good=${1:-build/chiayi_de/handoff}
out=${2:-build/accept/bad}
mkdir -p $out
python3 tests/accept/make_bad.py $good $out/views || { echo "could not build the bad views"; exit 1; }

scripts/accept.sh $out/views $out/run > $out/accept.log 2>&1
code=$?
grep -E "^(==|FAIL|ACCEPT)" $out/accept.log

status=0
expect() {
  if ! grep -qE "$2" $out/run/$1.log; then
    echo "$1: expected '$2'"
    status=1
  fi
}
[ $code -ne 0 ] || { echo "the acceptance run passed on the bad views"; status=1; }
expect layout "^FAIL edges .*pix_out_valid is not on the E edge"
expect layout "^FAIL pin-order .*E edge differs"
expect ss_100C_1v60 "^FAIL window pix_clk"
expect tt_025C_1v80 "^accept tt_025C_1v80: PASS$"
expect ff_n40C_1v95 "^accept ff_n40C_1v95: PASS$"
# Later earliest clock-to-output is optimistic for hold
expect bound_ss_100C_1v60 "^FAIL bound pixel_output +hold .*pix_out_valid"
expect bound_tt_025C_1v80 "^FAIL bound pixel_input +setup"
expect bound_tt_025C_1v80 "pix_in_valid (rise|fall) setup: .* optimistic"
expect bound_ff_n40C_1v95 "^model bound: PASS"
[ $status -eq 0 ] && echo "the acceptance run failed on the three damaged views, as it must"
exit $status
