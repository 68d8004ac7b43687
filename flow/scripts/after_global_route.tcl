# FULL GLOBAL ROUTE AFTER REPAIR
# The stage routes the nets that repair touched incrementally, around the new buffers. In the second routing pass
# that left 245 nets with guides more than three times their bounding box plus 300 um, and setup at -6.89 ns after
# -0.55 ns at repair; a full route of the same placement left 135 and -3.23 ns (runs/route_second.rst). The block is
# routed again in full here, with the adjustments of before_global_route.tcl, before the guides are written to the
# database that detailed routing reads.
global_route -congestion_iterations 50 -congestion_report_iter_step 10 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_full_reroute.rpt
estimate_parasitics -global_routing

# Nets whose guides cover far more ground than their pins need, as counted in the second routing pass.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set detoured 0
set worst {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getGuides]] == 0} {
    continue
  }
  set x0 {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      lassign [[$iterm getInst] getLocation] x y
    }
    if {$x0 eq {}} {
      lassign [list $x $y $x $y] x0 y0 x1 y1
    } else {
      set x0 [expr {min($x0, $x)}]; set y0 [expr {min($y0, $y)}]
      set x1 [expr {max($x1, $x)}]; set y1 [expr {max($y1, $y)}]
    }
  }
  if {$x0 eq {}} {
    continue
  }
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    incr length [expr {max([$box dx], [$box dy])}]
  }
  set limit [expr {3 * (($x1 - $x0) + ($y1 - $y0)) + 300 * $dbu}]
  if {$length > $limit} {
    incr detoured
    if {$worst eq {} || $length > [lindex $worst 1]} {
      set worst [list [$net getName] $length]
    }
  }
}
puts [format "Detoured nets after the full route: %d%s" $detoured [expr {$worst eq {} ? "" : \
  [format " (longest %s, %.0f um of guides)" [lindex $worst 0] [expr {double([lindex $worst 1]) / $dbu}]]}]]
report_worst_slack -max -digits 3
report_tns -digits 3
