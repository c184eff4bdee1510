# DESIGN
set odb $::env(DIGEST_ODB)
set out_prefix $::env(DIGEST_OUT)
source $::env(FLOW_SETUP)
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $odb
set block [ord::get_db_block]

# DEF AND FIGURES
write_def $out_prefix.def
set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { incr cells }
}
set length 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { incr length [$wire getLength] }
}

# INSTANCES
# Name, master, place and orientation, in name order
set rows {}
foreach inst [$block getInsts] {
  lappend rows [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set out [open $out_prefix.insts w]
foreach row [lsort -index 0 $rows] { puts $out [join $row " "] }
close $out
puts "digest $odb: cells $cells wire_um [expr {$length / double([$block getDbUnitsPerMicron])}]"
