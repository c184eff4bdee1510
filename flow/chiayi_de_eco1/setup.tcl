# ECO 1 reads the block's own settings and works in a folder of its own
source flow/chiayi_de/setup.tcl
set base_dir build/chiayi_de
set build_dir build/eco1
set report_dir $build_dir/reports
set view_dir $base_dir/views

# LEAF COPIES
set eco_leaf_count 12
set eco_leaf_span_um 60

# REPAIR ON PLACEMENT
# Margins against the routed wires: in trial 4 the longest nets of the new
# logic routed 1.2 to 1.4 times their half-perimeter. The setup margin is a
# judgement for that, not a measured figure.
set eco_repair_slew_margin 20
set eco_repair_cap_margin 20
set eco_repair_setup_margin_ns 0.3
# Buffer for the new loads of a net whose held loads stop repair
set eco_split_buffer sky130_fd_sc_hd__buf_4

# BASE PLACEMENT
# The frozen flow's repair and fill stages run on the ECO's database. Every
# cell of the start that keeps its master is locked around their
# legalization, so that only new and resized cells move.
proc eco_base_cells {} {
  if {![info exists ::eco_base]} {
    set in [open $::build_dir/base_cells.txt]
    set ::eco_base {}
    foreach line [split [read $in] "\n"] {
      set fields [split $line "\t"]
      if {[llength $fields] == 2} { dict set ::eco_base {*}$fields }
    }
    close $in
  }
  return $::eco_base
}

# New cells keep this many sites free on each side. Packed at their targets
# beside the output register, the clip's cones and their repair buffers
# left the detailed router at 1,246 shorts and spacing misses in met1 pin
# access after 64 rounds (trial 5), 631 of them in 100 by 100 um at the
# clip; trial 4, with about as many new cells there, took 2,450 s to reach
# none.
set eco_new_cell_padding 2

if {[info commands ::eco_free_detailed_placement] eq ""} {
  rename ::detailed_placement ::eco_free_detailed_placement
}
proc ::detailed_placement {args} {
  set base [eco_base_cells]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $base $name]} { dpl::set_padding_inst $inst $::eco_new_cell_padding $::eco_new_cell_padding }
    if {![dict exists $base $name] || [dict get $base $name] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set failed [catch {uplevel 1 [list ::eco_free_detailed_placement {*}$args]} message]
  foreach inst $locked { $inst setPlacementStatus PLACED }
  if {$failed} { error $message }
}
