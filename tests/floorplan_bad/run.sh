#!/bin/bash
# check_floorplan must fail on a floorplan that breaks the plan.
set -u
good=${1:-build/chiayi_de/place_global.odb}
bad_dir=build/chiayi_de/floorplan_bad
mkdir -p $bad_dir
GOOD_ODB=$good BAD_DIR=$bad_dir openroad -no_init -exit tests/floorplan_bad/make_bad.tcl > $bad_dir/make_bad.log 2>&1 || {
  echo "could not build the bad databases"; tail $bad_dir/make_bad.log; exit 1; }

status=0
for case in rotated:macros rotated_taller:outline; do
  name=${case%%:*}
  check=${case##*:}
  CHECK_ODB=$bad_dir/$name.odb openroad -no_init -exit scripts/check_floorplan.tcl > $bad_dir/$name.log 2>&1
  code=$?
  grep -E "^(PASS|FAIL)|check_floorplan:" $bad_dir/$name.log | sed "s/^/$name: /"
  if [ $code -eq 0 ] || ! grep -q "^FAIL $check " $bad_dir/$name.log; then
    echo "$name: check_floorplan did not fail on $check"
    status=1
  fi
done
[ $status -eq 0 ] && echo "check_floorplan failed on every bad floorplan, as it must"
exit $status
