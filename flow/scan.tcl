# SWAP

proc is_flop {master} {
  return [regexp {^sky130_fd_sc_hd__df[a-z]+_[0-9]+$} [$master getName]]
}

# Each flop becomes its scan twin of the same drive (dfrtp_1 to sdfrtp_1) and
# keeps its name and connections. SCD and SCE stay open until stitching.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_flop $master]} continue
    set twin_name [regsub {__df} [$master getName] {__sdf}]
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} { error "no scan twin $twin_name for [$inst getName]" }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { lappend pins [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins { [$scan findITerm $pin] connect $net }
    incr count
  }
  utl::info FLW 101 "Swapped $count flops for scan flops."
  return $count
}

# CLOCK DOMAINS

# The clock port and edge that clock a pin, through buffers, inverters and clock gates
proc clock_source {net {inverted 0}} {
  foreach bterm [$net getBTerms] {
    return [list [$bterm getName] $inverted]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {__(clk)?inv} $cell]} {
      set input [$inst findITerm A]
      set inverted [expr {!$inverted}]
    } elseif {[regexp {__(clk)?buf|__clkdlybuf} $cell]} {
      set input [$inst findITerm A]
    } elseif {[regexp {__s?dlclkp} $cell]} {
      set input [$inst findITerm CLK]
    } else {
      return [list "" $inverted]
    }
    set upstream [$input getNet]
    if {$upstream eq "NULL"} { return [list "" $inverted] }
    return [clock_source $upstream $inverted]
  }
  return [list "" $inverted]
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {sky130_fd_sc_hd__sdf*} [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  return $flops
}

# First stages of the synchronizers and the flop each one feeds: the flop of
# a listed instance whose output goes only to another flop of that instance
proc synchronizer_stages {file} {
  set in [open $file]
  set prefixes [split [string trim [read $in]] "\n"]
  close $in
  set flops [scan_flops]
  set stages {}
  foreach prefix $prefixes {
    if {$prefix eq ""} continue
    set members {}
    foreach inst $flops {
      if {[string first "$prefix." [$inst getName]] == 0} { lappend members $inst }
    }
    if {![llength $members]} { error "synchronizer $prefix has no flops" }
    foreach inst $members {
      set net [[$inst findITerm Q] getNet]
      if {$net eq "NULL"} continue
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
      }
      if {[llength $loads] == 1 && [lindex $loads 0] in $members} {
        dict set stages $inst [lindex $loads 0]
      }
    }
  }
  return $stages
}

# STITCHING

# Serpentine order over a strip: up one half in bands, down the other
proc serpentine {flops band} {
  set xs {}
  foreach inst $flops { lappend xs [lindex [$inst getLocation] 0] }
  set xs [lsort -integer $xs]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set rows {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set half [expr {$x < $middle ? 0 : 1}]
    set row [expr {$y / $band}]
    set up [expr {$half ? -$row : $row}]
    set forward [expr {($row + $half) % 2 ? -$x : $x}]
    lappend rows [list $half $up $forward $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $rows]]] {
    lappend order [lindex $entry 3]
  }
  return $order
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties each scan output low. Once the port has moved to its chain, the
# tie cell and port buffer behind it drive nothing. They are removed, because
# the netlist writer would otherwise short the old net, which keeps the port's
# name, to the port.
proc remove_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else return
  }
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} return
  set inputs {}
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} return
    lappend inputs $other
  }
  odb::dbInst_destroy $driver
  foreach other $inputs { remove_unloaded $other }
}

# Chains by location after global placement: pix_clk flops in vertical strips
# of equal count, reg_clk flops in one chain. Negative-edge flops go first in
# their chain, and no chain ends on a synchronizer's first stage.
proc stitch_scan_chains {pix_chains synchronizer_file report} {
  set block [ord::get_db_block]
  set domains {pix_clk {} reg_clk {}}
  set falling {}
  foreach inst [scan_flops] {
    lassign [clock_source [[$inst findITerm CLK] getNet]] port inverted
    if {$port ni {pix_clk reg_clk}} { error "flop [$inst getName] has no clock from a port" }
    dict lappend domains $port $inst
    if {[string match {*sdf*n_*} [[$inst getMaster] getName]] != $inverted} { lappend falling $inst }
  }

  set pix [dict get $domains pix_clk]
  set byx {}
  foreach inst $pix { lappend byx [list [lindex [$inst getLocation] 0] $inst] }
  set byx [lsort -integer -index 0 $byx]
  set size [expr {int(ceil([llength $byx] / double($pix_chains)))}]
  set chains {}
  for {set index 0} {$index < $pix_chains} {incr index} {
    set strip {}
    foreach entry [lrange $byx [expr {$index * $size}] [expr {($index + 1) * $size - 1}]] {
      lappend strip [lindex $entry 1]
    }
    lappend chains [list pix_clk [serpentine $strip 27200]]
  }
  lappend chains [list reg_clk [serpentine [dict get $domains reg_clk] 27200]]

  # A synchronizer's second stage follows its first in the chain, so that the
  # first stage drives nothing but the second and never ends a chain.
  set stages [synchronizer_stages $synchronizer_file]
  set seconds [dict values $stages]
  set enable [port_net scan_en]
  set out [open $report w]
  set index 0
  foreach chain $chains {
    lassign $chain clock flops
    set early {}
    set late {}
    foreach inst $flops {
      if {$inst in $seconds} continue
      if {$inst in $falling} { lappend early $inst } else { lappend late $inst }
    }
    set flops {}
    foreach inst [concat $early $late] {
      lappend flops $inst
      if {[dict exists $stages $inst]} { lappend flops [dict get $stages $inst] }
    }

    set previous [port_net "scan_in\[$index\]"]
    foreach inst $flops {
      [$inst findITerm SCD] connect $previous
      [$inst findITerm SCE] connect $enable
      set previous [output_net $inst]
    }
    set port [$block findBTerm "scan_out\[$index\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    remove_unloaded $tied
    puts $out [format "chain %d %s %d %s %s" $index $clock [llength $flops] \
      [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr index
  }
  close $out
  utl::info FLW 102 "Stitched [llength $chains] scan chains."
}
