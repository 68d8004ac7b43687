# DIRECT GUIDES
# Sourced by eco_apply.tcl and eco_timing.tcl. The incremental global route sees the aligner and the parser full (75%
# placed) and sent ECO 2's new nets round them: on the seventh pass's release a 75 um net of two pins was extracted at
# 193 fF, and the worst path of the revision ran through nets of 0.25 to 0.49 pF that the placement estimate read at a
# fraction of that (runs/eco_revision_ninth.rst).
# A routed-again net whose guides run longer than ECO_DETOUR_RATIO times the half-perimeter of its pins plus
# ECO_DETOUR_SLACK_UM gets new guides instead: a rectilinear tree over its pins, three GCells wide, with a trunk on
# Metal3 and Metal5 across the pins' span at their median height and a branch on Metal2 and Metal4 from the trunk to
# each pin, and a GCell around each pin on Metal1 for pin access. Guides over the pins' whole box, the first form,
# left the detailed router's guide-tile round on one tile for over half an hour (runs/eco_revision_ninth.rst).

# A box from (x0, y0) to (x1, y1) in database units, widened to whole GCells and one GCell more on each side.
proc guide_box {grid x0 y0 x1 y1} {
  lassign $grid grid_x grid_y pitch_x pitch_y die
  return [odb::new_Rect \
    [expr {max([$die xMin], (($x0 - [lindex $grid_x 0]) / $pitch_x - 1) * $pitch_x + [lindex $grid_x 0])}] \
    [expr {max([$die yMin], (($y0 - [lindex $grid_y 0]) / $pitch_y - 1) * $pitch_y + [lindex $grid_y 0])}] \
    [expr {min([$die xMax], (($x1 - [lindex $grid_x 0]) / $pitch_x + 2) * $pitch_x + [lindex $grid_x 0])}] \
    [expr {min([$die yMax], (($y1 - [lindex $grid_y 0]) / $pitch_y + 2) * $pitch_y + [lindex $grid_y 0])}]]
}

proc direct_guides {net_names} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech [ord::get_db_tech]
  set layers [lmap name {Metal1 Metal2 Metal3 Metal4 Metal5} {$tech findLayer $name}]
  set grid_x [[$block getGCellGrid] getGridX]
  set grid_y [[$block getGCellGrid] getGridY]
  set pitch_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  set pitch_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
  set die [$block getDieArea]
  set grid [list $grid_x $grid_y $pitch_x $pitch_y $die]
  set replaced 0
  set before 0
  set after 0
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getGuides]] == 0} {
      continue
    }
    set points {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend points $x $y
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $points] < 4} {
      continue
    }
    lassign $points x0 y0
    lassign $points x1 y1
    foreach {x y} $points {
      set x0 [expr {min($x0, $x)}]; set y0 [expr {min($y0, $y)}]
      set x1 [expr {max($x1, $x)}]; set y1 [expr {max($y1, $y)}]
    }
    set length 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      incr length [expr {max([$box dx], [$box dy])}]
    }
    set hpwl [expr {($x1 - $x0) + ($y1 - $y0)}]
    if {$length <= $::env(ECO_DETOUR_RATIO) * $hpwl + $::env(ECO_DETOUR_SLACK_UM) * $dbu} {
      continue
    }
    incr replaced
    set before [expr {$before + $length}]
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    set ys [lsort -integer [lmap {x y} $points {set y}]]
    set trunk_y [lindex $ys [expr {[llength $ys] / 2}]]
    foreach index {2 4} {
      odb::dbGuide_create $net [lindex $layers $index] [lindex $layers [expr {min($index + 1, 4)}]] \
        [guide_box $grid $x0 $trunk_y $x1 $trunk_y] 0
    }
    set after [expr {$after + ($x1 - $x0)}]
    foreach {x y} $points {
      foreach index {1 3} {
        odb::dbGuide_create $net [lindex $layers $index] [lindex $layers [expr {min($index + 1, 4)}]] \
          [guide_box $grid $x [expr {min($y, $trunk_y)}] $x [expr {max($y, $trunk_y)}]] 0
      }
      odb::dbGuide_create $net [lindex $layers 0] [lindex $layers 1] [guide_box $grid $x $y $x $y] 0
      set after [expr {$after + abs($y - $trunk_y)}]
    }
  }
  puts [format "Direct guides: %d nets detoured by the global route (%.0f um of guides), given a tree\
    of %.0f um" $replaced [expr {double($before) / $dbu}] [expr {double($after) / $dbu}]]
}
