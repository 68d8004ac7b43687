# BANDS AND WALLS
# Each pair of abutting SRAM rows is a wall that no signal layer crosses north to south, so a net with pins on one
# side column in two bands has to go round the wall through the spine. Sets ::bands ({name tap_height} from the
# south), ::band_gaps (the rows between walls), ::band_limits (the split of the spine), ::spine_left and ::spine_right
# in database units, and the procs below.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]

set ::spine_left [$core xMin]
set ::spine_right [$core xMax]
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] < $middle} {
    set ::spine_left [expr {max($::spine_left, [$box xMax])}]
    lappend rows [list [$box yMin] [$box yMax]]
  } else {
    set ::spine_right [expr {min($::spine_right, [$box xMin])}]
  }
}

set walls {}
foreach row [lsort -integer -index 0 $rows] {
  lassign $row low high
  if {[llength $walls] && $low <= [lindex $walls end 1]} {
    lset walls end 1 [expr {max($high, [lindex $walls end 1])}]
  } else {
    lappend walls [list $low $high]
  }
}

# Bands are the gaps between walls, named A to D from the south. Above and below them the spine splits at the
# middle of each wall.
set band_names {A B C D E F}
set ::bands {}
set ::band_gaps {}
set ::band_limits {}
set previous_top [$core yMin]
set previous_split [$core yMin]
foreach wall [concat $walls [list [list [$core yMax] [$core yMax]]]] {
  lassign $wall low high
  if {$low > $previous_top} {
    set split [expr {($low + $high) / 2}]
    lappend ::bands [list [lindex $band_names [llength $::bands]] [expr {($previous_top + $low) / 2}]]
    lappend ::band_gaps [list $previous_top $low]
    lappend ::band_limits [list $previous_split $split]
    set previous_split $split
  }
  set previous_top $high
}
lset ::band_limits end 1 [$core yMax]
foreach band $::bands limits $::band_limits {
  puts [format "Band %s: tap height %.1f um, region %.1f to %.1f um" [lindex $band 0] \
    [expr {[lindex $band 1] / double($units)}] [expr {[lindex $limits 0] / double($units)}] \
    [expr {[lindex $limits 1] / double($units)}]]
}
puts [format "Spine: %.1f to %.1f um" [expr {$::spine_left / double($units)}] [expr {$::spine_right / double($units)}]]

proc ::clock_region {x y} {
  set side [expr {$x < $::spine_left ? "west" : ($x > $::spine_right ? "east" : "spine")}]
  set band 0
  foreach limits $::band_limits {
    if {$y < [lindex $limits 1]} {
      break
    }
    incr band
  }
  return [list $side [expr {min($band, [llength $::band_limits] - 1)}]]
}

# Two points on one side column in different bands have a wall between them.
proc ::crosses_wall {x0 y0 x1 y1} {
  lassign [::clock_region $x0 $y0] side0 band0
  lassign [::clock_region $x1 $y1] side1 band1
  return [expr {$side0 eq $side1 && $side0 ne "spine" && $band0 != $band1}]
}

# A gate's tap may stand in its own band of the spine or of its own side.
proc ::same_band {x0 y0 x1 y1} {
  lassign [::clock_region $x0 $y0] side0 band0
  lassign [::clock_region $x1 $y1] side1 band1
  return [expr {$band0 == $band1 && ($side0 eq $side1 || "spine" in [list $side0 $side1])}]
}
