source $::env(FLOW_SETUP)
source flow/lib.tcl
source flow/trees.tcl
source flow/$design/route.tcl
source flow/eco_patch.tcl
set_thread_count $::env(NUM_THREADS)
set start [clock seconds]
load_stage logic $repair_corners
set block [ord::get_db_block]
# make writes this stage's output here (route_round reads it)
set ::eco_stage_log $build_dir/route_wires.log

# GLOBAL ROUTE
# In a fresh session the global router has no routes to start from, so an
# incremental route there rerouted nothing ("rerouting 0 nets"), and the
# detailed router took the new connections off any guide, through CS4. The
# touched nets, and the nets whose old li1 or met1 wires lie on a new cell,
# lose their wires and are routed globally again instead. The second kind left the
# detailed router at 1,378 shorts after 16 rounds in a trial without it.
set ::env(ECO_ODB) $build_dir/logic.odb
set ::env(ECO_BASE_CELLS) $build_dir/base_cells.txt
set ::env(ECO_BLOCKED_NETS) $report_dir/blocked_nets.txt
exec openroad -python -exit eco/blocked_nets.py 2>@ stderr
set names {}
foreach file [list $report_dir/touched_nets.txt $report_dir/blocked_nets.txt] {
  set in [open $file]
  lappend names {*}[split [string trim [read $in]] "\n"]
  close $in
}
set names [lsort -unique $names]

set rerouted 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "ECO: touched net $name is missing" }
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
utl::info FLW 137 "ECO: [llength $names] touched and blocked nets, wires of $rerouted removed."

# The global router routes the nets without wires and leaves the others.
# The rows along the macro edges are closed as in the flow's global route,
# which leaves a few gcells at a pin over capacity (17 in the first trial),
# so congestion is allowed and the detailed router settles it.
#
# No layer is derated. The router already counts the routed wires of the
# other nets against each gcell's tracks, and the flow's derating on top of
# them made the channels round CS4 look full: the rerouted nets came out
# 1.67 times their half-perimeter, with 26 gcells over, and -3.86 ns of setup
# on global-route parasitics, against 1.29 times, none over and +0.59 ns
# without it (runs eco1_trials, trial 7).
set_global_routing_layer_adjustment met1-met4 0
close_macro_pin_rows $macro_track_pitch
global_route -congestion_iterations 50 -congestion_report_file $report_dir/route_global.congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
utl::info FLW 149 [format "ECO: setup %.3f ns with global-route parasitics." [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# DETAILED ROUTE
set route_args [list -output_drc $report_dir/route_detail.drc.rpt -verbose 1]
route_round {*}$route_args

# The global router holds the routes of this session's nets only, and
# repair_antennas crashed on it (in setDiodeLoc) in the third trial, so the
# antennas are repaired in a session of their own
save_stage route_wires
utl::info FLW 138 "ECO route stage done in [expr {[clock seconds] - $start}] s."
