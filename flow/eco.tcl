source $::env(FLOW_SETUP)
source flow/lib.tcl
source flow/trees.tcl
source flow/$design/route.tcl
source flow/$design/eco.tcl
set_thread_count $::env(NUM_THREADS)
set start [clock seconds]
file mkdir $report_dir
load_stage route_detail $repair_corners
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set block [ord::get_db_block]

# Extraction rewrites the wires, so it runs in a session of its own on the
# saved database, and this session reads the parasitics back
proc extract_corners {odb} {
  set ::env(EXTRACT_ODB) $odb
  set ::env(EXTRACT_PREFIX) $::build_dir/eco
  exec openroad -no_init -exit -threads $::env(NUM_THREADS) flow/extract.tcl >& $::build_dir/eco_extract.log
  foreach corner $::repair_corners {
    read_spef -corner $corner $::build_dir/eco_$corner.spef
  }
}

# Master, location and signal nets of every instance
proc placement_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { lappend nets [$net getName] }
    }
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $snapshot
}

proc slack_ns {side} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}

proc electrical_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# SLEW REPAIR
# With only the SPEF loaded, repair_design sizes new buffers for no wire at
# all (EST-0027): it left a buf_2 on 880 um at 1.42 ns, and on placement
# estimates it saw none of the misses. The drivers of the nets that miss with
# the extracted loads are therefore resized, one drive step at a time, and
# the wires stay as they are. Clock nets and macro outputs are left alone.
proc upsize_slow_drivers {margin} {
  set file $::report_dir/eco_slew.rpt
  report_check_types -max_slew -violators -digits 3 > $file
  set in [open $file]
  set drivers {}
  foreach line [split [read $in] "\n"] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> name limit slew slack]} continue
    # The SRAM pins' own 0.04 ns, which no cell meets, is held to the SDC's limit
    set limit [expr {max($limit, $::eco_slew_limit_ns)}]
    if {$slew <= $limit * (1 - $margin / 100.0)} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_name [get_cells -of_objects $driver]] 1
    }
  }
  close $in
  set resized 0
  foreach inst [dict keys $drivers] {
    set master [get_property [get_cells $inst] ref_name]
    if {![regexp {^(.*)_([0-9]+)$} $master -> base size]} continue
    set next ""
    foreach cell [get_lib_cells */${base}_*] {
      set name [get_name $cell]
      if {![regexp "^${base}_(\[0-9\]+)\$" $name -> candidate] || $candidate <= $size} continue
      if {[get_property $cell dont_use]} continue
      if {$next eq "" || $candidate < [lindex $next 1]} { set next [list $name $candidate] }
    }
    if {$next eq ""} continue
    replace_cell $inst [lindex $next 0]
    incr resized
  }
  utl::info FLW 118 "ECO slew repair: $resized of [dict size $drivers] drivers of slow nets resized."
  return $resized
}

# EXTRACTED SLACK
extract_corners $build_dir/route_detail.odb
set file $report_dir/eco.slack.rpt
file delete $file
foreach scene $repair_corners {
  report_checks -path_delay min_max -scenes $scene -format slack_only >> $file
}
set setup [slack_ns max]
set hold [slack_ns min]
set misses [electrical_misses]
puts [format "eco round 0: setup %.3f ns, hold %.3f ns, %d slew and capacitance misses" $setup $hold $misses]

# REPAIR ROUNDS
# Each round repairs with extracted parasitics, legalizes, and reroutes only
# the nets whose pins were added, resized or moved.
set route_args [list -output_drc $report_dir/eco.drc.rpt -verbose 1]
set round 0
while {($setup < 0 || $hold < 0 || $misses > 0) && $round < $eco_rounds} {
  incr round
  set before [placement_snapshot]
  global_route -start_incremental
  if {$misses > 0} {
    upsize_slow_drivers $eco_slew_margin
  }
  if {$setup < 0} {
    repair_timing -setup -setup_margin $eco_setup_margin_ns -repair_tns 100
  }
  repair_timing -hold -hold_margin $eco_hold_margin_ns
  set_placement_padding -masters $tie_cell -left $conb_padding -right $conb_padding
  detailed_placement
  check_placement -verbose

  set after [placement_snapshot]
  set touched {}
  dict for {name entry} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $entry} continue
    lappend touched {*}[lindex $entry 3]
    if {[dict exists $before $name]} { lappend touched {*}[lindex [dict get $before $name] 3] }
  }
  dict for {name entry} $before {
    if {![dict exists $after $name]} { lappend touched {*}[lindex $entry 3] }
  }
  set rerouted 0
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  puts "eco round $round: [llength [lsort -unique $touched]] nets touched, $rerouted wires removed"
  if {![llength $touched]} break
  global_route -end_incremental
  detailed_route {*}$route_args

  set antenna_round 0
  while {[check_antennas] > 0 && $antenna_round < $antenna_rounds} {
    incr antenna_round
    repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_ratio_margin
    detailed_route {*}$route_args
  }

  save_stage eco_round_$round
  extract_corners $build_dir/eco_round_$round.odb
  set setup [slack_ns max]
  set hold [slack_ns min]
  set misses [electrical_misses]
  puts [format "eco round %d: setup %.3f ns, hold %.3f ns, %d slew and capacitance misses" $round $setup $hold $misses]
}
check_antennas -report_file $report_dir/eco.antenna.rpt

report_electrical eco
save_stage eco
report_stage eco
record_stage eco [expr {[clock seconds] - $start}]
