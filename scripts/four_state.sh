#!/bin/bash
# Four-state simulation of the RTL after reset, in Icarus with the kit's cell
# and SRAM models. Usage: scripts/four_state.sh [RTL_FOLDER]
set -euo pipefail
rtl=${1:-rtl}
out=build/four_state
mkdir -p $out

# The kit's SRAM model uses its array before declaring it, which Icarus
# rejects. A run-time copy declares it first.
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
awk '/^reg \[DATA_WIDTH-1:0\] +mem/ {next} {print} /parameter T_HOLD/ {print "reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];"}' $sram \
  | sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' > $out/sram_model.v

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
iverilog -g2012 -o $out/four_state.vvp -DFUNCTIONAL -DUNIT_DELAY=#1 \
  -s four_state_tb tests/four_state/four_state_tb.sv \
  $rtl/*.sv $rtl/sky130/*.sv $out/sram_model.v $cells/primitives.v $cells/sky130_fd_sc_hd.v \
  > $out/build.log 2>&1 || { tail -20 $out/build.log; exit 1; }
vvp -n $out/four_state.vvp > $out/run.log 2>&1 || true
tail -3 $out/run.log
grep -q "^FOUR-STATE PASS" $out/run.log
