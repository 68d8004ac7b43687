# SPINE CHANNEL
# The fill cells that held the channel during global placement give way to a soft blockage over the same ground. It
# keeps logic out of the only north-south passage between the bands, for the packet-buffer write data, the records
# and the key buses, and still lets repair buffers in.
set block [ord::get_db_block]
set core [$block getCoreArea]
set left [$core xMax]
set right [$core xMin]
set count 0
foreach inst [$block getInsts] {
  if {[string match spine_channel_* [$inst getName]]} {
    set box [$inst getBBox]
    set left [expr {min($left, [$box xMin])}]
    set right [expr {max($right, [$box xMax])}]
    odb::dbInst_destroy $inst
    incr count
  }
}
if {$count == 0} {
  utl::error FLW 930 "No spine channel placeholders found"
}

set channel [odb::dbBlockage_create $block $left [$core yMin] $right [$core yMax]]
$channel setSoft
puts [format "Spine channel: %d placeholders removed, soft blockage %.1f um wide" $count \
  [expr {double($right - $left) / [$block getDbUnitsPerMicron]}]]

# SUPPLIES
# The placer's port buffers arrive without supply connections.
global_connect

# PLACEMENT REGIONS
# The regions stay in the placed database, where the floorplan check holds each unit to its own, and go before
# detailed placement (before_detail_place.tcl).
puts "Placement regions kept: [llength [$block getRegions]]"
