set views $::env(ACCEPT_VIEWS)
set step $::env(ACCEPT_STEP)
set out_dir $::env(ACCEPT_OUT)
set design chiayi_de
file mkdir $out_dir

# KIT
set tech_lef /opt/orfs/flow/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
set cell_lef /opt/orfs/flow/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# OUTLINE AND PINS
set die_size {3253.12 1626.56}
# Edge, layer, signal pin count and name patterns, as the interface document
# and the floorplan give them
set edges {
  W {met3 16 {pix_clk pix_rst_n pix_in_*}}
  E {met3 14 {pix_out_*}}
  N {met2 77 {reg_clk reg_rst_n cfg_*}}
  S {met2 18 {scan_*}}
}
set supplies {vccd1 POWER vssd1 GROUND}
set supply_layer met5

# BUDGETS
set periods {pix_clk 12.626 reg_clk 40.0}
set setup_uncertainty 0.38
set hold_uncertainty 0.05
set driver sky130_fd_sc_hd__buf_2
set load 0.010
set clock_transition 0.15
# Group, direction, clock, delay (-max; -min is 0), ports
set groups {
  {pixel input}     input  pix_clk 5.0  {pix_in_*}
  {pixel output}    output pix_clk 5.7  {pix_out_*}
  {register input}  input  reg_clk 20.0 {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}
  {register output} output reg_clk 20.0 {cfg_ack cfg_rdata[*]}
}
# Unread write data and constant read data bits have no arc in the models,
# as the register table of the interface document has it. Release 1.4 reads
# and drives bits 25 to 16 for OUTPUT_RANGE, and make gives its bits.
set unread_wdata [expr {[info exists ::env(ACCEPT_UNREAD_WDATA)] ? $::env(ACCEPT_UNREAD_WDATA) : {16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31}}]
set constant_rdata [expr {[info exists ::env(ACCEPT_CONSTANT_RDATA)] ? $::env(ACCEPT_CONSTANT_RDATA) : {16 17 19 20 21 23 26 27 28 29 31}}]
set without_arc {}
foreach bit $unread_wdata { lappend without_arc "cfg_wdata\[$bit\]" }
foreach bit $constant_rdata { lappend without_arc "cfg_rdata\[$bit\]" }
# Resets are asynchronous and scan is off in the functional mode. The top
# sets no budget on either.
set untimed {pix_rst_n reg_rst_n scan_en scan_mode scan_in* scan_out*}

set failures 0
proc result {ok item text} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
  if {!$ok} { incr ::failures }
}

proc some {names} {
  if {[llength $names] <= 6} { return [join $names ", "] }
  return "[join [lrange $names 0 5] ", "] and [expr {[llength $names] - 6}] more"
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc edge_of {name} {
  set found {}
  dict for {edge spec} $::edges {
    if {[matches $name [lindex $spec 2]]} { lappend found $edge }
  }
  return $found
}

# BLOCK VIEW
read_lef $tech_lef
read_lef $cell_lef
set lef $views/$design.lef
read_lef $lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} { error "$lef has no macro $design" }
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set signal_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} { lappend signal_pins [$mterm getName] }
}
set signal_pins [lsort -dictionary $signal_pins]

if {$step eq "layout"} {
  # SIZE
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set wanted [lmap size $die_size { expr {round($size * $dbu)} }]
  result [expr {[$master getWidth] == [lindex $wanted 0] && [$master getHeight] == [lindex $wanted 1]}] size \
    [format "%.2f x %.2f um, frozen outline %.2f x %.2f um" $width $height {*}$die_size]
  result [expr {[$master getType] eq "BLOCK"}] class [$master getType]

  # EDGES AND LAYERS
  set placed {}
  set wrong {}
  foreach name $signal_pins {
    set edge [edge_of $name]
    if {[llength $edge] != 1} {
      lappend wrong "$name belongs to [llength $edge] edges"
      continue
    }
    set layer [lindex [dict get $edges $edge] 0]
    set boxes {}
    foreach mpin [[$master findMTerm $name] getMPins] {
      foreach box [$mpin getGeometry] { lappend boxes $box }
    }
    if {![llength $boxes]} {
      lappend wrong "$name has no shape"
      continue
    }
    set touches 0
    set xs {}
    set ys {}
    foreach box $boxes {
      set box_layer [[$box getTechLayer] getName]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      if {$box_layer ne $layer} { lappend wrong "$name on $box_layer, not $layer" }
      if {$x0 < 0 || $y0 < 0 || $x1 > [$master getWidth] || $y1 > [$master getHeight]} {
        lappend wrong "$name leaves the outline"
      }
      switch $edge {
        W { if {$x0 == 0} { set touches 1 } }
        E { if {$x1 == [$master getWidth]} { set touches 1 } }
        S { if {$y0 == 0} { set touches 1 } }
        N { if {$y1 == [$master getHeight]} { set touches 1 } }
      }
      lappend xs [expr {($x0 + $x1) / 2.0}]
      lappend ys [expr {($y0 + $y1) / 2.0}]
    }
    if {!$touches} {
      lappend wrong "$name is not on the $edge edge"
      continue
    }
    set x [tcl::mathfunc::min {*}$xs]
    set y [tcl::mathfunc::max {*}$ys]
    dict lappend placed $edge [list $name $x $y]
  }
  result [expr {![llength $wrong]}] edges \
    [expr {[llength $wrong] ? [some $wrong] : "[llength $signal_pins] signal pins, each on its edge and layer"}]

  set counts {}
  set ok 1
  dict for {edge spec} $edges {
    set count [lindex $spec 1]
    set found [expr {[dict exists $placed $edge] ? [llength [dict get $placed $edge]] : 0}]
    if {$found == $count} {
      lappend counts "$edge $found"
    } else {
      lappend counts "$edge $found ($count wanted)"
      set ok 0
    }
  }
  result $ok pin-count [join $counts ", "]

  # SUPPLY PINS
  set wrong {}
  foreach {name use} $supplies {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      lappend wrong "no $name"
      continue
    }
    if {[$mterm getSigType] ne $use} { lappend wrong "$name is [$mterm getSigType]" }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne $supply_layer} { lappend wrong "$name on [[$box getTechLayer] getName]" }
      }
    }
  }
  result [expr {![llength $wrong]}] supply \
    [expr {[llength $wrong] ? [some [lsort -unique $wrong]] : "vccd1 and vssd1 on $supply_layer"}]

  # PIN ORDER
  # The floorplan places the pins of each line of the file in dictionary
  # order, the west and east edges from the top down and the north and south
  # edges from the left.
  set order {}
  set edge ""
  set wrong {}
  set in [open $views/pin_order.cfg]
  foreach line [split [read $in] "\n"] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^#([NSEW])$} $line -> edge]} continue
    if {$edge eq ""} {
      lappend wrong "'$line' comes before any edge"
      continue
    }
    set names [lsort -dictionary [lsearch -all -inline -regexp $signal_pins "^$line\$"]]
    if {![llength $names]} { lappend wrong "'$line' matches no pin" }
    dict lappend order $edge {*}$names
  }
  close $in
  set listed [concat {*}[dict values $order]]
  foreach name $signal_pins {
    set times [llength [lsearch -all -exact $listed $name]]
    if {$times != 1} { lappend wrong "$name listed $times times" }
  }
  foreach edge {W E N S} {
    set file_order [expr {[dict exists $order $edge] ? [dict get $order $edge] : {}}]
    set pins [expr {[dict exists $placed $edge] ? [dict get $placed $edge] : {}}]
    if {$edge in {W E}} {
      set pins [lsort -real -decreasing -index 2 $pins]
    } else {
      set pins [lsort -real -increasing -index 1 $pins]
    }
    set lef_order [lmap pin $pins { lindex $pin 0 }]
    if {$file_order eq $lef_order} continue
    for {set index 0} {[lindex $file_order $index] eq [lindex $lef_order $index]} {incr index} {}
    lappend wrong "$edge edge differs at place [expr {$index + 1}]: file [lindex $file_order $index], LEF [lindex $lef_order $index]"
  }
  result [expr {![llength $wrong]}] pin-order \
    [expr {[llength $wrong] ? [some $wrong] : "pin_order.cfg lists the LEF's pins, edges and order"}]

  # ANTENNA DATA
  set in [open $lef]
  set areas {}
  set pin ""
  foreach line [split [read $in] "\n"] {
    regexp {^\s*PIN\s+(\S+)} $line -> pin
    if {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+(\S+)\s*;} $line -> kind value]} {
      dict set areas $pin $kind $value
    }
  }
  close $in
  set wrong {}
  foreach name $signal_pins {
    set kind [expr {[[$master findMTerm $name] getIoType] eq "OUTPUT" ? "DIFF" : "GATE"}]
    set has [dict exists $areas $name $kind]
    if {$name in $without_arc && $kind eq "GATE"} {
      if {$has} { lappend wrong "unread input $name has a gate area" }
    } elseif {!$has || [dict get $areas $name $kind] <= 0} {
      lappend wrong "$name has no ANTENNA${kind}AREA"
    }
  }
  result [expr {![llength $wrong]}] antenna \
    [expr {[llength $wrong] ? [some $wrong] : "[dict size $areas] pins with antenna areas, none on the unread inputs"}]
  foreach name {pix_clk pix_in_sof pix_in_data[0] pix_out_valid cfg_wdata[0] cfg_wdata[16]} {
    set text [expr {[dict exists $areas $name] ? [dict get $areas $name] : "none"}]
    puts [format "     %-22s %s" $name $text]
  }

} else {
  # TOP NETLIST
  # One instance of the block, each of its signal pins on a top port of the
  # same name
  set buses {}
  set scalars {}
  foreach name $signal_pins {
    set mterm [$master findMTerm $name]
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      if {[dict exists $buses $base]} {
        lassign [dict get $buses $base] - low high
        dict set buses $base [list $direction [expr {min($low, $bit)}] [expr {max($high, $bit)}]]
      } else {
        dict set buses $base [list $direction $bit $bit]
      }
    } else {
      dict set scalars $name $direction
    }
  }
  set netlist $out_dir/top_$step.v
  set out [open $netlist w]
  puts $out "// Generated by scripts/accept.tcl from $lef"
  set ports [lsort -dictionary [concat [dict keys $scalars] [dict keys $buses]]]
  puts $out "module ${design}_top ([join $ports {, }]);"
  dict for {name direction} $scalars { puts $out "  $direction $name;" }
  dict for {name range} $buses {
    lassign $range direction low high
    puts $out "  $direction \[$high:$low\] $name;"
  }
  puts $out "  $design u_block ([join [lmap port $ports { format ".%s(%s)" $port $port }] {, }]);"
  puts $out "endmodule"
  close $out

  set corner $step
  read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
  set model $views/${design}_$corner.lib
  read_liberty $model
  read_verilog $netlist
  link_design ${design}_top

  # PINS OF THE MODEL
  # Every signal pin of the LEF is in the model with its direction, and the
  # model has no pin beyond those, its buses and the supplies
  set lib_cell [get_lib_cells ${design}_$corner/$design]
  set wrong {}
  set lib_names {}
  foreach port [get_lib_pins -of_objects $lib_cell] {
    set name [get_name $port]
    lappend lib_names $name
    if {[dict exists $buses $name] || [dict exists $supplies $name]} continue
    if {$name ni $signal_pins} {
      lappend wrong "$name only in the model"
    } elseif {[get_property $port direction] ne [string tolower [[$master findMTerm $name] getIoType]]} {
      lappend wrong "$name is [get_property $port direction] in the model"
    }
  }
  foreach name $signal_pins {
    if {$name ni $lib_names} { lappend wrong "$name missing from the model" }
  }
  result [expr {![llength $wrong]}] model-pins \
    [expr {[llength $wrong] ? [some $wrong] : "[llength $signal_pins] signal pins as in the LEF"}]

  # CONSTRAINTS
  # Clocks are propagated, so the model's clock-to-output and setup and hold
  # arcs apply as written, with the block's insertion delay inside them. Their
  # edge at the top's ports is the edge at the block's clock pins.
  set clock_ports {}
  dict for {clock period} $periods {
    create_clock -name $clock -period $period [get_ports $clock]
    lappend clock_ports $clock
  }
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
  set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
  set_input_transition $clock_transition [get_ports $clock_ports]
  set data_inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni $clock_ports} { lappend data_inputs $port }
  }
  set_driving_cell -lib_cell $driver -pin X $data_inputs
  set_load $load [all_outputs]
  foreach {group direction clock delay patterns} $groups {
    set ports [get_ports $patterns]
    if {$direction eq "input"} {
      set_input_delay -clock $clock -max $delay $ports
      set_input_delay -clock $clock -min 0.0 $ports
    } else {
      set_output_delay -clock $clock -max $delay $ports
      set_output_delay -clock $clock -min 0.0 $ports
    }
  }

  # SLACK BY GROUP
  # Inputs end at the block's pins, outputs at the top's ports
  set timed $without_arc
  set worst {}
  set rows {}
  foreach {group direction clock delay patterns} $groups {
    set missing {}
    set setup {}
    set hold {}
    foreach port [get_ports $patterns] {
      set name [get_name $port]
      lappend timed $name
      set pin [expr {$direction eq "input" ? [get_pins u_block/$name] : $port}]
      set max [get_property $pin slack_max]
      set min [get_property $pin slack_min]
      if {$name in $without_arc} continue
      if {$max eq "INF" || $min eq "INF"} {
        lappend missing $name
        continue
      }
      lappend setup [list $max $name]
      lappend hold [list $min $name]
    }
    result [expr {![llength $missing] && [llength $setup]}] arcs \
      [expr {[llength $missing] ? "$group: no setup or hold path through [some $missing]" : "$group: [llength $setup] ports timed"}]
    if {![llength $setup]} continue
    lassign [lindex [lsort -real -index 0 $setup] 0] setup_slack setup_port
    lassign [lindex [lsort -real -index 0 $hold] 0] hold_slack hold_port
    lappend rows [format "     %-16s %-7s %5d %9.3f  %-16s %9.3f  %s" $group $clock [llength $setup] $setup_slack $setup_port $hold_slack $hold_port]
    dict set worst $clock $direction [list $setup_slack $hold_slack]
  }
  set others {}
  foreach port [get_ports *] {
    set name [get_name $port]
    if {$name ni $timed && $name ni $clock_ports && ![matches $name $untimed]} { lappend others $name }
  }
  result [expr {![llength $others]}] ports \
    [expr {[llength $others] ? "in no group: [some $others]" : "every port in a group, a clock, or untimed (resets, scan)"}]
  puts "     worst slack with the top's port clock at the block's clock pin (lag 0)"
  puts [format "     %-16s %-7s %5s %9s  %-16s %9s  %s" group clock ports "setup ns" "" "hold ns" ""]
  puts [join $rows "\n"]

  # CLOCK PLACEMENT WINDOW
  # The top's registers may clock the ports later than the block's clock pin
  # by any lag L. Output setup and input hold slack grow with L, input setup
  # and output hold slack shrink with it. The budgets can be met at this
  # corner only if some L satisfies all four.
  dict for {clock directions} $worst {
    if {![dict exists $directions input] || ![dict exists $directions output]} {
      result 0 "window $clock" "no timed inputs or outputs"
      continue
    }
    lassign [dict get $directions input] input_setup input_hold
    lassign [dict get $directions output] output_setup output_hold
    set earliest [expr {max(-$output_setup, -$input_hold)}]
    set latest [expr {min($input_setup, $output_hold)}]
    result [expr {$earliest <= $latest}] "window $clock" \
      [format "lag of the top's port clock behind the block's clock pin from %.3f to %.3f ns (%.3f ns wide)" \
        $earliest $latest [expr {$latest - $earliest}]]
  }
}

puts "accept $step: [expr {$failures ? "FAIL, $failures failed" : "PASS"}]"
