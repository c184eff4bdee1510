source $::env(FLOW_SETUP)
source flow/lib.tcl
source flow/trees.tcl
source flow/$design/route.tcl
source flow/eco_patch.tcl
set_thread_count $::env(NUM_THREADS)
set start [clock seconds]
load_stage route_wires $repair_corners
set block [ord::get_db_block]
# make writes this stage's output here (route_round reads it)
set ::eco_stage_log $build_dir/route_detail.log

# Violations as net and gate pin, read from the checker's report
proc antenna_violations {file} {
  check_antennas -report_file $file
  set in [open $file]
  set found {}
  set net ""
  set pin ""
  foreach line [split [read $in] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net]} continue
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
    if {[string match *VIOLATED* $line] && [list $net $pin] ni $found} { lappend found [list $net $pin] }
  }
  close $in
  return $found
}

# ANTENNAS
# repair_antennas crashed on this database (in setDiodeLoc, on dbInst
# getBBox), whose instance table has the holes of the swept cells. Each
# violating gate therefore gets a diode from here, placed beside it, and its
# net is routed again. A gate that still violates gets another one.
set route_args [list -output_drc $report_dir/route_detail.drc.rpt -verbose 1]
# Routed wires already count against the tracks, as in the route stage
set_global_routing_layer_adjustment met1-met4 0
close_macro_pin_rows $macro_track_pitch
set diodes 0
set antenna_round 0
set violations [antenna_violations $report_dir/route_detail.antenna_0.rpt]
while {[llength $violations] && $antenna_round < $antenna_rounds} {
  incr antenna_round
  set nets {}
  foreach violation $violations {
    lassign $violation net_name pin_name
    set slash [string last / $pin_name]
    set gate [eco_inst [string range $pin_name 0 [expr {$slash - 1}]]]
    incr diodes
    set diode [eco_cell eco1_antenna_$diodes $antenna_diode]
    eco_pin $diode DIODE [eco_net $net_name]
    $diode setLocation {*}[$gate getLocation]
    $diode setPlacementStatus PLACED
    lappend nets [eco_net $net_name]
  }
  detailed_placement
  check_placement -verbose
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  utl::info FLW 141 "ECO antenna round $antenna_round: [llength $violations] gate pins on [llength [lsort -unique $nets]] nets, $diodes diodes in all."
  global_route -allow_congestion
  route_round {*}$route_args
  set violations [antenna_violations $report_dir/route_detail.antenna_$antenna_round.rpt]
}
check_antennas -report_file $report_dir/route_detail.antenna.rpt

save_stage route_detail
utl::info FLW 140 "ECO antenna stage done in [expr {[clock seconds] - $start}] s, [llength $violations] gate pins left over."
