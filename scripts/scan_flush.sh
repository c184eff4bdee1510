#!/bin/bash
set -uo pipefail

if [ $# -ne 3 ]; then
  echo "usage: scripts/scan_flush.sh NETLIST CHAINS_FILE OUT_DIR" >&2
  exit 2
fi
netlist=$1
chain_list=$2
out=$3
here=$(cd "$(dirname "$0")" && pwd)
cells=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
compile_limit=${SCAN_FLUSH_COMPILE_LIMIT:-600}
run_limit=${SCAN_FLUSH_RUN_LIMIT:-900}
chains=8

fail() {
  echo "$1"
  echo "SCAN FLUSH FAIL"
  exit 1
}

# INPUTS
[ -s "$netlist" ] || fail "no netlist at $netlist"
[ -s "$chain_list" ] || fail "no chain list at $chain_list"
[ -s "$cells/sky130_fd_sc_hd.v" ] || fail "no cell models in $cells"
mkdir -p "$out" || fail "cannot create $out"
rm -f "$out"/{build.log,run.log,scan_flush.vvp,chain_ends.svh,flops.txt,list_errors.txt}

# CHAIN LIST
parsed=$(awk -v chains=$chains '
  NF == 0 { next }
  NF == 6 && $1 == "chain" && $2 ~ /^[0-9]+$/ && $2 < chains && ($3 == "pix_clk" || $3 == "reg_clk") && $4 ~ /^[1-9][0-9]*$/ {
    if ($2 in seen) { print "duplicate chain " $2 " on line " NR > "/dev/stderr"; bad = 1; next }
    seen[$2] = 1
    print
    next
  }
  { print "unparsed line " NR ": " $0 > "/dev/stderr"; bad = 1 }
  END {
    for (i = 0; i < chains; i++) if (!(i in seen)) { print "chain " i " is not listed" > "/dev/stderr"; bad = 1 }
    exit bad
  }' "$chain_list" 2> "$out/list_errors.txt") || fail "$(cat "$out/list_errors.txt")"

# FIRST AND LAST FLOPS
# The list writes names as the database does (brackets escaped by a
# backslash). The netlist has them as Verilog escaped identifiers.
verilog_name() {
  local name=${1//\\/}
  if [[ $name =~ ^[A-Za-z_][A-Za-z0-9_\$]*$ ]]; then echo "$name"; else echo "\\$name"; fi
}
plusargs=()
declare -A flops
while read -r _ index clock length first last; do
  plusargs+=("+length$index=$length" "+clock$index=$clock")
  flops[first,$index]=$(verilog_name "$first")
  flops[last,$index]=$(verilog_name "$last")
done <<< "$parsed"

printf '%s\n' "${flops[@]}" > "$out/flops.txt"
found=$(awk 'NR == FNR { wanted[$0] = 1; next }
  $1 ~ /^sky130_fd_sc_hd__sdf/ && ($2 in wanted) { print $2 }' "$out/flops.txt" "$netlist")
problems=0
: > "$out/chain_ends.svh"
for ((index = 0; index < chains; index++)); do
  for end in first last; do
    name=${flops[$end,$index]}
    if ! grep -qxF -- "$name" <<< "$found"; then
      echo "chain $index: $end flop $name is not a scan flop of the netlist"
      problems=1
      continue
    fi
    # Escaped identifiers end at white space
    [[ $name == \\* ]] && name="$name "
    echo "assign ${end}_q[$index] = dut.$name.Q;" >> "$out/chain_ends.svh"
  done
done

# SCAN_OUT DRIVERS
# A net left over from before stitching can keep the name of a scan_out bit.
# The netlist then ties it to the port, which shows as X in the shift.
for ((index = 0; index < chains; index++)); do
  drivers=$(grep -cE "\.(X|Y|Q|Q_N|LO|HI|GCLK)\(scan_out\[$index\]\)|assign scan_out\[$index\] =" "$netlist")
  if [ "$drivers" -gt 1 ]; then
    echo "chain $index: scan_out[$index] has $drivers drivers in the netlist"
    problems=1
  fi
done

# COMPILE
defines=(-DFUNCTIONAL -DUNIT_DELAY=#1)
grep -q '\.VPWR(' "$netlist" && defines+=(-DUSE_POWER_PINS)
timeout $compile_limit iverilog -g2012 -o "$out/scan_flush.vvp" "${defines[@]}" -I "$out" -s scan_flush_tb \
  "$here/scan_flush_tb.sv" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$netlist" > "$out/build.log" 2>&1
code=$?
[ $code -eq 124 ] && fail "compile timed out after $compile_limit s"
if [ $code -ne 0 ]; then
  grep -i error "$out/build.log" | head -10
  fail "compile error, see $out/build.log"
fi

# SHIFT
timeout $run_limit vvp -n "$out/scan_flush.vvp" "${plusargs[@]}" > "$out/run.log" 2>&1
code=$?
grep "^chain " "$out/run.log"
[ $code -eq 124 ] && fail "simulation timed out after $run_limit s"
[ $code -ne 0 ] && fail "simulator exited with code $code, see $out/run.log"
grep -q "^SHIFT DONE" "$out/run.log" || fail "simulation ended early, see $out/run.log"

# VERDICT
passed=$(grep -c "^chain [0-9]* .* PASS$" "$out/run.log")
failed=$(grep -c "^chain [0-9]* .* FAIL$" "$out/run.log")
if [ $problems -ne 0 ] || [ "$passed" -ne $chains ] || [ "$failed" -ne 0 ]; then
  echo "SCAN FLUSH FAIL"
  exit 1
fi
echo "SCAN FLUSH PASS"
