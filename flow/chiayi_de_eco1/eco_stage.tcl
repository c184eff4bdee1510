# The frozen flow's ECO stage runs on the ECO's database with this setup.
# Three of its commands are replaced. repair_antennas crashed there (in setDiodeLoc, on dbInst getBBox) as it did
# in the ECO's antenna stage, when the stage's first round of repair left 38
# gate pins over the antenna rules. Each violating gate therefore gets diodes
# beside it, as in the antenna stage, and its net is routed again.
source flow/chiayi_de_eco1/setup.tcl
source flow/eco_patch.tcl

# Violations as net and gate pin, with the worst ratio and its bound
proc eco_antenna_violations {file} {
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

# A gate that still violates gets as many more diodes as the rise of its
# bound per diode in the last call says it needs, and one more
set eco_diode_history {}
set eco_diodes_per_gate 32
proc eco_antenna_diode_count {violation ratio required} {
  set count 1
  if {[dict exists $::eco_diode_history $violation]} {
    lassign [dict get $::eco_diode_history $violation] last_required last_count
    set gain [expr {($required - $last_required) / $last_count}]
    if {$gain > 0} {
      set count [expr {int(ceil(($ratio - $required) / $gain)) + 1}]
    } else {
      set count [expr {2 * $last_count}]
    }
  }
  set count [expr {min($count, $::eco_diodes_per_gate)}]
  dict set ::eco_diode_history $violation [list $required $count]
  return $count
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

# DIODES IN PLACE OF REPAIR_ANTENNAS
# The stage routes the nets again after each call.
set eco_antenna_calls 0
set eco_stage_diodes 0
if {[info commands ::eco_free_repair_antennas] eq ""} {
  rename ::repair_antennas ::eco_free_repair_antennas
}
proc ::repair_antennas {args} {
  incr ::eco_antenna_calls
  set violations [eco_antenna_violations $::report_dir/eco.antenna_$::eco_antenna_calls.rpt]
  set nets {}
  dict for {violation figures} $violations {
    lassign $violation net_name pin_name
    set slash [string last / $pin_name]
    set gate [eco_inst [string range $pin_name 0 [expr {$slash - 1}]]]
    set count [eco_antenna_diode_count $violation {*}$figures]
    for {set diode_index 0} {$diode_index < $count} {incr diode_index} {
      incr ::eco_stage_diodes
      set diode [eco_cell eco1_eco_diode_$::eco_stage_diodes $::antenna_diode]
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
  utl::info FLW 150 "ECO stage antennas: [dict size $violations] gate pins on [llength [lsort -unique $nets]] nets, $::eco_stage_diodes diodes in all."
  global_route -allow_congestion
}

# GLOBAL ROUTE OF THE REPAIRED NETS
# In a fresh session the incremental global route has no routes to start
# from and reroutes nothing (ECO 1 trial 2), so the detailed router took the
# nets of the stage's first round off any guide, through the full channels
# beside CS4: 4,842 violations after its first iteration and 1,942 after
# its sixth. The stage's incremental route is therefore a global route of
# the nets without wires, as in the ECO's route stage.
if {[info commands ::eco_free_global_route] eq ""} {
  rename ::global_route ::eco_free_global_route
}
proc ::global_route {args} {
  if {"-start_incremental" in $args} return
  if {"-end_incremental" in $args} { set args [list -allow_congestion] }
  uplevel 1 [list ::eco_free_global_route {*}$args]
}

# DETAILED ROUTE
# After the diodes of the first round the router stopped on a net whose pin
# it had not reached (DRT-0206, eco1_net_5, trial 9), as in the ECO's antenna
# stage. The router names the net only on standard output, which make writes
# to the stage's log: its wire is removed, the global router routes it again,
# and the route is run again.
set eco_stage_log $build_dir/eco.log
if {[info commands ::eco_free_detailed_route] eq ""} {
  rename ::detailed_route ::eco_free_detailed_route
}
proc ::detailed_route {args} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    if {![catch {uplevel 1 [list ::eco_free_detailed_route {*}$args]} message]} return
    if {![string match *DRT-0206* $message] || $attempt == 4} { error $message }
    set in [open $::eco_stage_log]
    set names [lsort -unique [lmap {match name} [regexp -all -inline {checkConnectivity break, net (\S+)} [read $in]] { set name }]]
    close $in
    if {![llength $names]} { error $message }
    set removed 0
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
    utl::warn FLW 151 "Detailed route stopped on nets with a pin not reached, $removed wires removed, attempt [expr {$attempt + 1}]."
    global_route -allow_congestion
  }
}
