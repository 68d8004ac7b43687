# NETS ROUTED AGAIN BY NAME (a trial step on an ECO's written database): the nets listed in ECO_NETS_FILE (one name a
# line, a tab and anything after it ignored) lose their wires and are routed again, with direct guides for those that
# the incremental global route detours, so that a net whose wire a later route laid longer can find a shorter one.
# The list comes from eco/detoured_nets.py: nets of the start whose pins are the same but whose extracted capacitance
# the ECO's routes raised. Reads and writes ECO_RESULTS/6_1_fill.odb; ECO_ROUTE_ITERATIONS, ECO_DETOUR_RATIO and
# ECO_DETOUR_SLACK_UM as in the stage.

proc timed {label body} {
  set start [clock milliseconds]
  uplevel 1 $body
  puts [format "STEP %-30s %8.1f s" $label [expr {([clock milliseconds] - $start) / 1000.0}]]
}

set results $::env(ECO_RESULTS)
set scripts [file normalize [file dirname [file normalize [info script]]]/../flow/scripts]
timed "read database" {
  read_db $results/6_1_fill.odb
  set block [ord::get_db_block]
}
set names {}
set handle [open $::env(ECO_NETS_FILE)]
foreach line [split [read $handle] "\n"] {
  set name [lindex [split $line "\t"] 0]
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    # The database keeps some names with their brackets escaped.
    set name [string map {[ \\[ ] \\]} $name]
    set net [$block findNet $name]
  }
  if {$net eq "NULL"} {
    utl::error FLW 990 "Nets routed again: no net $name in the database"
  }
  lappend names $name
}
close $handle
if {[llength $names] == 0} {
  utl::error FLW 991 "Nets routed again: $::env(ECO_NETS_FILE) names no net"
}

source $scripts/fastroute.tcl
source $scripts/before_global_route.tcl
source $scripts/direct_guides.tcl
timed "global route start" {
  global_route -start_incremental -allow_congestion
}
foreach name $names {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Nets routed again: [llength $names]"
timed "global route end" {
  global_route -end_incremental -allow_congestion
}
if {$::env(ECO_DETOUR_RATIO) ne ""} {
  direct_guides $names
}
timed "detailed route" {
  detailed_route -output_drc $results/5_route_drc_eco_nets.rpt -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
}
puts "Antenna nets of the block after the route: [check_antennas]"
if {![design_is_routed]} {
  utl::error FLW 992 "Nets routed again: unrouted nets left"
}
timed "write database" {
  write_db $results/6_1_fill.odb
}
