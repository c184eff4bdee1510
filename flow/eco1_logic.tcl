source $::env(FLOW_SETUP)
source flow/lib.tcl
source flow/trees.tcl
source flow/eco_patch.tcl
set_thread_count $::env(NUM_THREADS)
set start [clock seconds]

# BASE DATABASE
# The routed database of the release before fill, with its run-time SRAM views
set base_dir [expr {[info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : $build_dir}]
set eco_dir build/eco1
file mkdir $eco_dir
set view_dir $base_dir/views
read_views
read_db $base_dir/eco.odb
read_constraints
set_parasitics
set block [ord::get_db_block]

# PATCH
exec python3 eco/patch_netlist.py --base $base_dir/final.v --patched $build_dir/synth.v \
  --registers eco/output_range.registers --lef $cell_lef --lef $view_dir/$sram_master.lef \
  --skip-port {scan_out*} --prefix eco1 --port-buffer $port_buffer --tie-cell $tie_cell \
  --tcl $eco_dir/patch.tcl --report $eco_dir/patch.rpt >@ stdout

# Cells without a load in the base are listed, so that the sweep can be told
# apart from them
set unloaded_before [lmap inst [$block getInsts] { expr {![eco_kept $inst] && [eco_unloaded $inst] ? [$inst getName] : [continue]} }]
set before [eco_snapshot]
source $eco_dir/patch.tcl

# LEGALIZATION
# Only the new cells move. Every base cell is locked for the placer and put
# back to PLACED afterwards, since the ECO stage's repair may move it later.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco1_* [$inst getName]] && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters $tie_cell -left $conb_padding -right $conb_padding
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# CHANGES
set after [eco_snapshot]
set added {}
set removed {}
set moved {}
set changed {}
set touched {}
dict for {name entry} $after {
  if {![dict exists $before $name]} {
    lappend added $name
    foreach {pin net} [lindex $entry 3] { lappend touched $net }
    continue
  }
  set old [dict get $before $name]
  if {[lrange $old 0 2] ne [lrange $entry 0 2]} { lappend moved $name }
  if {[lindex $old 3] ne [lindex $entry 3]} {
    lappend changed $name
    foreach {pin net} [concat [lindex $old 3] [lindex $entry 3]] { lappend touched $net }
  }
}
dict for {name entry} $before {
  if {![dict exists $after $name]} {
    lappend removed $name
    foreach {pin net} [lindex $entry 3] { lappend touched $net }
  }
}
set touched [lsort -unique $touched]
set live {}
set gone {}
foreach name $touched {
  if {[$block findNet $name] eq "NULL"} { lappend gone $name } else { lappend live $name }
}

set out [open $eco_dir/touched_nets.txt w]
puts $out [join $live "\n"]
close $out
set out [open $eco_dir/removed_cells.txt w]
foreach name $removed { puts $out "$name [lindex [dict get $before $name] 0]" }
close $out
set out [open $eco_dir/clock_leaves.txt w]
foreach choice $::eco_clock_choices { puts $out [format "%-70s %-40s %3d %8.1f" {*}$choice] }
close $out
set out [open $eco_dir/tree_leaves.txt w]
foreach choice $::eco_tree_choices { puts $out [format "%-70s %-8s %-40s %8.1f" {*}$choice] }
close $out

set diodes [llength [lmap name $removed { expr {[string match *__diode_* [lindex [dict get $before $name] 0]] ? $name : [continue]} }]]
set swept_base [llength [lmap name $removed { expr {$name in $unloaded_before ? $name : [continue]} }]]
set summary [list \
  "cells added: [llength $added]" \
  "cells removed: [llength $removed] ([expr {[llength $removed] - $diodes}] logic cells, $diodes antenna diodes; $swept_base had no load in the base)" \
  "base cells moved: [llength $moved]" \
  "base cells reconnected: [llength $changed]" \
  "nets touched: [llength $touched] ([llength $live] kept, [llength $gone] removed)" \
  "base cells without a load before the patch: [llength $unloaded_before]"]
set out [open $eco_dir/logic.rpt w]
puts $out [join $summary "\n"]
close $out
foreach line $summary { utl::info FLW 132 "ECO: $line" }
if {[llength $moved]} { utl::error FLW 133 "ECO: base cells moved: [lrange $moved 0 9]" }

# OUTPUT
write_db $eco_dir/logic.odb
write_verilog -remove_cells $tap_cell $eco_dir/logic.v
utl::info FLW 134 "ECO logic stage done in [expr {[clock seconds] - $start}] s."
