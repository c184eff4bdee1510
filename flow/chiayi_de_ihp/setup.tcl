# DESIGN
set design chiayi_de
set build_dir build/chiayi_de_ihp
set report_dir $build_dir/reports
set rtl_files [concat [lsort [glob rtl/*.sv]] [lsort [glob rtl/ihp/*.sv]]]

# KIT
set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set lib_slow $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set lib_fast $cell_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set lib_typical $cell_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set port_buffer sg13g2_buf_4

# SRAM
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_lib $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib
set sram_lib_fast $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib

# Scan twins and latches stay out of synthesis, as on sky130
set synth_dont_use {
  sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
  sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1
  sg13g2_dllrq_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
  sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8 sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8
}

# SYNTHESIS
set synth_booth 1
set synth_noabc 1
set abc_script flow/abc_delay.script
set abc_delay_ps 12000
set synth_units {control line_store statistics regression coef_store reconstruct}
set synchronizer_modules {sync_2ff reset_sync}
