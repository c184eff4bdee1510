# VIEWS

# Run-time copies of the SRAM views. The Liberty loses the 0.04 ns pin slew
# limit, which no cell meets and which stops repair_design at the slow corner
# (the SDC sets a real limit instead). Each LEF input pin gets a gate area so
# that antenna repair protects the macro's inputs.
proc sram_views {} {
  file mkdir $::view_dir
  set in [open $::sram_lib]
  set text [read $in]
  close $in
  regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $text "" text
  # One copy for each corner, since a library name can be read only once
  foreach corner {slow typical fast} {
    regsub {library\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text "library (\\1_$corner)" named
    set out [open $::view_dir/${::sram_master}_$corner.lib w]
    puts -nonewline $out $named
    close $out
  }

  set in [open $::sram_lef]
  set lines [split [read $in] "\n"]
  close $in
  set out [open $::view_dir/$::sram_master.lef w]
  foreach line $lines {
    puts $out $line
    if {[regexp {^\s*DIRECTION INPUT\s*;} $line]} {
      puts $out "      ANTENNAGATEAREA 0.06 ;"
    }
  }
  close $out
}

# Placement times the slow and fast corners. The stages that repair hold add
# the typical one, where the SRAM read clock chains can leave a hold miss
# that neither of the others shows.
proc read_views {{corners {slow fast}}} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  read_lef $::view_dir/$::sram_master.lef
  define_corners {*}$corners
  set libs [dict create slow $::lib_slow typical $::lib_typical fast $::lib_fast]
  foreach corner $corners {
    read_liberty -corner $corner [dict get $libs $corner]
    read_liberty -corner $corner $::view_dir/${::sram_master}_$corner.lib
  }
}

# The flow times shift paths too, so scan_en and scan_mode stay free here
proc read_constraints {} {
  set ::clock_tree_built 0
  set ::scan_inputs_free 1
  read_sdc constraints/func.sdc
}

proc set_parasitics {} {
  source $::platform_dir/setRC.tcl
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_clock_layer-$::max_clock_layer
}

proc load_stage {stage {corners {slow fast}}} {
  read_views $corners
  read_db $::build_dir/$stage.odb
  read_constraints
  set_parasitics
  set_dont_use [concat $::dont_use $::repair_dont_use]
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
}

# REPORTS

proc unit_of {name} {
  set first [lindex [split $name .] 0]
  if {[string match {u_*} $first]} { return $first }
  return top
}

# Worst setup paths at the slow corner, one line each, plus the worst path of each unit in full
proc report_stage {stage} {
  file mkdir $::report_dir
  set file $::report_dir/$stage.rpt
  report_checks -path_delay max -corner slow -group_path_count 30 -format end > $file
  report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 3 >> $file
  report_checks -path_delay min -corner fast -digits 3 >> $file
  report_tns >> $file
  report_wns >> $file
  report_design_area >> $file

  # Worst data endpoint of each unit, from the endpoint lists of the clocks
  set ends $::report_dir/$stage.ends.rpt
  file delete $ends
  foreach clock {pix_clk reg_clk} {
    report_checks -path_delay max -corner slow -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -format end >> $ends
  }
  set in [open $ends]
  set units {}
  foreach line [split [read $in] "\n"] {
    if {![regexp {^(\S+)\s+\(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> end required arrival slack]} continue
    set unit [unit_of $end]
    if {![dict exists $units $unit] || $slack < [lindex [dict get $units $unit] 1]} {
      dict set units $unit [list $end $slack]
    }
  }
  close $in
  file delete $ends
  set file $::report_dir/$stage.units.rpt
  set out [open $file w]
  dict for {unit worst} [lsort -stride 2 -index {1 1} -real $units] {
    puts $out [format "%-20s %9.3f  %s" $unit [lindex $worst 1] [lindex $worst 0]]
  }
  close $out
  dict for {unit worst} $units {
    set end [lindex $worst 0]
    set to [expr {[string first / $end] < 0 ? [get_ports $end] : [get_pins $end]}]
    report_checks -path_delay max -corner slow -to $to -fields {fanout cap slew} -digits 3 >> $file
  }
}

# One row of figures per stage, read into the run table
proc record_stage {stage seconds} {
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  set wns [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set tns [sta::total_negative_slack_cmd max]
  set file $::report_dir/metrics.tsv
  if {![file exists $file]} {
    set out [open $file w]
    puts $out "stage\tseconds\twns_ns\ttns_ns\thold_ns\tcells\tarea_um2"
  } else {
    set out [open $file a]
  }
  puts $out [format "%s\t%d\t%.3f\t%.3f\t%.3f\t%d\t%.0f" $stage $seconds \
    [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold] $cells $area]
  close $out
}
