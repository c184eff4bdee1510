# DESIGN
set design chiayi_de
set build_dir build/chiayi_de
set report_dir $build_dir/reports
set rtl_files [concat [lsort [glob rtl/*.sv]] [lsort [glob rtl/sky130/*.sv]]]

# KIT
set platform_dir /opt/orfs/flow/platforms/sky130hd
set cell_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set lib_slow $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set lib_fast $cell_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set lib_typical $cell_dir/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
# Corners timed from the clock tree on, where hold is repaired
set repair_corners {slow typical fast}
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell sky130_fd_sc_hd__conb_1
set tie_high [list $tie_cell HI]
set tie_low [list $tie_cell LO]
set port_buffer sky130_fd_sc_hd__buf_4

# SRAM
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set sram_lef $sram_dir/lef/$sram_master.lef
set sram_lib $sram_dir/lib/${sram_master}_TT_1p8V_25C.lib
set view_dir $build_dir/views

# Enable flops are kept out because their scan twin (sedfxtp) costs twice the
# delay of a plain scan flop and a mux.
set dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__sedf*
}
# Repair keeps off the weakest buffers, which an earlier repair put on nets
# of 750 um
set repair_dont_use {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__buf_1}
set synth_dont_use [concat $dont_use {
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sdlclkp_* sky130_fd_sc_hd__dlclkp_*
  sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__einv* sky130_fd_sc_hd__ebuf*
}]

# SYNTHESIS
set synth_booth 1
set synth_noabc 1
set abc_script flow/abc_delay.script
set abc_delay_ps 12000
set synth_units {control line_store statistics regression coef_store reconstruct}
set synchronizer_modules {sync_2ff reset_sync}

# FLOORPLAN
set target_utilization 0.46
set core_margin 10.0
set row_height 2.72
set site_width 0.46
set macro_track_pitch 6.9
set macro_track_offset 0.8
set tap_distance 14
set pin_order flow/chiayi_de/pin_order.cfg
set pin_layer_horizontal met3
set pin_layer_vertical met2

# ROUTING LAYERS
set min_routing_layer met1
set max_routing_layer met4
set min_clock_layer met3
set max_clock_layer met4

# PLACEMENT
set place_density 0.50
set place_timing_driven 1
set conb_padding 1

# SCAN
set scan_pix_chains 7
