source $::env(FLOW_SETUP)
source flow/lib.tcl
source flow/trees.tcl
source flow/scan.tcl
source flow/eco_patch.tcl
# The frozen flow's ECO settings (repeaters)
source flow/$design/eco.tcl
source flow/$design/route.tcl
set_thread_count $::env(NUM_THREADS)
set start [clock seconds]
file mkdir $report_dir

# START
# The routed database of release 1.3, without its fill
read_views $repair_corners
read_db $base_dir/final.odb
read_constraints
set_parasitics
set_dont_use [concat $dont_use $repair_dont_use]
set block [ord::get_db_block]
remove_fillers
set out [open $build_dir/base_cells.txt w]
foreach inst [$block getInsts] { puts $out "[$inst getName]\t[[$inst getMaster] getName]" }
close $out

# PATCH
exec python3 eco/patch_netlist.py --base $base_dir/final.v --patched $build_dir/synth.v \
  --registers eco/output_range.registers --lef $cell_lef --lef $view_dir/$sram_master.lef \
  --skip-port {scan_out*} --prefix eco1 --port-buffer $port_buffer --tie-cell $tie_cell \
  --tcl $build_dir/patch.tcl --report $report_dir/patch.rpt >@ stdout

# Cells without a load in the base are listed, so that the sweep can be told
# apart from them
set unloaded_before [lmap inst [$block getInsts] { expr {![eco_kept $inst] && [eco_unloaded $inst] ? [$inst getName] : [continue]} }]
set before [eco_snapshot]
source $build_dir/patch.tcl

# CLOCKS, RESETS AND SCAN
eco_leaf_copies $eco_leaf_count $eco_leaf_span_um
eco_stitch $base_dir/reports/scan_chains.txt $base_dir/synchronizers.txt $report_dir/scan_chains.txt

# LEGALIZATION
# Only the new cells move, since the setup's detailed_placement locks the
# start's cells
set_placement_padding -masters $tie_cell -left $conb_padding -right $conb_padding
detailed_placement
check_placement -verbose

# REPAIR ON PLACEMENT
# The patched synthesis maps the clip to gates of the smallest drive, about
# 20 levels deep, and the new registers and their cones lie up to 1.7 mm
# from their loads. With placement parasitics the new logic first missed
# setup by 9.5 ns with 874 slew misses, and a trial that repaired setup only
# routed at -9.5 ns with 1,399 slew and capacitance misses. The new logic is
# therefore repaired here, before it is routed, with every base cell held
# (dont-touch): repair may size new cells and buffer nets, but no base cell
# changes or moves. Electrical repair comes first (eco_repair_design), then
# setup, each with margins against the routed wires.
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} { $inst setDoNotTouch 1 }
}
estimate_parasitics -placement
utl::info FLW 143 [format "ECO: setup %.3f ns, %d slew and %d capacitance misses with placement parasitics before repair." \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
set repair [eco_repair_design [eco_base_cells] $eco_repair_slew_margin $eco_repair_cap_margin $eco_split_buffer eco1]
set out [open $report_dir/held_nets.txt w]
puts $out [join [lindex $repair 0] "\n"]
close $out
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $eco_repair_setup_margin_ns -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement
utl::info FLW 144 [format "ECO: setup %.3f ns, %d slew and %d capacitance misses with placement parasitics after repair." \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }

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
  set net [$block findNet $name]
  if {$net eq "NULL"} { lappend gone $name } else { lappend live $net }
}

set out [open $report_dir/touched_nets.txt w]
puts $out [join [lmap net $live { $net getName }] "\n"]
close $out
set out [open $report_dir/removed_cells.txt w]
foreach name $removed { puts $out "$name [lindex [dict get $before $name] 0]" }
close $out
set out [open $report_dir/leaf_copies.txt w]
foreach entry $::eco_leaf_report { puts $out [format "%-16s %-8s %-45s %-40s %3d %8.1f" {*}$entry] }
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
set out [open $report_dir/logic.rpt w]
puts $out [join $summary "\n"]
close $out
foreach line $summary { utl::info FLW 132 "ECO: $line" }
if {[llength $moved]} { utl::error FLW 133 "ECO: base cells moved: [lrange $moved 0 9]" }

save_stage logic
write_verilog -remove_cells $tap_cell $build_dir/logic.v
utl::info FLW 134 "ECO logic stage done in [expr {[clock seconds] - $start}] s."

