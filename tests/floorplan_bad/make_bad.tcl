read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# One macro of the north row turned upright
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MX"} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
    puts "rotated [$inst getName]"
    break
  }
}
write_db $::env(BAD_DIR)/rotated.odb

# Die no longer twice as wide as tall
set die [$block getDieArea]
set taller [odb::Rect]
$taller init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 27200}]
$block setDieArea $taller
write_db $::env(BAD_DIR)/rotated_taller.odb
