source $::env(FLOW_SETUP)
source flow/lib.tcl
source flow/scan.tcl
set_thread_count $::env(NUM_THREADS)
set start [clock seconds]
load_stage floorplan

# GLOBAL PLACEMENT
set options [list -density $place_density]
if {$place_timing_driven} { lappend options -timing_driven }
global_placement {*}$options

# SCAN CHAINS
stitch_scan_chains $scan_pix_chains $build_dir/synchronizers.txt $report_dir/scan_chains.txt

# PORTS AND ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
repair_design
repair_tie_fanout -separation 5 [lindex [get_lib_pins */$tie_cell/LO] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins */$tie_cell/HI] 0]
estimate_parasitics -placement

save_stage place_global
report_stage place_global
record_stage place_global [expr {[clock seconds] - $start}]
