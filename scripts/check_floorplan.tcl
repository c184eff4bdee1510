source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/chiayi_de/setup.tcl"}]
set odb_file $::env(CHECK_ODB)
set netlist [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : "$build_dir/synth.v"}]
set failures 0

proc result {name ok detail} {
  puts [format "%-4s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

# A check that cannot read its inputs fails
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} { result $name 0 "cannot check: $message" }
}

read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { return [expr {double($value) / $::dbu}] }

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} { lappend macros $inst }
}

# UTILIZATION
# Synthesized cells and macros over the core, before taps and scan
check utilization {
  set in [open $netlist]
  set counts {}
  foreach line [split [read $in] "\n"] {
    if {[regexp {^\s+(sky130_\S+)\s+\S+\s*\($} $line -> cell]} { dict incr counts $cell }
  }
  close $in
  if {![dict size $counts]} { error "no cells in $netlist" }
  set area 0.0
  dict for {cell count} $counts {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { error "no master $cell" }
    set area [expr {$area + $count * [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set percent [expr {100 * $area / $core_area}]
  result utilization [expr {abs($percent - 100 * $target_utilization) <= 0.5}] \
    [format "%.2f%% of the core (%.0f um2 in %.0f um2), target %.1f%% +- 0.5" $percent $area $core_area [expr {100 * $target_utilization}]]
}

# OUTLINE
check outline {
  set width [$die dx]
  set height [$die dy]
  result outline [expr {$width == 2 * $height}] [format "die %.2f x %.2f (W/H %.4f, 2 wanted), core %.2f x %.2f at (%.2f, %.2f)" \
    [um $width] [um $height] [expr {double($width) / $height}] [um [$core dx]] [um [$core dy]] [um [$core xMin]] [um [$core yMin]]]
}

# MACROS
check macros {
  if {[llength $macros] ni {7 9}} { error "[llength $macros] macros, 7 or 9 expected" }
  set levels [lsort -integer -unique [lmap inst $macros { [$inst getBBox] yMin }]]
  set rows [dict create north {} spine {} south {}]
  foreach inst $macros {
    set bottom [[$inst getBBox] yMin]
    set row [expr {$bottom == [lindex $levels end] ? "north" : $bottom == [lindex $levels 0] ? "south" : "spine"}]
    dict lappend rows $row [list $bottom $inst]
  }
  set problems {}
  if {[llength [dict get $rows north]] != 4 || [llength [dict get $rows spine]] != 1} {
    lappend problems "rows hold [llength [dict get $rows north]], [llength [dict get $rows spine]] and [llength [dict get $rows south]] macros"
  }
  dict for {row entries} $rows {
    set want [expr {$row eq "north" ? "MX" : "R0"}]
    foreach entry $entries {
      set inst [lindex $entry 1]
      if {[$inst getOrient] ne $want} { lappend problems "[$inst getName] is [$inst getOrient] in the $row row" }
      set top [um [[$inst getBBox] yMax]]
      set offset [expr {fmod($top - $macro_track_offset + 1e-6, $macro_track_pitch)}]
      if {$offset > 0.01} { lappend problems [format "%s top %.3f is off the %.1f um grid" [$inst getName] $top $macro_track_pitch] }
      if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "[$inst getName] is not fixed" }
    }
  }
  foreach a $macros {
    set box [$a getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "[$a getName] leaves the core"
    }
    foreach b $macros {
      if {$a eq $b} continue
      set other [$b getBBox]
      set dx [expr {max([$other xMin] - [$box xMax], [$box xMin] - [$other xMax])}]
      set dy [expr {max([$other yMin] - [$box yMax], [$box yMin] - [$other yMax])}]
      if {max($dx, $dy) < 60 * $dbu} { lappend problems "[$a getName] is within 60 um of [$b getName]" }
    }
  }
  set counts [lmap row {north spine south} { llength [dict get $rows $row] }]
  result macros [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lsort -unique $problems] "; "] : "[join $counts /] in the north row (MX), spine and south row (R0), tops on the grid, 60 um apart"}]
}

# KEEP-OUTS
# Every gap between two macros of a row has a blockage: hard over a narrow
# gap, soft at the spine end of a wide one
check keep-outs {
  set found {}
  foreach row {north south} {
    set entries [dict get $rows $row]
    set columns [lsort -integer -index 0 [lmap entry $entries { list [[[lindex $entry 1] getBBox] xMin] [lindex $entry 1] }]]
    for {set index 0} {$index < [llength $columns] - 1} {incr index} {
      set left [[lindex $columns $index 1] getBBox]
      set right [[lindex $columns [expr {$index + 1}] 1] getBBox]
      set gap [um [expr {[$right xMin] - [$left xMax]}]]
      set soft [expr {$gap > 200}]
      set covered 0
      foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage isSoft] != $soft} continue
        if {[$box xMin] > [$left xMax] || [$box xMax] < [$right xMin]} continue
        if {$soft} {
          set spine_edge [expr {$row eq "north" ? [$left yMin] : [$left yMax]}]
          if {[$box yMin] <= $spine_edge && [$box yMax] >= $spine_edge} { set covered 1 }
        } elseif {[$box yMin] <= [$left yMin] && [$box yMax] >= [$left yMax]} {
          set covered 1
        }
      }
      lappend found [list $row [format %.0f $gap] [expr {$soft ? "soft" : "hard"}] $covered]
    }
  }
  set missing [lmap entry $found { expr {[lindex $entry 3] ? [continue] : "[lindex $entry 0] gap of [lindex $entry 1] um has no [lindex $entry 2] blockage"} }]
  result keep-outs [expr {![llength $missing]}] [expr {[llength $missing] ? [join $missing "; "] : "[llength $found] gaps covered ([join [lmap entry $found {format %s/%s/%s {*}[lrange $entry 0 2]}] {, }])"}]
}

# PIN SIDES
check pin-sides {
  set side ""
  set expected {}
  set in [open $pin_order]
  foreach line [split [read $in] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^#([NSEW])$} $line -> side]} continue
    foreach port [$block getBTerms] {
      if {[regexp "^$line\$" [$port getName]]} { dict set expected [$port getName] $side }
    }
  }
  close $in
  set wrong {}
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    if {![dict exists $expected $name]} { lappend wrong "$name is not in the pin order"; continue }
    set box [$port getBBox]
    set actual [expr {[$box xMin] == [$die xMin] ? "W" : [$box xMax] == [$die xMax] ? "E" : [$box yMin] == [$die yMin] ? "S" : [$box yMax] == [$die yMax] ? "N" : "inside"}]
    if {$actual ne [dict get $expected $name]} { lappend wrong "$name on $actual, not [dict get $expected $name]" }
  }
  result pin-sides [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join [lrange $wrong 0 9] "; "] : "[dict size $expected] ports on their sides"}]
}

# SCAN CHAINS
proc clock_port {net} {
  set inverted 0
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set input $iterm }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
}

# Scan inputs and output ports that a net reaches through buffers
proc scan_fanout {net} {
  set flops {}
  set ports [$net getBTerms]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend flops $inst
    } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal)} [[$inst getMaster] getName]]} {
      # bufinv drives Y and is an inverter pair, the others drive X
      set output NULL
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} { set output [$pin getNet] }
      }
      if {$output ne "NULL"} {
        lassign [scan_fanout $output] more more_ports
        lappend flops {*}$more
        lappend ports {*}$more_ports
      }
    }
  }
  return [list $flops $ports]
}

check scan-chains {
  set firsts {}
  set in [open $build_dir/synchronizers.txt]
  foreach prefix [split [string trim [read $in]] "\n"] {
    foreach inst [$block getInsts] {
      if {[string first "$prefix." [$inst getName]] != 0 || [$inst findITerm Q] eq "NULL"} continue
      set net [[$inst findITerm Q] getNet]
      if {$net eq "NULL"} continue
      set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]} }]
      set loads [lsort -unique $loads]
      if {[llength $loads] == 1 && [string first "$prefix." [lindex $loads 0]] == 0} { lappend firsts [$inst getName] }
    }
  }
  close $in
  set problems {}
  set summary {}
  set chained 0
  for {set index 0} {$index < 8} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set out [$block findBTerm "scan_out\[$index\]"]
    set clocks {}
    set length 0
    set last ""
    set closed 0
    while {$net ne "NULL"} {
      lassign [scan_fanout $net] next ports
      if {[llength $next] > 1} { error "chain $index branches after $length flops" }
      if {![llength $next]} {
        set closed [expr {$out in $ports}]
        break
      }
      set next [lindex $next 0]
      incr length
      lappend clocks [clock_port [[$next findITerm CLK] getNet]]
      set last $next
      set net [[$next findITerm Q] getNet]
      if {$length > 100000} { error "chain $index loops" }
    }
    set clocks [lsort -unique $clocks]
    if {!$length || !$closed} { lappend problems "chain $index is open after $length flops" }
    if {[llength $clocks] != 1} { lappend problems "chain $index has clocks {$clocks}" }
    set want [expr {$index < 7 ? "pix_clk" : "reg_clk"}]
    if {[lindex $clocks 0] ne $want} { lappend problems "chain $index runs on [lindex $clocks 0], not $want" }
    if {$last ne "" && [$last getName] in $firsts} { lappend problems "chain $index ends on synchronizer stage [$last getName]" }
    lappend summary "$index:$length"
    incr chained $length
  }
  set flops 0
  foreach inst [$block getInsts] {
    if {[string match {sky130_fd_sc_hd__*df*} [[$inst getMaster] getName]]} { incr flops }
  }
  if {!$chained} { set problems [list "no chain is stitched yet (chains are stitched after global placement)"] }
  if {$chained && $chained != $flops} { lappend problems "$chained of $flops flops are on chains" }
  result scan-chains [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "8 chains ([join $summary { }]), one clock each, no synchronizer first stage at an end"}]
}

# ROUTING LAYERS
check routing-layers {
  set tech [ord::get_db_tech]
  set limit [[$tech findLayer met4] getRoutingLevel]
  set problems {}
  foreach {name layer} [list max_routing_layer $max_routing_layer max_clock_layer $max_clock_layer \
                          pin_layer_horizontal $pin_layer_horizontal pin_layer_vertical $pin_layer_vertical] {
    if {[[$tech findLayer $layer] getRoutingLevel] > $limit} { lappend problems "$name is $layer" }
  }
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $limit} { lappend problems "port [$port getName] on [[$box getTechLayer] getName]" }
      }
    }
  }
  result routing-layers [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "signals and clocks on $min_routing_layer to $max_routing_layer, signal ports at most met4"}]
}

puts [expr {$failures ? "check_floorplan: $failures failed" : "check_floorplan: all passed"}]
exit [expr {$failures ? 1 : 0}]
