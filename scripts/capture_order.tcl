proc capture_registers {gate} {
  set found {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        lappend found $inst
      } elseif {[$master isBlock] == 0} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      }
    }
  }
  return $found
}

# Clock latency at the capture side of a timing check, in ns, or "" if no check
proc check_clock_ns {pin path_delay scene} {
  set ends [find_timing_paths -to $pin -path_delay $path_delay -scenes $scene]
  if {![llength $ends]} { return "" }
  return [expr {[[lindex $ends 0] target_clk_delay] * 1e9}]
}

# The capture registers' late clock must lead clk1's early clock by the lead at every corner
proc check_capture_order {report} {
  set block [ord::get_db_block]
  set out [open $report w]
  puts $out [format "%-48s %-5s %9s %9s %9s %9s  %s" macro corner clk1_ns reg_ns lead_ns regs result]
  set failures 0
  set macros 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    incr macros
    set name [$macro getName]
    set wrapper [string range $name 0 [expr {[string last . $name] - 1}]]
    set gate [$block findInst $wrapper.$::capture_gate_cell]
    set registers {}
    if {$gate ne "NULL"} { set registers [capture_registers $gate] }
    foreach scene {slow fast} {
      # Early clk1 from the setup check on its address, late register clock from the hold check on D
      set clk1 [check_clock_ns [get_pins $name/addr1\[0\]] max $scene]
      set latest ""
      foreach register $registers {
        set arrival [check_clock_ns [get_pins [$register getName]/D] min $scene]
        if {$arrival eq ""} { set latest ""; break }
        if {$latest eq "" || $arrival > $latest} { set latest $arrival }
      }
      if {$clk1 eq "" || $latest eq "" || [llength $registers] == 0} {
        puts $out [format "%-48s %-5s %9s %9s %9s %9d  FAIL (not measured)" $name $scene - - - [llength $registers]]
        incr failures
        continue
      }
      set lead [expr {$clk1 - $latest}]
      set result [expr {$lead >= $::capture_lead_ns - 1e-6 ? "pass" : "FAIL"}]
      if {$result eq "FAIL"} { incr failures }
      puts $out [format "%-48s %-5s %9.3f %9.3f %9.3f %9d  %s" $name $scene $clk1 $latest $lead [llength $registers] $result]
    }
  }
  if {$macros == 0} {
    puts $out "no macros found"
    incr failures
  }
  puts $out "capture order: [expr {$failures ? "FAIL ($failures)" : "PASS"}], lead of $::capture_lead_ns ns required"
  close $out
  return $failures
}

# STANDALONE CHECK
# A flow stage sources this file for its procs with its own parasitics. Run on
# CHECK_ODB alone, the check uses placement estimates.
if {[info exists ::env(CHECK_ODB)]} {
  source $::env(FLOW_SETUP)
  source flow/lib.tcl
  source flow/$design/clock.tcl
  read_views
  read_db $::env(CHECK_ODB)
  set ::clock_tree_built 1
  set ::scan_inputs_free 1
  read_sdc constraints/func.sdc
  set_parasitics
  estimate_parasitics -placement
  set report [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$report_dir/capture_order.rpt"}]
  file mkdir [file dirname $report]
  set failures [check_capture_order $report]
  set in [open $report]
  puts -nonewline [read $in]
  close $in
  exit [expr {$failures ? 1 : 0}]
}
