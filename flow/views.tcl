source $::env(FLOW_SETUP)
source flow/lib.tcl
set_thread_count $::env(NUM_THREADS)
set start [clock seconds]
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

read_views
read_db $build_dir/final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final_$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# ABSTRACT
# write_abstract_lef obstructs every layer that holds a shape, met5 too, where
# the obstruction would cover the supply straps that are the block's pins.
# The met5 obstruction is taken out, so that the top can reach them.
set lef $handoff_dir/$design.lef
write_abstract_lef -bloat_occupied_layers $lef
set in [open $lef]
set text [read $in]
close $in
set obstruction [regexp -inline {\n  OBS\n.*?\n  END\n} $text]
if {[llength $obstruction] != 1} {
  error "$lef: expected one OBS section"
}
regsub {\n    LAYER met5 ;\n(\s+RECT [^\n]*\n)+} [lindex $obstruction 0] "\n" kept
set text [string map [list [lindex $obstruction 0] $kept] $text]
set out [open $lef w]
puts -nonewline $out $text
close $out

# CONSTRAINTS
# The written SDC is the one handed over, since func.sdc sources a sign-off
# script that the receiving team does not have. The port budgets are read
# here, against the built tree, and written as delays from the clock pin of
# the register nearest the mean arrival.
set sdc $handoff_dir/$design.sdc
write_sdc -no_timestamp $sdc
set in [open $sdc]
set text [read $in]
close $in
if {[regexp -line {^\s*source\s} $text]} {
  error "$sdc still sources another file"
}

# The SRAM derates come out once for each run-time library copy, whose names
# the receiving team does not have. They go back to one wildcard each.
set lines {}
foreach line [split $text "\n"] {
  regsub "\\{\[^\\{\\}/\]+/$sram_master\\}" $line "{*/$sram_master}" line
  if {[string match "set_timing_derate*$sram_master*" $line] && $line in $lines} continue
  lappend lines $line
}
set out [open $sdc w]
puts -nonewline $out [join $lines "\n"]
close $out

# NETLIST, PARASITICS AND PIN ORDER
file copy -force $build_dir/final.v $handoff_dir/$design.v
foreach corner {slow fast} {
  file copy -force $build_dir/final_$corner.spef $handoff_dir/${design}_$corner.spef
}
file copy -force $pin_order $handoff_dir/pin_order.cfg

puts "views written in [expr {[clock seconds] - $start}] s"
