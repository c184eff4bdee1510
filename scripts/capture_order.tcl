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

# The capture registers' late clock must lead clk1's early clock by the lead
# at every corner. A corner listed as unmeasured fails for every macro.
proc check_capture_order {report {scenes {slow fast}} {unmeasured {}}} {
  set block [ord::get_db_block]
  set out [open $report w]
  puts $out [format "%-48s %-7s %9s %9s %9s %9s  %s" macro corner clk1_ns reg_ns lead_ns regs result]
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
    foreach scene $scenes {
      # Early clk1 from the setup check on its address, late register clock from the hold check on D
      set clk1 [check_clock_ns [get_pins $name/addr1\[0\]] max $scene]
      set latest ""
      foreach register $registers {
        set arrival [check_clock_ns [get_pins [$register getName]/D] min $scene]
        if {$arrival eq ""} { set latest ""; break }
        if {$latest eq "" || $arrival > $latest} { set latest $arrival }
      }
      if {$clk1 eq "" || $latest eq "" || [llength $registers] == 0} {
        puts $out [format "%-48s %-7s %9s %9s %9s %9d  FAIL (not measured)" $name $scene - - - [llength $registers]]
        incr failures
        continue
      }
      set lead [expr {$clk1 - $latest}]
      set result [expr {$lead >= $::capture_lead_ns - 1e-6 ? "pass" : "FAIL"}]
      if {$result eq "FAIL"} { incr failures }
      puts $out [format "%-48s %-7s %9.3f %9.3f %9.3f %9d  %s" $name $scene $clk1 $latest $lead [llength $registers] $result]
    }
    foreach scene $unmeasured {
      puts $out [format "%-48s %-7s %9s %9s %9s %9d  FAIL (no extracted parasitics)" $name $scene - - - [llength $registers]]
      incr failures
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
# CHECK_ODB alone, the check times the routed database at ss, tt and ff, each
# with its own extracted parasitics (CHECK_SPEF_SLOW, _TYPICAL and _FAST). A
# corner without its SPEF is not timed on estimates: it fails as not measured.
if {[info exists ::env(CHECK_ODB)]} {
  source $::env(FLOW_SETUP)
  source flow/lib.tcl
  source flow/$design/clock.tcl
  set report [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$report_dir/capture_order.rpt"}]
  file mkdir [file dirname $report]

  set corners {slow typical fast}
  set measured {}
  set missing {}
  foreach corner $corners {
    set variable CHECK_SPEF_[string toupper $corner]
    if {[info exists ::env($variable)] && [file readable $::env($variable)]} {
      dict set measured $corner $::env($variable)
    } else {
      lappend missing $corner
    }
  }

  read_views $corners
  read_db $::env(CHECK_ODB)
  set ::clock_tree_built 1
  set ::scan_inputs_free 1
  read_sdc constraints/func.sdc
  set_parasitics
  dict for {corner file} $measured { read_spef -corner $corner $file }

  set failures [check_capture_order $report [dict keys $measured] $missing]
  set out [open $report a]
  puts $out "database $::env(CHECK_ODB)"
  foreach corner $corners {
    puts $out [format "spef %-8s %s" $corner [expr {[dict exists $measured $corner] ? [dict get $measured $corner] : "none"}]]
  }
  close $out

  set in [open $report]
  puts -nonewline [read $in]
  close $in
  exit [expr {$failures ? 1 : 0}]
}
