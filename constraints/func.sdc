# CLOCKS
create_clock -name pix_clk -period 12.626 [get_ports pix_clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.38 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: shift disabled and the reset synchronizers in use. The flow
# leaves both inputs free so that shift paths are timed and repaired too.
if {![info exists ::scan_inputs_free] || !$::scan_inputs_free} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
}

# PORTS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
source /opt/signoff/sdc.tcl

# PIXEL STREAM
set pixel [at_mean_arrival pix_clk]
set_input_delay {*}$pixel -max 5.0 [get_ports {pix_in_valid pix_in_data[*] pix_in_sof pix_in_eol pix_in_eof}]
set_input_delay {*}$pixel -min 0.0 [get_ports {pix_in_valid pix_in_data[*] pix_in_sof pix_in_eol pix_in_eof}]
set_output_delay {*}$pixel -max 5.7 [get_ports {pix_out_valid pix_out_data[*] pix_out_sof pix_out_eol pix_out_eof}]
set_output_delay {*}$pixel -min 0.0 [get_ports {pix_out_valid pix_out_data[*] pix_out_sof pix_out_eol pix_out_eof}]

# REGISTER PORT
set register [at_mean_arrival reg_clk]
set_input_delay {*}$register -max 20.0 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$register -min 0.0 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$register -max 20.0 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$register -min 0.0 [get_ports {cfg_ack cfg_rdata[*]}]

# SCAN
# Chains 0 to 6 shift on pix_clk and chain 7 on reg_clk
set_input_delay {*}$pixel -max 4.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$pixel -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$pixel -max 4.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$pixel -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$register -max 4.0 [get_ports {scan_in[7]}]
set_input_delay {*}$register -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$register -max 4.0 [get_ports {scan_out[7]}]
set_output_delay {*}$register -min 0.0 [get_ports {scan_out[7]}]

# RESETS
# Both resets are asserted asynchronously and released through a two-flop
# synchronizer in their own domain. Bound the raw input's wire to the
# synchronizers and drop the meaningless hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {pix_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {pix_rst_n reg_rst_n}]

# CROSSINGS
# The request and acknowledge toggles and each domain's reset pass through
# two-flop synchronizers, and the held parameter set is read only after the
# synchronized request. Every such path must settle within one pixel clock
# period, whatever the two clock trees do, and has no hold relation.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks pix_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks reg_clk]

# DERATES AND LIMITS
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has only a typical view, so it takes twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
# The SRAM pins' own 0.04 ns limit is met by no cell, so every net, theirs
# included, is held to this one.
set_max_transition 0.75 [current_design]
