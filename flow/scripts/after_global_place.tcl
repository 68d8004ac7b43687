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

# The engine and dispatch regions are closed to this pass. At a target of 70% it had filled the engine regions beyond
# their own 65% with key store and glue cells, and global route then detoured 153 nets inside engine 0; with only the
# engines closed, the register port filled the dispatch region to 85% and its nets held the worst setup paths
# (runs/route_second.rst). Hard placement blockages over the region boxes keep the glue outside, and go again after
# the pass. The band regions stay open: the input stage and the splice reach the in_ and out_ pin edges, and with them
# closed the cells at those pins had nowhere to go and the pass diverged (GPL-0305, runs/route_third.rst).
proc closed_region {name} {
  return [expr {[string match engine_* $name] || $name eq "dispatch"}]
}
set region_blockages {}
foreach saved $saved_regions {
  if {![closed_region [lindex $saved 0]]} {
    continue
  }
  foreach box [lindex $saved 1] {
    lappend region_blockages [odb::dbBlockage_create $block {*}$box]
  }
}
if {[llength $region_blockages] == 0} {
  utl::error FLW 931 "No engine or dispatch region found to close during the glue placement"
}

# Cells of no region that the first pass left inside a closed box start from the nearest point outside it, and the
# pass starts from the positions as they are, since deep inside a closed box the density gives a cell no direction
# out.
set moved_out 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach saved $saved_regions {
    if {![closed_region [lindex $saved 0]]} {
      continue
    }
    foreach box [lindex $saved 1] {
      lassign $box x0 y0 x1 y1
      if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} {
        continue
      }
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set exits [list [list [expr {$x - $x0 + $width}] [expr {$x0 - $width}] $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0 + $height}] $x [expr {$y0 - $height}]] [list [expr {$y1 - $y}] $x $y1]]
      set core_box [$block getCoreArea]
      set exits [lmap exit $exits {
        lassign $exit distance exit_x exit_y
        expr {$exit_x < [$core_box xMin] || $exit_x + $width > [$core_box xMax] || $exit_y < [$core_box yMin] ||
          $exit_y + $height > [$core_box yMax] ? [continue] : $exit}
      }]
      lassign [lindex [lsort -integer -index 0 $exits] 0] distance x y
      $inst setLocation $x $y
      incr moved_out
    }
  }
}
puts "Cells of no region moved out of the region boxes: $moved_out"

global_placement -skip_initial_place -density 0.70 -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

foreach blockage $region_blockages {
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

# Cells of no region that stand inside a region after the pass, and their area against the region's.
foreach saved $saved_regions {
  lassign $saved name boxes group_name insts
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

# Where the register port and its crossing landed: the strip under the spine between the K1 macros, over the reg_
# pins, is theirs by the plan.
set core [$block getCoreArea]
set strip_top 0
set strip_left [$core xMin]
set strip_right [$core xMax]
foreach inst [$block getInsts] {
  if {[string match "u_key_store?u_ram_k1_lo?u_macro" [$inst getName]]} {
    set strip_top [[$inst getBBox] yMax]
    set strip_left [[$inst getBBox] xMax]
  } elseif {[string match "u_key_store?u_ram_k1_hi?u_macro" [$inst getName]]} {
    set strip_right [[$inst getBBox] xMin]
  }
}
set register_cells 0
set in_strip 0
foreach inst [$block getInsts] {
  if {![string match u_reg_* [$inst getName]] || [$inst getPlacementStatus] eq "FIRM"} {
    continue
  }
  incr register_cells
  lassign [$inst getLocation] x y
  if {$y < $strip_top && $x >= $strip_left && $x < $strip_right} {
    incr in_strip
  }
}
puts "Register port and crossing: $in_strip of $register_cells cells in the strip under the spine"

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
