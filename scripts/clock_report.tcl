source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/chiayi_de/setup.tcl"}]
source flow/lib.tcl
source flow/$design/clock.tcl
set report [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$report_dir/clock_report.rpt"}]
file mkdir [file dirname $report]
set out [open $report w]
set failures 0

proc fail {message} {
  puts $::out "FAIL $message"
  incr ::failures
}

proc finish {} {
  puts $::out "clock report: [expr {$::failures ? "FAIL ($::failures)" : "PASS"}]"
  close $::out
  # Line by line, since one long puts comes out garbled through the logger
  set in [open $::report]
  foreach line [split [string trimright [read $in]] "\n"] { puts $line }
  close $in
  exit [expr {$::failures ? 1 : 0}]
}

# INPUTS
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : ""}]
set corners {slow fast typical}
set spef_files {}
foreach corner $corners {
  set variable CHECK_SPEF_[string toupper $corner]
  if {[info exists ::env($variable)] && $::env($variable) ne ""} { dict set spef_files $corner $::env($variable) }
}
set views [list $view_dir/$sram_master.lef $view_dir/${sram_master}_slow.lib $view_dir/${sram_master}_fast.lib \
  $view_dir/${sram_master}_typical.lib $lib_typical]
foreach file [concat [list $odb_file] $views [dict values $spef_files]] {
  if {![file readable $file]} { fail "missing file '$file'" }
}
if {[dict size $spef_files] && [dict size $spef_files] < [llength $corners]} {
  fail "SPEF for [join [dict keys $spef_files] { and }] only, every corner or none"
}
if {$failures} finish

# capture_order.tcl runs its own check when CHECK_ODB is set, so the variable
# is hidden while the file is read for its procs.
unset ::env(CHECK_ODB)
source scripts/capture_order.tcl
set ::env(CHECK_ODB) $odb_file

# VIEWS
# The SRAM's typical copy is the one that the flow makes for its repair corners
set sram_typical $view_dir/${sram_master}_typical.lib

read_lef $tech_lef
read_lef $cell_lef
read_lef $view_dir/$sram_master.lef
define_corners {*}$corners
read_liberty -corner slow $lib_slow
read_liberty -corner fast $lib_fast
read_liberty -corner typical $lib_typical
read_liberty -corner slow $view_dir/${sram_master}_slow.lib
read_liberty -corner fast $view_dir/${sram_master}_fast.lib
read_liberty -corner typical $sram_typical

# DATABASE AND CONSTRAINTS
read_db $odb_file
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_parasitics

# PARASITICS
if {[dict size $spef_files]} {
  dict for {corner file} $spef_files { read_spef -corner $corner $file }
  set parasitics "SPEF"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "estimated from global routing"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement, the database has no global routes"
}
puts $out "database    $odb_file"
puts $out "parasitics  $parasitics"
dict for {corner file} $spef_files { puts $out [format "%-11s %s" "spef $corner" $file] }
puts $out "arrival     midway between the early and late arrival of the rising source edge, in ns"
puts $out ""

# ARRIVALS
# A pin's paths carry their scene in the tag, which is the only place where
# the timer tells the corners apart at one pin. The midpoint takes out the
# early and late derates, as the port budgets do.
proc pin_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set early {}
  set late {}
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene clock]} continue
        set time [expr {[sta::time_sta_ui [$path arrival]] - [dict get $::edges $clock]}]
        if {$side eq "min"} {
          if {![dict exists $early $scene $clock] || $time < [dict get $early $scene $clock]} { dict set early $scene $clock $time }
        } elseif {![dict exists $late $scene $clock] || $time > [dict get $late $scene $clock]} {
          dict set late $scene $clock $time
        }
      }
      $paths finish
    }
  }
  set found {}
  dict for {scene clocks} $early {
    dict for {clock time} $clocks {
      if {[dict exists $late $scene $clock]} { dict set found $scene $clock [expr {($time + [dict get $late $scene $clock]) / 2}] }
    }
  }
  return $found
}

sta::find_timing
set edges {}
foreach clock [all_clocks] {
  dict set edges [get_name $clock] [sta::time_sta_ui [lindex [$clock waveform] 0]]
}
set arrivals {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set found [pin_arrivals $pin]
  dict set arrivals [get_full_name $pin] $found
  if {![dict size $found]} { lappend unclocked [get_full_name $pin] }
}

# GROUPS
# A group is a clock and its clock pins
set groups {}
proc add {group clock pins} {
  set members [expr {[dict exists $::groups $group] ? [lindex [dict get $::groups $group] 1] : {}}]
  foreach pin $pins { lappend members [get_full_name $pin] }
  dict set ::groups $group [list $clock [lsort -unique $members]]
}

proc is_macro {pin} {
  return [expr {[get_property [get_cells -of_objects $pin] ref_name] eq $::sram_master}]
}

# Clocks and units
set units {u_control u_line_store u_statistics u_regression u_coef_store u_reconstruct}
foreach clock {pix_clk reg_clk} {
  foreach unit [concat $units others] { set members($clock,$unit) {} }
}
foreach pin [all_registers -clock_pins] {
  if {[is_macro $pin]} continue
  set name [get_full_name $pin]
  set unit [unit_of $name]
  if {$unit ni $units} { set unit others }
  set clocks [lmap times [dict values [dict get $arrivals $name]] { dict keys $times }]
  foreach clock [lsort -unique [concat {*}$clocks]] {
    if {[info exists members($clock,$unit)]} { lappend members($clock,$unit) $pin }
  }
}
foreach clock {pix_clk reg_clk} {
  add $clock $clock [concat {*}[lmap unit [concat $units others] { set members($clock,$unit) }]]
}
# Every unit has pixel clock registers and the control unit has the register
# clock too. Other pairs get a line only where they have registers.
foreach clock {pix_clk reg_clk} {
  foreach unit [concat $units others] {
    set expected [expr {$unit ne "others" && ($clock eq "pix_clk" || $unit eq "u_control")}]
    if {$expected || [llength $members($clock,$unit)]} { add "$clock $unit" $clock $members($clock,$unit) }
  }
}

# Port registers
# The first register after each input and the last register before each
# output. Ports that reach none (unused or tied bits) are listed.
set portless {}
proc port_registers {direction ports} {
  set pins {}
  foreach port [get_ports $ports] {
    set found {}
    if {$direction eq "in"} {
      foreach end [get_fanout -from $port -flat -endpoints_only] {
        if {[get_property $end direction] ne "input" || [is_macro $end]} continue
        lappend found {*}[get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_register_clock"]
      }
    } else {
      foreach start [get_fanin -to $port -flat -startpoints_only] {
        if {[get_property $start is_register_clock] && ![is_macro $start]} { lappend found $start }
      }
    }
    if {![llength $found]} { lappend ::portless [get_full_name $port] }
    lappend pins {*}$found
  }
  return $pins
}
add "pixel input" pix_clk [port_registers in {pix_in_valid pix_in_data[*] pix_in_sof pix_in_eol pix_in_eof}]
add "pixel output" pix_clk [port_registers out {pix_out_valid pix_out_data[*] pix_out_sof pix_out_eol pix_out_eof}]
add "register port" reg_clk [concat [port_registers in {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}] \
  [port_registers out {cfg_ack cfg_rdata[*]}]]

# SRAM clock pins and capture registers
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach group {"sram clk0" "sram clk1" "sram capture"} { add $group pix_clk {} }
foreach macro $macros {
  set name [$macro getName]
  set wrapper [string range $name 0 [expr {[string last . $name] - 1}]]
  set gate [$block findInst $wrapper.$capture_gate_cell]
  set capture {}
  if {$gate ne "NULL"} {
    foreach register [capture_registers $gate] {
      lappend capture {*}[get_pins -of_objects [get_cells [$register getName]] -filter "is_register_clock"]
    }
  }
  set label [string map {\\ {}} $wrapper]
  set write_clock [get_pins $name/clk0]
  set read_clock [get_pins $name/$sram_read_clock_pin]
  add "sram clk0" pix_clk $write_clock
  add "sram clk1" pix_clk $read_clock
  add "sram capture" pix_clk $capture
  add "$label clk0" pix_clk $write_clock
  add "$label clk1" pix_clk $read_clock
  add "$label capture" pix_clk $capture
}

# FIGURES
set format "%-46s %-7s %6s %8s %8s %8s %8s  %s"
puts $out [format $format group corner count min mean max skew result]
set figures {}
set extremes {}
foreach scene $corners {
  dict for {group entry} $groups {
    lassign $entry clock pins
    if {![llength $pins]} {
      puts $out [format $format $group $scene 0 - - - - "FAIL (no sinks)"]
      incr failures
      continue
    }
    set times {}
    set missing {}
    foreach pin $pins {
      if {![dict exists $arrivals $pin]} { dict set arrivals $pin [pin_arrivals [get_pins $pin]] }
      if {[dict exists $arrivals $pin $scene $clock]} {
        lappend times [list [dict get $arrivals $pin $scene $clock] $pin]
      } else {
        lappend missing $pin
      }
    }
    if {[llength $missing]} {
      puts $out [format $format $group $scene [llength $pins] - - - - "FAIL ([llength $missing] without $clock, [lindex $missing 0])"]
      incr failures
      continue
    }
    set times [lsort -real -index 0 $times]
    set low [lindex $times 0 0]
    set high [lindex $times end 0]
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $times { lindex $entry 0 }]] / [llength $times]}]
    dict set figures $group $scene [list $low $mean $high [expr {$high - $low}]]
    dict set extremes $group $scene [list [lindex $times 0 1] [lindex $times end 1]]
    puts $out [format $format $group $scene [llength $times] [format %.3f $low] [format %.3f $mean] [format %.3f $high] [format %.3f [expr {$high - $low}]] -]
  }
}
puts $out ""
if {[llength $unclocked]} {
  fail "[llength $unclocked] register clock pins have no propagated clock, first [lindex $unclocked 0]"
}
if {![llength $macros]} { fail "no macros found" }
if {[llength $portless]} { puts $out "ports without a register: [join $portless { }]" }
foreach group {"pixel input" "pixel output" "register port"} {
  foreach scene $corners {
    if {![dict exists $extremes $group $scene]} continue
    lassign [dict get $extremes $group $scene] earliest latest
    puts $out [format "%-14s %-7s earliest %s, latest %s" $group $scene $earliest $latest]
  }
}
puts $out ""

# CLOCK PIN SLEW
# Worst of the rising and falling late slew at each register clock pin,
# macros aside, in ns
set slews {}
set unread {}
puts $out [format "%-8s %-7s %6s %9s  %s" clock corner pins "worst ps" "worst pin"]
foreach clock {pix_clk reg_clk} {
  set pins [lindex [dict get $groups $clock] 1]
  if {![llength $pins]} continue
  foreach scene $corners {
    set scene_object [sta::find_scene $scene]
    set values {}
    set worst -1.0
    set worst_pin ""
    foreach name $pins {
      set vertex [lindex [[get_pins $name] vertices] 0]
      set slew 0.0
      foreach transition {rise fall} {
        set text [$vertex slew_scenes_string $transition [list $scene_object] max 0 6]
        if {![string is double -strict $text]} {
          lappend unread "$name $scene '$text'"
          continue
        }
        set slew [expr {max($slew, $text)}]
      }
      lappend values $slew
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
    }
    dict set slews $clock $scene $values
    puts $out [format "%-8s %-7s %6d %9.1f  %s" $clock $scene [llength $pins] [expr {$worst * 1000}] $worst_pin]
  }
}
if {[llength $unread]} { fail "[llength $unread] clock pin slews not read, first [lindex $unread 0]" }
puts $out ""

# BOUNDS
set pixel_skew_ns 0.5      ;# 4% of the period, since each port register's arrival moves its budget
set register_skew_ns 1.0   ;# 2.5% of the 40 ns period, against 20 ns budgets each way
set insertion_slow_ns 7.0  ;# latest pix_clk register at ss, a guard against growth of the tree
foreach scene {slow fast} {
  lappend checks [list "pixel input" skew $scene $pixel_skew_ns] [list "pixel output" skew $scene $pixel_skew_ns] \
    [list "register port" skew $scene $register_skew_ns]
}
set spread_slow_ns 0.8     ;# every pix_clk register, macros aside
set spread_fast_ns 0.35
lappend checks [list pix_clk max slow $insertion_slow_ns] [list pix_clk skew slow $spread_slow_ns] \
  [list pix_clk skew fast $spread_fast_ns]
foreach check $checks {
  lassign $check group figure scene limit
  if {![dict exists $figures $group $scene]} {
    fail [format "%-14s %-5s %-7s not measured, bound %.3f ns" $group $figure $scene $limit]
    continue
  }
  set value [lindex [dict get $figures $group $scene] [lsearch {min mean max skew} $figure]]
  set result [expr {$value <= $limit ? "pass" : "FAIL"}]
  if {$result eq "FAIL"} { incr failures }
  puts $out [format "%-4s %-14s %-5s %-7s %7.3f ns, bound %.3f ns" $result $group $figure $scene $value $limit]
}

set clock_slew_ns 0.150    ;# every register clock pin at tt
foreach clock {pix_clk reg_clk} {
  if {![dict exists $slews $clock typical]} {
    fail [format "%-14s slew  typical not measured, bound %.3f ns" $clock $clock_slew_ns]
    continue
  }
  set values [dict get $slews $clock typical]
  set over [llength [lmap value $values { if {$value > $clock_slew_ns} { set value } else continue }]]
  set result [expr {$over ? "FAIL" : "pass"}]
  if {$over} { incr failures }
  puts $out [format "%-4s %-14s %-5s %-7s %7.3f ns, bound %.3f ns, %d of %d pins over" $result $clock slew typical \
    [tcl::mathfunc::max {*}$values] $clock_slew_ns $over [llength $values]]
}
finish
