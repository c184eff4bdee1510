#!/bin/bash
# capture_order.tcl must fail on a late capture register and on a corner without extracted parasitics.
set -u
build=${1:-build/chiayi_de}
bad_dir=${2:-$build/capture_order_bad}
threads=${NUM_THREADS:-2}
good=$build/final.odb
slow=$build/final_slow.spef
fast=$build/final_fast.spef
typical=$build/handoff/chiayi_de_typical.spef
mkdir -p $bad_dir
for file in $good $slow $fast $typical; do
  [ -r $file ] || { echo "missing input $file"; exit 1; }
done

# LATE CAPTURE REGISTER
# Four clock delay cells ahead of one capture register of the first macro put
# its clock after the macro's read clock at every corner.
cat > $bad_dir/make_bad.tcl <<'TCL'
source $::env(FLOW_SETUP)
source flow/lib.tcl
source flow/$design/clock.tcl
source scripts/capture_order.tcl
read_views
read_db $::env(GOOD_ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach macro [$block getInsts] {
  if {[[$macro getMaster] isBlock]} break
}
set name [$macro getName]
set wrapper [string range $name 0 [expr {[string last . $name] - 1}]]
set register [lindex [capture_registers [$block findInst $wrapper.$capture_gate_cell]] 0]
set pin [get_pins -of_objects [get_cells [$register getName]] -filter "is_register_clock"]
set box [[sta::sta_to_db_pin $pin] getBBox]
set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
for {set stage 1} {$stage <= 4} {incr stage} {
  insert_buffer -buffer_cell $capture_delay_cell -load_pins $pin -location $location \
    -buffer_name bad_capture_delay_$stage -net_name bad_capture_$stage
}
puts "late: $name [get_full_name $pin]"
write_db $::env(BAD_DIR)/late.odb
TCL
GOOD_ODB=$good BAD_DIR=$bad_dir openroad -no_init -exit -threads $threads $bad_dir/make_bad.tcl \
  > $bad_dir/make_late.log 2>&1 || { echo "could not build the late database"; tail $bad_dir/make_late.log; exit 1; }
grep "^late: " $bad_dir/make_late.log

# RUNS
run() {
  local name=$1
  shift
  env "$@" CHECK_REPORT=$bad_dir/$name.rpt openroad -no_init -exit -threads $threads scripts/capture_order.tcl > $bad_dir/$name.log 2>&1
  code=$?
  echo "$name: exit $code"
  grep -E "FAIL|capture order:" $bad_dir/$name.rpt | sed "s/^/$name: /"
}

status=0
expect() {
  if ! grep -qE "$2" $bad_dir/$1.rpt; then
    echo "$1: no line matching '$2'"
    status=1
  fi
}

run late CHECK_ODB=$bad_dir/late.odb CHECK_SPEF_SLOW=$slow CHECK_SPEF_FAST=$fast CHECK_SPEF_TYPICAL=$typical
[ $code -eq 1 ] || { echo "late: exit $code, 1 expected"; status=1; }
for corner in slow typical fast; do
  expect late " $corner +[-0-9.]+ +[-0-9.]+ +[-0-9.]+ +[0-9]+  FAIL$"
done

run missing CHECK_ODB=$good CHECK_SPEF_SLOW=$slow CHECK_SPEF_FAST=$fast CHECK_SPEF_TYPICAL=$bad_dir/missing_typical.spef
[ $code -eq 1 ] || { echo "missing: exit $code, 1 expected"; status=1; }
expect missing " typical .*FAIL \(no extracted parasitics\)$"
expect missing "^spef typical +none$"

[ $status -eq 0 ] && echo "capture_order failed the late capture register and the unmeasured corner, as it must"
exit $status
