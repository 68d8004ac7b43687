# CELLS OUTSIDE THE REGIONS
# Global placement with regions places the cells of no region against the region members' first positions near the
# core's centre. Ties, port buffers and glue logic came out up to 2 mm from everything they connect to (1,160 cells
# over 600 um away), and their nets crossed the macro rows. They are placed again on their own, with every region
# member legalized and fixed where it stands. The regions are taken off for that pass and restored afterwards.
set block [ord::get_db_block]
set saved_regions {}
foreach region [$block getRegions] {
  set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
  foreach group [$region getGroups] {
    lappend saved_regions [list [$region getName] $boxes [$group getName] [$group getInsts]]
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Overlaps among the fixed members would hold the placer's overflow above its goal: it diverged (GPL-0305) with the
# members unlegalized.
detailed_placement
foreach saved $saved_regions {
  foreach inst [lindex $saved 3] {
    $inst setPlacementStatus FIRM
  }
}

# The engine regions are closed to this pass. At a target of 70% it had filled them beyond their own 65% with key
# store and glue cells, and global route then detoured 153 nets inside engine 0 (runs/route_second.rst). Hard
# placement blockages over their boxes keep the glue outside, and go again after the pass.
set engine_blockages {}
foreach saved $saved_regions {
  if {[string match engine_* [lindex $saved 0]]} {
    foreach box [lindex $saved 1] {
      lappend engine_blockages [odb::dbBlockage_create $block {*}$box]
    }
  }
}
if {[llength $engine_blockages] == 0} {
  utl::error FLW 931 "No engine region found to close during the glue placement"
}

global_placement -density 0.70 -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

foreach blockage $engine_blockages {
  odb::dbBlockage_destroy $blockage
}

foreach saved $saved_regions {
  lassign $saved name boxes group_name insts
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $group_name]
  foreach inst $insts {
    $group addInst $inst
    $inst setPlacementStatus PLACED
  }
}
puts "Cells outside the regions placed again, [llength $saved_regions] regions restored"

# Cells of no region that stand inside an engine region after the pass, and their area against the region's.
foreach saved $saved_regions {
  lassign $saved name boxes group_name insts
  if {![string match engine_* $name]} {
    continue
  }
  lassign [lindex $boxes 0] x0 y0 x1 y1
  set members [dict create]
  foreach inst $insts {
    dict set members [$inst getName] 1
  }
  set foreign 0
  set foreign_area 0.0
  set member_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master isCover]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[dict exists $members [$inst getName]]} {
      set member_area [expr {$member_area + $area}]
    } else {
      incr foreign
      set foreign_area [expr {$foreign_area + $area}]
    }
  }
  set box_area [expr {double($x1 - $x0) * ($y1 - $y0)}]
  puts [format "Region %s: members %.1f%%, other cells %d (%.1f%%) of its area" $name \
    [expr {100.0 * $member_area / $box_area}] $foreign [expr {100.0 * $foreign_area / $box_area}]]
}

# SPINE CHANNEL
# The fill cells that held the channel during global placement give way to a soft blockage over the same ground. It
# keeps logic out of the only north-south passage between the bands, for the packet-buffer write data, the records
# and the key buses, and still lets repair buffers in.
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
