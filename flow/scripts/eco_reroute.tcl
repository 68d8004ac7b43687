proc timed {label body} {
  set start [clock milliseconds]
  uplevel 1 $body
  puts [format "STEP %-30s %8.1f s" $label [expr {([clock milliseconds] - $start) / 1000.0}]]
}

proc violation_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

set results $::env(ECO_RESULTS)
set scripts [file dirname [file normalize [info script]]]
set report $::env(ECO_DRC_REPORT)
set halo [expr {int($::env(ECO_REROUTE_HALO_UM) * 1000)}]

# ROUTED DATABASE
timed "read database" {
  read_db $results/6_1_fill.odb
  set block [ord::get_db_block]
}

# NETS AT THE VIOLATIONS
# The router's report names the nets of each violation. Every net with a pin on a cell within the halo of a
# violation goes too, because the shorts that the router left sit between pins of crowded new cells, where the named
# nets alone had no room to move.
set names [dict create]
set boxes {}
set handle [open $report]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        dict set names $name 1
      }
    }
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
    lappend boxes [list [expr {int($x1 * 1000) - $halo}] [expr {int($y1 * 1000) - $halo}] \
      [expr {int($x2 * 1000) + $halo}] [expr {int($y2 * 1000) + $halo}]]
  }
}
close $handle
puts "Violations in $report: [llength $boxes], nets named: [dict size $names]"
if {[llength $boxes] == 0} {
  exit
}

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach area $boxes {
    lassign $area xmin ymin xmax ymax
    if {[$box xMax] < $xmin || [$box xMin] > $xmax || [$box yMax] < $ymin || [$box yMin] > $ymax} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
        dict set names [$net getName] 1
      }
    }
  }
}

# ROUTE AGAIN
source $scripts/fastroute.tcl
source $scripts/before_global_route.tcl
timed "global route start" {
  global_route -start_incremental -allow_congestion
}
set destroyed 0
foreach name [dict keys $names] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "Nets routed again: $destroyed"
timed "global route end" {
  global_route -end_incremental -allow_congestion
}
set after $results/5_route_drc_eco_reroute.rpt
timed "detailed route" {
  detailed_route -output_drc $after -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
}
puts "Router violations before and after: [llength $boxes], [violation_count $after]"
puts "Antenna nets of the block after the reroute: [check_antennas]"
if {![design_is_routed]} {
  utl::error FLW 954 "The reroute left unrouted nets"
}
timed "write database" {
  write_db $results/6_1_fill.odb
}
