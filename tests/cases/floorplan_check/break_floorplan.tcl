# DELIBERATE FAULTS
# The west K2 macro is turned to MX, in_valid moves to the east edge, 200 cells of the dispatch leave its region, and
# the die grows by one site to the east.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string match "u_key_store?u_ram_k2_lo?u_macro" [$inst getName]]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM
  }
}

set die [$block getDieArea]
set pin [lindex [[$block findBTerm in_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set bottom [$box yMin]
set height [expr {[$box yMax] - $bottom}]
set width [expr {[$box xMax] - [$box xMin]}]
$pin setPlacementStatus PLACED
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $bottom [$die xMax] [expr {$bottom + $height}]
$pin setPlacementStatus FIRM

set group [lindex [[$block findRegion dispatch] getGroups] 0]
foreach inst [lrange [$group getInsts] 0 199] {
  $group removeInst $inst
}

set die [$block getDieArea]
$block setDieArea [odb::Rect x [$die xMin] [$die yMin] [expr {[$die xMax] + 480}] [$die yMax]]

write_db $::env(BAD_ODB)
