# LOOK-UPS

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "ECO: no net $name" }
  return $net
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "ECO: no instance $name" }
  return $inst
}

proc eco_cell {name master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "ECO: no master $master_name" }
  if {[$block findInst $name] ne "NULL"} { error "ECO: instance $name exists already" }
  return [odb::dbInst_create $block $master $name]
}

proc eco_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "ECO: [$inst getName] has no pin $pin" }
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

# CELL KINDS

proc eco_is_tree_cell {inst} {
  return [regexp {__((clk)?buf|(clk)?inv|clkinvlp|bufinv|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} [[$inst getMaster] getName]]
}

proc eco_is_inverter {inst} {
  return [regexp {__(clk)?inv|__clkinvlp|__bufinv} [[$inst getMaster] getName]]
}

proc eco_is_flop {inst} {
  return [regexp {__s?e?df[a-z]+_[0-9]+$} [[$inst getMaster] getName]]
}

proc eco_is_diode {inst} {
  return [string match {*__diode_*} [[$inst getMaster] getName]]
}

proc eco_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Input pins on a net, antenna diodes not counted
proc eco_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![eco_is_diode [$iterm getInst]]} { lappend loads $iterm }
  }
  return $loads
}

# LOCATIONS

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_driver_point {net} {
  set driver [net_driver $net]
  if {$driver ne "NULL"} { return [eco_center [$driver getInst]] }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return ""
}

proc eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# New cells in the D cones of the given registers, through new gates, and
# the new registers whose every load is in those cones, with their own cones
proc eco_cone_cells {registers points} {
  set cone {}
  set queue {}
  foreach register $registers { lappend queue [$register findITerm D] }
  while 1 {
    while {[llength $queue]} {
      set queue [lassign $queue pin]
      set net [$pin getNet]
      if {$net eq "NULL"} continue
      set driver [net_driver $net]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {![dict exists $points $inst] || $inst in $cone} continue
      lappend cone $inst
      if {[eco_is_flop $inst]} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend queue $iterm }
      }
    }
    # New registers that feed only the cone join it, with their D cones
    set joined 0
    dict for {inst point} $points {
      if {$inst in $cone || ![eco_is_flop $inst]} continue
      set output [$inst findITerm Q]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set loads [eco_loads [$output getNet]]
      if {![llength $loads]} continue
      # The register's own hold mux, which drives its D, is not a load
      # outside the cone
      set hold ""
      set data [[$inst findITerm D] getNet]
      if {$data ne "NULL" && [net_driver $data] ne "NULL"} { set hold [[net_driver $data] getInst] }
      set inside 1
      foreach load $loads {
        if {[$load getInst] ni $cone && [$load getInst] ne $hold} { set inside 0; break }
      }
      if {!$inside} continue
      lappend cone $inst
      lappend queue [$inst findITerm D]
      incr joined
    }
    if {!$joined} break
  }
  return $cone
}

# Each new cell goes to the weighted mean of the centroids of its nets'
# other pins. The base pins of each net are summed once, and the new cells
# are moved one after the other in each pass, so that a new cell sees its
# neighbours' new places at once. A gate's output net weighs four times its
# inputs, so that a cone gathers at the register it feeds and the long wire
# falls on the cone's input, driven by a register. With all nets equal, the
# reconstruction's clip spread over the 900 um between the coefficient store's
# line copy and the output register, with a nand2_1 on 0.126 pF and 5.3 ns of
# negative slack at placement in the second layout trial, and with 30 passes
# of moves made together it stayed bunched at its ends (18 ns of negative
# slack after routing, first trial). A new cell without a placed neighbour
# takes part from the pass after one of its neighbours has a point. A cell
# on a port net is held at the pin.
proc eco_place_centroids {names {passes 400}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set points {}
  foreach name $names { dict set points [eco_inst $name] "" }
  set pinned {}
  dict for {inst point} $points {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        dict set points $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        lappend pinned $inst
      }
    }
  }

  # The D cone of each changed base register is put at the centre of its
  # register group, with any new register that feeds only that cone and the
  # cone of that register's D. The reconstruction's clip so lies beside the
  # output register, and the long wires fall on the cone's inputs, which
  # registers drive.
  set groups {}
  dict for {inst point} $points {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [eco_loads [$iterm getNet]] {
        set register [$load getInst]
        if {[dict exists $points $register] || ![eco_is_flop $register] || [[$load getMTerm] getName] ne "D"} continue
        regsub -all {\\?\[[0-9]+\\?\]} [$register getName] {} key
        dict lappend groups $key $register
      }
    }
  }
  set sink_placed {}
  dict for {key registers} $groups {
    set registers [lsort -unique $registers]
    set sum_x 0
    set sum_y 0
    foreach register $registers {
      lassign [eco_center $register] x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre [list [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]]
    set cone [eco_cone_cells $registers $points]
    foreach inst $cone {
      if {[dict get $points $inst] ne "" || $inst in $pinned} continue
      dict set points $inst $centre
      lappend sink_placed $inst
    }
    utl::info FLW 142 "ECO: [llength $cone] new cells at the centre of $key ([llength $registers] registers)."
  }
  set port_pinned [llength $pinned]
  lappend pinned {*}$sink_placed

  # Each free cell's nets: the sum and count of their base pins, and their
  # other new cells
  set moving {}
  dict for {inst point} $points {
    if {$inst in $pinned} continue
    set gate [expr {![eco_is_flop $inst]}]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      set weight [expr {$gate && [$iterm isOutputSignal] ? 4.0 : 1.0}]
      set base_x 0.0
      set base_y 0.0
      set base_count 0
      set others {}
      foreach other [$net getITerms] {
        set owner [$other getInst]
        if {$owner eq $inst} continue
        if {[dict exists $points $owner]} {
          lappend others $owner
        } else {
          lassign [eco_center $owner] x y
          set base_x [expr {$base_x + $x}]
          set base_y [expr {$base_y + $y}]
          incr base_count
        }
      }
      lappend nets [list $base_x $base_y $base_count $others $weight]
    }
    dict set moving $inst $nets
  }

  for {set pass 0} {$pass < $passes} {incr pass} {
    dict for {inst nets} $moving {
      set sum_x 0.0
      set sum_y 0.0
      set count 0.0
      foreach entry $nets {
        lassign $entry net_x net_y net_count others weight
        foreach owner $others {
          set xy [dict get $points $owner]
          if {$xy eq ""} continue
          set net_x [expr {$net_x + [lindex $xy 0]}]
          set net_y [expr {$net_y + [lindex $xy 1]}]
          incr net_count
        }
        if {!$net_count} continue
        set sum_x [expr {$sum_x + $weight * $net_x / $net_count}]
        set sum_y [expr {$sum_y + $weight * $net_y / $net_count}]
        set count [expr {$count + $weight}]
      }
      if {$count > 0} { dict set points $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
    }
  }

  set core [$block getCoreArea]
  set unplaced 0
  dict for {inst point} $points {
    if {$point eq ""} {
      incr unplaced
      set point [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
    }
    lassign [outside_macros {*}$point [expr {int(2.0 * $dbu)}]] x y
    set master [$inst getMaster]
    set x [expr {min(max(int($x - [$master getWidth] / 2), [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(int($y - [$master getHeight] / 2), [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 130 "ECO: [dict size $points] new cells placed, $port_pinned at port pins, [llength $sink_placed] beside the registers they feed, $unplaced without a neighbour."
}

# TREE LEAVES

# Nets of a buffer tree below a root, each with its parity to the root. Clock
# gates, registers and macros end the walk.
proc eco_tree_nets {root} {
  set found [list $root 0]
  set queue [list $root 0]
  while {[llength $queue]} {
    set queue [lassign $queue net parity]
    foreach iterm [eco_loads $net] {
      set inst [$iterm getInst]
      if {![eco_is_tree_cell $inst]} continue
      set output [eco_output $inst]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set below [$output getNet]
      if {[dict exists $found $below]} continue
      set flipped [expr {$parity ^ [eco_is_inverter $inst]}]
      dict set found $below $flipped
      lappend queue $below $flipped
    }
  }
  return $found
}

proc eco_tree_root {net} {
  set parity 0
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![eco_is_tree_cell $inst]} break
    set parity [expr {$parity ^ [eco_is_inverter $inst]}]
    set net [[$inst findITerm A] getNet]
  }
  return [list $net $parity]
}

# Clock leaves below a port or a clock gate: nets whose every load that is
# not a tree cell is a flop's clock pin, with their count of flops
proc eco_clock_leaves {kind root} {
  global eco_clock_leaf_cache
  set key "$kind $root"
  if {[info exists eco_clock_leaf_cache($key)]} { return $eco_clock_leaf_cache($key) }
  set block [ord::get_db_block]
  if {$kind eq "port"} {
    set net [[$block findBTerm $root] getNet]
  } else {
    set net [[eco_output [eco_inst $root]] getNet]
  }
  set leaves {}
  dict for {leaf parity} [eco_tree_nets $net] {
    set flops 0
    set other 0
    set tree 0
    foreach iterm [eco_loads $leaf] {
      set inst [$iterm getInst]
      if {[eco_is_flop $inst] && [[$iterm getMTerm] getName] in {CLK CLK_N}} {
        incr flops
      } elseif {[eco_is_tree_cell $inst]} {
        incr tree
      } else {
        incr other
      }
    }
    if {$flops && !$other} { lappend leaves [list $leaf $parity $flops $tree] }
  }
  set eco_clock_leaf_cache($key) $leaves
  return $leaves
}

# The leaf of the flop's clock whose driver is nearest. Leaves that also
# drive tree cells are taken only where no pure leaf is left. The flop is
# connected later, by eco_leaf_copies.
proc eco_clock {flop_name pin kind root parity} {
  set flop [eco_inst $flop_name]
  set point [eco_center $flop]
  set best {}
  foreach leaf [eco_clock_leaves $kind $root] {
    lassign $leaf net leaf_parity flops tree
    if {$leaf_parity != $parity} continue
    set rank [list [expr {$tree > 0}] [eco_distance $point [eco_driver_point $net]]]
    if {$best eq "" || [eco_rank_less $rank [lindex $best 0]]} { set best [list $rank $net] }
  }
  if {$best eq ""} { error "ECO: no clock leaf of $kind $root with parity $parity for $flop_name" }
  lappend ::eco_leaf_requests [list clock $flop_name $pin [lindex $best 1]]
  dict set ::eco_flop_clocks $flop_name $root
}

proc eco_rank_less {a b} {
  foreach x $a y $b {
    if {$x < $y} { return 1 }
    if {$x > $y} { return 0 }
  }
  return 0
}

# A reset or set pin takes the leaf of its neighbour's tree whose driver is
# nearest, at the neighbour's parity. It too is connected by eco_leaf_copies.
proc eco_tree_leaf {flop_name pin neighbour_name neighbour_pin} {
  global eco_tree_cache
  set flop [eco_inst $flop_name]
  set start [[[eco_inst $neighbour_name] findITerm $neighbour_pin] getNet]
  if {$start eq "NULL"} { error "ECO: $neighbour_name/$neighbour_pin is open" }
  lassign [eco_tree_root $start] root parity
  set key [$root getName]
  if {![info exists eco_tree_cache($key)]} { set eco_tree_cache($key) [eco_tree_nets $root] }
  set point [eco_center $flop]
  set best ""
  dict for {net leaf_parity} $eco_tree_cache($key) {
    if {$leaf_parity != $parity} continue
    set tree_only 1
    foreach iterm [eco_loads $net] {
      if {![eco_is_tree_cell [$iterm getInst]]} { set tree_only 0; break }
    }
    if {$tree_only} continue
    set distance [eco_distance $point [eco_driver_point $net]]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
  }
  if {$best eq ""} { error "ECO: no leaf of the tree of $neighbour_name/$neighbour_pin for $flop_name" }
  lappend ::eco_leaf_requests [list reset $flop_name $pin [lindex $best 1]]
}

# LEAF COPIES
# No base leaf takes new load. The new flops of each leaf get drivers of
# their own, copies of the leaf's driver on the same input net, one at the
# centre of each group of at most max_count flops within max_span. The new
# flops then sit at the leaf's depth of the tree, and the base leaves keep
# their load, slew and latency.
proc eco_leaf_copies {max_count max_span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups {}
  foreach request $::eco_leaf_requests {
    lassign $request kind flop_name pin net
    dict lappend groups [$net getName] [list $kind $flop_name $pin]
  }
  set index 0
  set report {}
  dict for {leaf_name members} $groups {
    set leaf [eco_net $leaf_name]
    set driver [net_driver $leaf]
    if {$driver eq "NULL"} { error "ECO: leaf $leaf_name has no driver" }
    set driver_inst [$driver getInst]
    set inputs {}
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    if {[llength $inputs] != 2} { error "ECO: leaf driver [$driver_inst getName] is not a buffer or inverter" }
    lassign $inputs input_pin input_net
    set sinks {}
    foreach member $members {
      lassign [eco_center [eco_inst [lindex $member 1]]] x y
      lappend sinks [list $x $y {*}$member]
    }
    foreach group [split_sinks $sinks $max_count [expr {int($max_span * $dbu)}]] {
      incr index
      set name eco1_leaf_$index
      set copy [eco_cell $name [[$driver_inst getMaster] getName]]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType [$leaf getSigType]
      if {[$leaf getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule [$leaf getNonDefaultRule] }
      eco_pin $copy $input_pin $input_net
      eco_pin $copy [[$driver getMTerm] getName] $net
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        lassign $sink x y kind flop_name pin
        eco_pin [eco_inst $flop_name] $pin $net
        incr sum_x $x
        incr sum_y $y
      }
      set count [llength $group]
      lassign [outside_macros [expr {$sum_x / $count}] [expr {$sum_y / $count}] [expr {int(2.0 * $dbu)}]] x y
      $copy setLocation [expr {int($x - [[$copy getMaster] getWidth] / 2)}] [expr {int($y - [[$copy getMaster] getHeight] / 2)}]
      $copy setPlacementStatus PLACED
      lappend report [list $name [lindex $group 0 2] $leaf_name [$driver_inst getName] $count \
        [expr {[eco_distance [list $x $y] [eco_center $driver_inst]] / double($dbu)}]]
    }
  }
  set ::eco_leaf_report $report
  utl::info FLW 135 "ECO: [llength $::eco_leaf_requests] clock and reset pins on $index leaf copies of [dict size $groups] leaves."
}

# SCE takes the scan enable net of the nearest base scan flop
proc eco_scan_enable {flop_name} {
  global eco_scan_flops
  if {![info exists eco_scan_flops]} {
    set eco_scan_flops {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match {*__sdf*} [[$inst getMaster] getName]] || [$inst getPlacementStatus] eq "NONE"} continue
      set iterm [$inst findITerm SCE]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      lappend eco_scan_flops [concat [eco_center $inst] [list [$iterm getNet]]]
    }
  }
  set flop [eco_inst $flop_name]
  set point [eco_center $flop]
  set best ""
  foreach entry $eco_scan_flops {
    set distance [eco_distance $point [lrange $entry 0 1]]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance [lindex $entry 2]] }
  }
  eco_pin $flop SCE [lindex $best 1]
}

# SCAN STITCH

# The scan flop whose SCD a net reaches through buffers and inverters, or the
# scan output port that it reaches, or NULL
proc eco_scan_next {net} {
  set queue [list $net]
  set seen {}
  set found {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [eco_loads $net] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[eco_is_tree_cell $inst] || [string match {*__dlygate*} [[$inst getMaster] getName]]} {
        set output [eco_output $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  if {[llength $found] > 1} { error "ECO: a scan net reaches [llength $found] scan inputs" }
  return [lindex $found 0]
}

# The chains of the start, traced from each scan input port to its output
proc eco_read_chains {count} {
  set block [ord::get_db_block]
  set chains {}
  for {set index 0} {$index < $count} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while 1 {
      lassign [eco_scan_next $net] kind next
      if {$kind eq "flop"} {
        lappend flops $next
        set net [[$next findITerm Q] getNet]
        if {[llength $flops] > 100000} { error "ECO: scan chain $index does not end" }
      } elseif {$kind eq "port" && $next eq "scan_out\[$index\]"} {
        break
      } else {
        error "ECO: scan chain $index breaks after [llength $flops] flops ($kind $next)"
      }
    }
    lappend chains $flops
  }
  return $chains
}

# Each new register joins a chain of its clock as one group, ordered by
# nearest neighbour, ahead of the base flop that keeps the added wire
# shortest. No group goes behind a synchronizer's first stage. Only that
# base flop's SCD changes, and the chains' ends stay as they were.
proc eco_stitch {chain_file synchronizer_file report} {
  set block [ord::get_db_block]
  set in [open $chain_file]
  set listed {}
  foreach line [split [string trim [read $in]] "\n"] {
    if {![regexp {^chain ([0-9]+) (\S+) ([0-9]+) (\S+) (\S+)$} $line -> index clock count first last]} {
      error "ECO: unread line in $chain_file: $line"
    }
    lappend listed [list $index $clock $count $first $last]
  }
  close $in
  set chains [eco_read_chains [llength $listed]]
  foreach entry $listed flops $chains {
    lassign $entry index clock count first last
    set names [list [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    if {$names ne [list $count $first $last]} { error "ECO: chain $index reads $names, listed as $count $first $last" }
  }
  set first_stages [dict keys [synchronizer_stages $synchronizer_file]]

  set groups {}
  dict for {flop_name clock} $::eco_flop_clocks {
    regsub -all {\\?\[[0-9]+\\?\]} $flop_name {} key
    dict lappend groups [list $clock $key] [eco_inst $flop_name]
  }
  set inserted 0
  foreach key [lsort [dict keys $groups]] {
    set clock [lindex $key 0]
    set group [dict get $groups $key]
    set sum_x 0
    set sum_y 0
    foreach inst $group {
      lassign [eco_center $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    set best ""
    foreach entry $listed flops $chains {
      if {[lindex $entry 1] ne $clock} continue
      for {set position 1} {$position < [llength $flops]} {incr position} {
        set previous [lindex $flops [expr {$position - 1}]]
        if {$previous in $first_stages} continue
        set cost [expr {[eco_distance $centre [eco_center $previous]] + [eco_distance $centre [eco_center [lindex $flops $position]]]}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost [lindex $entry 0] $position $previous] }
      }
    }
    if {$best eq ""} { error "ECO: no place in a $clock chain for [lindex $key 1]" }
    lassign $best cost chain position previous

    set order {}
    set point [eco_center $previous]
    while {[llength $group]} {
      set nearest [lindex [lsort -integer -index 0 [lmap inst $group { list [eco_distance $point [eco_center $inst]] $inst }]] 0 1]
      lappend order $nearest
      set point [eco_center $nearest]
      set group [lsearch -all -inline -not -exact $group $nearest]
    }

    set flops [lindex $chains $chain]
    set next [lindex $flops $position]
    set net [[$next findITerm SCD] getNet]
    foreach inst $order {
      eco_pin $inst SCD $net
      set net [output_net $inst]
    }
    eco_pin $next SCD $net
    lset chains $chain [linsert $flops $position {*}$order]
    incr inserted [llength $order]
  }

  # Ties left without a load
  set ties 0
  foreach inst [$block getInsts] {
    if {![string match eco1_tie_* [$inst getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [eco_loads $net]]} { set used 1 }
    }
    if {$used} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} { odb::dbNet_destroy $net }
    }
    odb::dbInst_destroy $inst
    incr ties
  }

  set out [open $report w]
  foreach entry $listed flops $chains {
    puts $out [format "chain %d %s %d %s %s" [lindex $entry 0] [lindex $entry 1] [llength $flops] \
      [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  }
  close $out
  utl::info FLW 136 "ECO: $inserted flops stitched into the scan chains in [dict size $groups] groups, $ties ties removed."
}

# ROUTING
# A new cell beside an old one can leave a pin of an untouched net without an
# access point among that net's old wires, and the router stops (DRT-1231, on
# a reset pin of the regression in the first trial). The wires of the pin's
# net are then removed and the route is run again, as in the ECO stage.
# In trial 6 the router also stopped after an antenna round's route with a
# net whose pin it had not reached (DRT-0206). The router names that net
# only on standard output, which make writes to the stage's log
# (::eco_stage_log): its wire is removed too, and the global router routes
# it again before the next try.
proc route_round {args} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set log [utl::teeStringEnd]
    if {!$failed} return
    set pins [lmap {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] { set pin }]
    set nets {}
    foreach pin $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} { error "detailed route: no instance for pin $pin" }
      lappend nets [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    }
    set broken {}
    if {[string match *DRT-0206* $message] && [info exists ::eco_stage_log] && [file exists $::eco_stage_log]} {
      set in [open $::eco_stage_log]
      foreach {match name} [regexp -all -inline {checkConnectivity break, net (\S+)} [read $in]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "detailed route: no net $name" }
        lappend broken $net
      }
      close $in
    }
    if {(![llength $pins] && ![llength $broken]) || $attempt == 4} { error "detailed route: $message" }
    set removed 0
    foreach net [lsort -unique [concat $nets $broken]] {
      if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
    if {[llength $broken]} {
      utl::warn FLW 148 "Detailed route stopped on [llength [lsort -unique $broken]] nets with a pin not reached, $removed wires removed, attempt [expr {$attempt + 1}]."
      global_route -allow_congestion
    } else {
      utl::warn FLW 139 "Detailed route stopped on [llength $pins] pins without access points, $removed wires removed, attempt [expr {$attempt + 1}]."
    }
  }
}

# SWEEP

# Cells that are never swept: registers and latches, clock gates, macros,
# taps, port buffers, clock tree cells and the patch's own cells
proc eco_kept {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} { return 1 }
  if {[regexp {__s?e?df|__s?dl|__s?dlclkp} [$master getName]]} { return 1 }
  if {[string match "eco1_*" [$inst getName]]} { return 1 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[llength [$net getBTerms]] || [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

proc eco_unloaded {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] || [llength [eco_loads $net]]} { return 0 }
  }
  return [expr {$outputs > 0}]
}

# Base cells left with no load are removed, with the antenna diodes on their
# outputs, until none is left. Cells are held by name, since a diode or a
# driver met again may have been destroyed in the same pass.
proc eco_sweep {{names ""}} {
  set block [ord::get_db_block]
  if {$names eq ""} { set names [lmap inst [$block getInsts] { $inst getName }] }
  set removed {}
  set diodes 0
  while {[llength $names]} {
    set next {}
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [eco_kept $inst] || ![eco_unloaded $inst]} continue
      set inputs {}
      set outputs {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} { lappend outputs $net } else { lappend inputs $net }
      }
      lappend removed $name
      odb::dbInst_destroy $inst
      foreach net $outputs {
        foreach iterm [$net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
          incr diodes
        }
        odb::dbNet_destroy $net
      }
      foreach net [lsort -unique $inputs] {
        set driver [net_driver $net]
        if {$driver ne "NULL"} { lappend next [[$driver getInst] getName] }
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
      }
    }
    set names [lsort -unique $next]
  }
  utl::info FLW 131 "ECO sweep: [llength $removed] cells and $diodes antenna diodes removed."
  set ::eco_swept $removed
  set ::eco_swept_diodes $diodes
  return $removed
}

# A net with a new driver and a held load far from it (a scan link into a
# base flop) is left to its driver: the new drivers of the nets that still
# miss their slew or capacitance limit are sized up a step at a time
proc eco_upsize_new_drivers {base} {
  set block [ord::get_db_block]
  set resized 0
  set longest {}
  for {set step 0} {$step < 3} {incr step} {
    set file $::report_dir/eco1_repair_left.rpt
    report_check_types -max_slew -max_capacitance -violators -digits 3 > $file
    set in [open $file]
    set drivers {}
    foreach line [split [read $in] "\n"] {
      if {![regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> name]} continue
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {![llength $pin]} { error "ECO: no pin $name of the repair report" }
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net]} continue
      set driver [net_driver [sta::sta_to_db_net $net]]
      if {$driver eq "NULL" || [dict exists $base [[$driver getInst] getName]]} continue
      dict set drivers [[$driver getInst] getName] 1
    }
    close $in
    set changed 0
    foreach name [dict keys $drivers] {
      set master [[[$block findInst $name] getMaster] getName]
      if {![regexp {^(.*)_([0-9]+)$} $master -> family size]} continue
      set next ""
      foreach cell [get_lib_cells */${family}_*] {
        set candidate_name [get_name $cell]
        if {![regexp "^${family}_(\[0-9\]+)\$" $candidate_name -> candidate] || $candidate <= $size} continue
        if {[get_property $cell dont_use]} continue
        if {$next eq "" || $candidate < [lindex $next 1]} { set next [list $candidate_name $candidate] }
      }
      if {$next eq ""} {
        foreach iterm [[$block findInst $name] getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { dict set longest [$iterm getNet] 1 }
        }
        continue
      }
      replace_cell $name [lindex $next 0]
      incr changed
    }
    if {!$changed} break
    incr resized $changed
    estimate_parasitics -placement
  }
  # A driver of the largest size gets repeaters on its net's long wires, with
  # the frozen flow's ECO settings
  # Held loads on those nets are let go for that, since a repeater takes them
  # over: they change their net, not their size or place.
  if {[dict size $longest]} {
    set released {}
    foreach net [dict keys $longest] {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0; lappend released $inst }
      }
    }
    incr resized [repeat_wires [dict keys $longest] $::eco_repeater $::eco_repeater_reach_um $::eco_repeater_group_um $::eco_repeater_gap_um]
    foreach inst $released { $inst setDoNotTouch 1 }
    estimate_parasitics -placement
  }
  return $resized
}

# ELECTRICAL REPAIR OF THE NEW LOGIC
# repair_design runs with every base cell held (dont-touch), so that no base
# cell changes size or place. It stops on the first net where it would put a
# buffer before a held load (RSZ-3006: a base flop's scan input, say). Such a
# net is held too and repair starts again. Then each held net with loads on
# new cells gets a buffer of its own beside its driver, which takes those
# loads, so that the long wire into the new logic hangs on a new cell, and
# repair runs once more. Returns the held nets and the buffers added for
# them.
proc eco_repair_design {base slew_margin cap_margin buffer_cell prefix} {
  set block [ord::get_db_block]
  set held {}
  set isolated {}
  # Nets with no new cell on them are held as well: on placement estimates
  # repair found misses on untouched base nets that routed within their
  # limits, and began to buffer them
  set fixed {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    set new 0
    foreach iterm [$net getITerms] {
      if {![dict exists $base [[$iterm getInst] getName]]} { set new 1; break }
    }
    if {!$new} {
      $net setDoNotTouch 1
      lappend fixed $net
    }
  }
  utl::info FLW 146 "ECO electrical repair: [llength $fixed] nets without a new cell held."
  foreach pass {1 2} {
    set done 0
    for {set attempt 0} {$attempt < 300} {incr attempt} {
      utl::teeStringBegin
      set failed [catch {repair_design -slew_margin $slew_margin -cap_margin $cap_margin} message]
      set log [utl::teeStringEnd]
      if {!$failed} { set done 1; break }
      if {[regexp {RSZ-3006\] Failed to insert buffer before loads for net (\S+)} $log -> name]} {
        set net [$block findNet $name]
      } elseif {[regexp {RSZ-3017\] insertBufferBeforeLoad: Failed to insert buffer before load for load pin '([^']+)/([^/']+)'} $log -> inst_name pin_name]} {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} { error "ECO: repair_design stopped on pin $inst_name/$pin_name, which is missing" }
        set net [[$inst findITerm $pin_name] getNet]
        set name [$net getName]
      } else {
        error "ECO: repair_design stopped: $message"
      }
      if {$net eq "NULL"} { error "ECO: repair_design stopped on net $name, which is missing" }
      if {[$net isDoNotTouch]} { error "ECO: repair_design stopped again on held net $name" }
      $net setDoNotTouch 1
      lappend held $net
      estimate_parasitics -placement
    }
    if {!$done} { error "ECO: repair_design still stopping after $attempt held nets" }
    if {$pass == 2} break
    foreach net $held {
      set driver [net_driver $net]
      if {$driver eq "NULL"} continue
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $base [[$iterm getInst] getName]]} { lappend loads $iterm }
      }
      if {![llength $loads]} continue
      set name ${prefix}_split_[llength $isolated]
      $net setDoNotTouch 0
      set buffer [eco_cell $name $buffer_cell]
      set split [odb::dbNet_create $block ${name}_net]
      $split setSigType [$net getSigType]
      eco_pin $buffer A $net
      eco_pin $buffer X $split
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $split
      }
      lassign [iterm_xy $driver] x y
      lassign [outside_macros $x $y [expr {int(2.0 * [$block getDbUnitsPerMicron])}]] x y
      $buffer setLocation [expr {int($x - [[$buffer getMaster] getWidth] / 2)}] [expr {int($y - [[$buffer getMaster] getHeight] / 2)}]
      $buffer setPlacementStatus PLACED
      $net setDoNotTouch 1
      lappend isolated $name
    }
    # repair_design, run again in the same session, passed over the nets of
    # these buffers (a fresh session found 94 slew misses on them), so each
    # is repaired by name
    detailed_placement
    estimate_parasitics -placement
    array set keys {}
    set max_wire_length [rsz::check_max_wire_length [rsz::parse_max_wire_length keys] false]
    foreach name $isolated {
      set split [[[$block findInst $name] findITerm X] getNet]
      if {[catch {rsz::repair_net_cmd [sta::find_net [$split getName]] $max_wire_length $slew_margin $cap_margin} message]} {
        utl::warn FLW 147 "ECO electrical repair of [$split getName] stopped: $message"
      }
    }
    detailed_placement
    estimate_parasitics -placement
  }
  foreach net [concat $held $fixed] { $net setDoNotTouch 0 }
  set resized [eco_upsize_new_drivers $base]
  utl::info FLW 145 "ECO electrical repair: [llength $held] nets held, [llength $isolated] buffers for their new loads, $resized new drivers sized up."
  return [list [lmap net $held { $net getName }] $isolated]
}

# SNAPSHOT

# Master, location, orientation, status and signal nets of every instance
proc eco_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { lappend nets [[$iterm getMTerm] getName] [$net getName] }
    }
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $snapshot
}
