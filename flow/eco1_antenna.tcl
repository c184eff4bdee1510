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

# Violations as net and gate pin, with the worst ratio and its bound, read
# from the checker's report
proc antenna_violations {file} {
  check_antennas -report_file $file
  set in [open $file]
  set found {}
  set net ""
  set pin ""
  set ratio 0
  foreach line [split [read $in] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net]} continue
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
    if {[regexp {area ratio:\s+([0-9.]+)} $line -> ratio]} continue
    if {![regexp {Required ratio:\s+([0-9.]+).*VIOLATED} $line -> required]} continue
    set key [list $net $pin]
    if {[dict exists $found $key] && [lindex [dict get $found $key] 0] - [lindex [dict get $found $key] 1] >= $ratio - $required} continue
    dict set found $key [list $ratio $required]
  }
  close $in
  return $found
}

# Places of the cells that are not the start's, which legalization may move
proc new_cell_places {} {
  set base [eco_base_cells]
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $base [$inst getName]]} continue
    dict set places [$inst getName] [$inst getLocation]
  }
  return $places
}

# Signal nets of the cells that legalization moved since a snapshot
proc moved_cell_nets {before} {
  set nets {}
  dict for {name place} [new_cell_places] {
    if {![dict exists $before $name] || [dict get $before $name] eq $place} continue
    foreach iterm [[eco_inst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      lappend nets $net
    }
  }
  return $nets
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

# A gate that still violates gets as many more diodes as the rise of its
# bound per diode in the last round says it needs, and one more. In trial 8
# a long met3 wire to a mux input broke the side-area rule at 6,121 against
# a bound of 3,304, which each diode raised by 174, so one diode a round
# left it open after five rounds.
set diode_history {}
set antenna_diodes_per_gate 32
proc antenna_diode_count {violation ratio required} {
  set count 1
  if {[dict exists $::diode_history $violation]} {
    lassign [dict get $::diode_history $violation] last_required last_count
    set gain [expr {($required - $last_required) / $last_count}]
    if {$gain > 0} {
      set count [expr {int(ceil(($ratio - $required) / $gain)) + 1}]
    } else {
      set count [expr {2 * $last_count}]
    }
  }
  set count [expr {min($count, $::antenna_diodes_per_gate)}]
  dict set ::diode_history $violation [list $required $count]
  return $count
}

set diodes 0
set antenna_round 0
set violations [antenna_violations $report_dir/route_detail.antenna_0.rpt]
while {[dict size $violations] && $antenna_round < $antenna_rounds} {
  incr antenna_round
  set nets {}
  dict for {violation figures} $violations {
    lassign $violation net_name pin_name
    lassign $figures ratio required
    set slash [string last / $pin_name]
    set gate [eco_inst [string range $pin_name 0 [expr {$slash - 1}]]]
    set count [antenna_diode_count $violation $ratio $required]
    for {set diode_index 0} {$diode_index < $count} {incr diode_index} {
      incr diodes
      set diode [eco_cell eco1_antenna_$diodes $antenna_diode]
      eco_pin $diode DIODE [eco_net $net_name]
      $diode setLocation {*}[$gate getLocation]
      $diode setPlacementStatus PLACED
    }
    lappend nets [eco_net $net_name]
  }
  # Legalization of the new diodes can move earlier diodes and new cells,
  # whose wires then miss their pins: in run rel17a a diode of an earlier
  # round was left unconnected on eco1_input_cfg_wdata_21_net. Their nets
  # are routed again too.
  set before [new_cell_places]
  detailed_placement
  check_placement -verbose
  lappend nets {*}[moved_cell_nets $before]
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  utl::info FLW 141 "ECO antenna round $antenna_round: [dict size $violations] gate pins on [llength [lsort -unique $nets]] nets, $diodes diodes in all."
  global_route -allow_congestion
  route_round {*}$route_args
  set violations [antenna_violations $report_dir/route_detail.antenna_$antenna_round.rpt]
}
check_antennas -report_file $report_dir/route_detail.antenna.rpt

save_stage route_detail
utl::info FLW 140 "ECO antenna stage done in [expr {[clock seconds] - $start}] s, [dict size $violations] gate pins left over."
