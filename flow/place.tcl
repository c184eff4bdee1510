source $::env(FLOW_SETUP)
source flow/lib.tcl
set_thread_count $::env(NUM_THREADS)
set start [clock seconds]
load_stage place_global

# DETAILED PLACEMENT
# A tie cell beside some cells breaks npc.2, so ties keep a site free on each side
set_placement_padding -masters $tie_cell -left $conb_padding -right $conb_padding
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

save_stage place
report_stage place
record_stage place [expr {[clock seconds] - $start}]
