#!/bin/bash
# Acceptance of the hand-off views: the layout session, then one session for
# each corner. A session passes only if it exits cleanly with its verdict.
set -u
views=${1:?hand-off folder}
out=${2:?output folder}
threads=${NUM_THREADS:-4}
limit=${ACCEPT_LIMIT:-600}
mkdir -p $out

status=0
for step in layout ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do
  log=$out/$step.log
  ACCEPT_VIEWS=$views ACCEPT_STEP=$step ACCEPT_OUT=$out \
    timeout $limit openroad -no_init -exit -threads $threads scripts/accept.tcl > $log 2>&1
  code=$?
  echo "== $step"
  grep -E "^(PASS|FAIL|     )" $log
  if [ $code -ne 0 ] || ! grep -qx "accept $step: PASS" $log; then
    grep -E "^(accept $step:|Error|\[ERROR)" $log
    [ $code -ne 0 ] && echo "$step: session ended with exit code $code (124 is the $limit s limit), see $log"
    status=1
  fi
done

# Each model against the flat timing of the layout netlist and its parasitics,
# in the same one-instance top. No model may give a port more slack than the
# layout does, beyond the tolerance.
tolerance_ps=${ACCEPT_TOLERANCE_PS:-2}
for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do
  echo "== bound $corner"
  ok=1
  for kind in flat model; do
    TOP_CORNER=$corner TOP_KIND=$kind TOP_VIEWS=$views TOP_OUT=$out/${kind}_$corner.tsv \
      timeout $limit sta -no_init -exit flow/top_timing.tcl > $out/${kind}_$corner.log 2>&1
    code=$?
    if [ $code -ne 0 ] || ! grep -q "^top_timing $kind $corner:" $out/${kind}_$corner.log; then
      grep -E "^(Error|\[ERROR)" $out/${kind}_$corner.log
      echo "bound $corner: the $kind top did not finish (exit code $code), see $out/${kind}_$corner.log"
      ok=0
    fi
  done
  if [ $ok = 1 ]; then
    python3 scripts/model_check.py $out/flat_$corner.tsv $out/model_$corner.tsv $tolerance_ps > $out/bound_$corner.log 2>&1 || ok=0
    cat $out/bound_$corner.log
  fi
  [ $ok = 1 ] || status=1
done

echo "ACCEPT $( [ $status = 0 ] && echo PASS || echo FAIL ) on $views"
exit $status
