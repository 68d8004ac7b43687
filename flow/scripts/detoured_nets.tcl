# DETOURED NETS
# Counts the signal nets whose global-route guides cover far more ground than their pins need: guides longer than three
# times the half-perimeter of the pins' bounding box plus 300 um, the measure of the second routing pass. Ports count
# as pins. They are counted by the unit of their driver too (glue where it has none). Sourced by
# after_global_route.tcl; DETOURED_ODB names a database to count on its own.
if {[info exists ::env(DETOURED_ODB)]} {
  read_db $::env(DETOURED_ODB)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set detoured 0
set detoured_clock 0
set worst {}
set by_unit [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getGuides]] == 0} {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      lassign [[$iterm getInst] getLocation] x y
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
  set limit [expr {3 * (($x1 - $x0) + ($y1 - $y0)) + 300 * $dbu}]
  if {$length > $limit} {
    incr detoured
    if {[$net getSigType] eq "CLOCK"} {
      incr detoured_clock
    }
    set unit glue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      regexp {^(gen_engine\\\[\d+\\\]|u_[a-z_]+)[./]} [[$driver getInst] getName] -> unit
    }
    dict incr by_unit $unit
    if {$worst eq {} || $length > [lindex $worst 1]} {
      set worst [list [$net getName] $length [expr {($x1 - $x0) + ($y1 - $y0)}]]
    }
  }
}
puts [format "Detoured nets: %d%s" $detoured [expr {$worst eq {} ? "" : [format \
  " (longest %s, %.0f um of guides for pins %.0f um apart)" [lindex $worst 0] \
  [expr {double([lindex $worst 1]) / $dbu}] [expr {double([lindex $worst 2]) / $dbu}]]}]]
puts "Detoured nets by the unit of their driver: [lsort -stride 2 -index 0 $by_unit]"
puts "Detoured clock nets: $detoured_clock"
