source $::env(FLOW_SETUP)
source flow/lib.tcl
set_thread_count $::env(NUM_THREADS)
set start [clock seconds]
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

# CORNER
# One corner a session. With both flow corners loaded, the fast model takes the
# slow corner's clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set rcx_rules_typical $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
switch $corner {
  ss_100C_1v60 { set cell_lib $lib_slow; set spef $build_dir/final_slow.spef }
  tt_025C_1v80 { set cell_lib $lib_typical; set spef $handoff_dir/${design}_typical.spef }
  ff_n40C_1v95 { set cell_lib $lib_fast; set spef $build_dir/final_fast.spef }
  default { error "VIEW_CORNER $corner is not one of ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95" }
}
read_liberty $cell_lib
# Both run-time SRAM copies are the kit's typical view, under two library names
read_liberty $view_dir/${sram_master}_slow.lib
read_db $build_dir/final.odb

# PARASITICS
# final.tcl extracts the slow and fast corners only, so the typical one is
# extracted here with the nominal rules.
if {$corner eq "tt_025C_1v80"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules_typical
  write_spef $spef
}
read_spef $spef

# CONSTRAINTS
# write_timing_model counts the driving cell of a clock port into every arc,
# and OpenSTA cannot remove a driving cell once set. While func.sdc is read,
# set_driving_cell therefore passes over the clock ports. They get a plain
# transition instead, the 150 ps that sign-off allows at a clock pin at the
# typical corner, since the models have no slew axis on the clock pin.
set clock_ports [get_ports {pix_clk reg_clk}]
set clock_transition 0.15
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set ports {}
  foreach port [lindex $args end] {
    if {$port ni $::clock_ports} { lappend ports $port }
  }
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_input_transition $clock_transition $clock_ports

# TIMING MODEL
# write_timing_model leaves the library's comment empty. It is filled with the
# caveat on the SRAM arcs, since the macro has a typical view only.
set lib $handoff_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib
set in [open $lib]
set text [read $in]
close $in
set note "Paths through the SRAMs rest on their typical view ($sram_master, tt 1.8 V 25 C) with a 10% derate and are estimates at $corner."
if {![regsub {comment\s*:\s*"";} $text "comment : \"$note\";" text]} {
  error "$lib: no comment attribute to fill"
}
set out [open $lib w]
puts -nonewline $out $text
close $out

puts "$corner model written in [expr {[clock seconds] - $start}] s"
