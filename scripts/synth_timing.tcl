# Slow-corner timing of a synthesized netlist with ideal clocks and no wires,
# for the port record. The kit comes from the KIT variable (sky130 or ihp).

set kit $::env(KIT)
set pdk $::env(PDK_ROOT)
if {$kit eq "sky130"} {
  set netlist build/chiayi_de/synth.v
  set cell_lib $pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
  set sram sky130_sram_2kbyte_1rw1r_32x512_8
  set sram_lib $pdk/sky130A/libs.ref/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
  set sram_derate 1.10
} else {
  set netlist build/chiayi_de_ihp/synth.v
  set cell_lib $pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  set sram RM_IHPSG13_2P_512x32_c2_bm_bist
  set sram_lib $pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
  set sram_derate 1.05
}

read_liberty $cell_lib
read_liberty $sram_lib
read_verilog $netlist
link_design chiayi_de

# CLOCKS
create_clock -name pix_clk -period 12.626 [get_ports pix_clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.38 [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# DERATES
# The sky130 SRAM has a typical view only, so its late arcs take a 10% derate in place of 5%
set_timing_derate -late 1.05
set_timing_derate -early 0.95
set_timing_derate -cell_delay -late $sram_derate [get_lib_cells */$sram]

# Register-to-register paths only: the two clocks are compared apart, and
# ports have no budget in this estimate.
set_false_path -from [get_clocks pix_clk] -to [get_clocks reg_clk]
set_false_path -from [get_clocks reg_clk] -to [get_clocks pix_clk]

report_worst_slack -max -digits 3
report_checks -path_delay max -group_path_count 1 -digits 3
report_checks -path_delay max -group_path_count 10 -format end -digits 3
