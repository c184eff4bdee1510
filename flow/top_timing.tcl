set corner $::env(TOP_CORNER)
set kind $::env(TOP_KIND)
set views $::env(TOP_VIEWS)
set out_file $::env(TOP_OUT)
set design chiayi_de
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set sram_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
set netlist $views/$design.v
set spef $views/${design}_[dict get {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast} $corner].spef
set model $views/${design}_$corner.lib
if {[info exists ::env(TOP_MODEL)]} { set model $::env(TOP_MODEL) }

# TOP NETLIST
# One instance of the block, every block port on a top port of the same name.
# The ports come from the hand-off netlist, so both kinds of top are the same.
set in [open $netlist]
set header {}
while {[gets $in line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
    lappend header [list $direction [string trim $range] $name]
  }
  if {[regexp {^\s*wire\s} $line]} break
}
close $in
if {![llength $header]} { error "$netlist: no port declarations" }
set top_file [file rootname $out_file].v
set out [open $top_file w]
set names [lmap port $header { lindex $port 2 }]
puts $out "module ${design}_top ([join $names {, }]);"
foreach port $header {
  lassign $port direction range name
  puts $out "  $direction $range $name;"
}
puts $out "  $design u_block ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
puts $out "endmodule"
close $out

# BLOCK
read_liberty $cell_lib
if {$kind eq "model"} {
  read_liberty $model
} elseif {$kind eq "flat"} {
  read_liberty $sram_lib
  read_verilog $netlist
} else {
  error "TOP_KIND $kind is neither model nor flat"
}
read_verilog $top_file
link_design ${design}_top

# The block's layout is timed as its sign-off times it: extracted parasitics,
# 5% derates on its cells and wires, 10% on the SRAM with its typical view
# only, and the functional mode. The model carries those derates already.
if {$kind eq "flat"} {
  read_spef -path u_block $spef
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# CLOCKS
# Propagated, so that the edge at the top's clock port is the edge at the
# block's clock pins, with 150 ps of transition there
create_clock -name pix_clk -period 12.626 [get_ports pix_clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0.38 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_input_transition 0.15 [get_ports {pix_clk reg_clk}]

# PORTS
# The budgets refer to the top's port clock at the block's clock pin (a lag
# of 0). A lag moves the slack of both kinds of top by the same amount.
set data_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {pix_clk reg_clk}} { lappend data_inputs $port }
}
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X $data_inputs
set_load 0.010 [all_outputs]
set groups {
  pixel_input     input  pix_clk 5.0  {pix_in_valid pix_in_data[*] pix_in_sof pix_in_eol pix_in_eof}
  pixel_output    output pix_clk 5.7  {pix_out_valid pix_out_data[*] pix_out_sof pix_out_eol pix_out_eof}
  register_input  input  reg_clk 20.0 {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}
  register_output output reg_clk 20.0 {cfg_ack cfg_rdata[*]}
}
foreach {group direction clock delay patterns} $groups {
  set ports [get_ports $patterns]
  if {$direction eq "input"} {
    set_input_delay -clock $clock -max $delay $ports
    set_input_delay -clock $clock -min 0.0 $ports
  } else {
    set_output_delay -clock $clock -max $delay $ports
    set_output_delay -clock $clock -min 0.0 $ports
  }
}

# SLACK BY PORT AND EDGE
# The edge is the port's own transition, so that each line matches one arc of
# the model. A port that starts or ends no path (an unread input, a constant
# output) reads INF.
proc worst_slack {direction edge delay port} {
  set end [expr {$direction eq "input" ? "-${edge}_from" : "-${edge}_to"}]
  set paths [find_timing_paths $end $port -path_delay $delay -group_path_count 1]
  if {![llength $paths]} { return INF }
  return [get_property [lindex $paths 0] slack]
}

set out [open $out_file w]
puts $out "group\tport\tedge\tsetup_ns\thold_ns"
foreach {group direction clock delay patterns} $groups {
  foreach port [get_ports $patterns] {
    foreach edge {rise fall} {
      puts $out [join [list $group [get_name $port] $edge \
        [worst_slack $direction $edge max $port] [worst_slack $direction $edge min $port]] "\t"]
    }
  }
}
close $out
puts "top_timing $kind $corner: [llength [get_ports *]] ports, slacks in $out_file"
