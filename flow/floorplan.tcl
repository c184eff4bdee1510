source $::env(FLOW_SETUP)
source flow/lib.tcl
source flow/scan.tcl
set_thread_count $::env(NUM_THREADS)
set start [clock seconds]

# DESIGN
sram_views
read_views
read_verilog $build_dir/synth.v
link_design $design

# SIZE
# The core holds the synthesized cells and the macros at the target
# utilization, before taps and scan. The die is twice as wide as it is tall.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_target [expr {($cell_area + $macro_area) / $target_utilization}]
# The core's corner sits on the site and row grid of the die.
set core_left [expr {$site_width * ceil($core_margin / $site_width)}]
set core_bottom [expr {$row_height * ceil($core_margin / $row_height)}]
set best {}
for {set rows 200} {$rows < 2000} {incr rows} {
  set core_height [expr {$rows * $row_height}]
  set die_height [expr {$core_height + 2 * $core_bottom}]
  set die_width [expr {2 * $die_height}]
  set sites [expr {int(($die_width - $core_left - $core_margin) / $site_width)}]
  set core_width [expr {$sites * $site_width}]
  set error [expr {abs($core_width * $core_height - $core_target)}]
  if {$best eq "" || $error < [lindex $best 0]} {
    set best [list $error $die_width $die_height $core_width $core_height]
  }
}
lassign $best - die_width die_height core_width core_height
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
utl::info FLW 110 [format "Cells %.0f um2, macros %.0f um2, die %.2f x %.2f, core %.2f x %.2f, utilization %.2f%%" \
  $cell_area $macro_area $die_width $die_height $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# SCAN
# Flops become scan flops before the timer first sees the netlist
swap_scan_flops
read_constraints

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top] -site $site
source $platform_dir/make_tracks.tcl
set_parasitics

# BLOCK
source flow/chiayi_de/floorplan.tcl

# TIES
set_dont_use $dont_use
repair_tie_fanout -separation 5 [lindex [get_lib_pins */$tie_cell/LO] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins */$tie_cell/HI] 0]

save_stage floorplan
report_stage floorplan
record_stage floorplan [expr {[clock seconds] - $start}]
