# The ECO stage taken up after its detailed route (make eco-resume): ECO_ODB is the routed database that
# flow/scripts/eco_apply.tcl wrote as $work/routed.odb before its antenna step, and the run goes on from that step
# (eco/eco_finish.tcl). The start's antenna report and fill masters come from the files that eco_apply.tcl wrote
# from the start database ($work/antenna_start.rpt, $work/fill_masters.txt); eco_changes.txt is the earlier run's.
proc timed {label body} {
  set start [clock milliseconds]
  uplevel 1 $body
  puts [format "STEP %-30s %8.1f s" $label [expr {([clock milliseconds] - $start) / 1000.0}]]
}

set block_results $::env(ECO_RESULTS)
set work $::env(ECO_WORK)
set scripts [file normalize [file join [file dirname [info script]] .. flow scripts]]
foreach name {antenna_start.rpt fill_masters.txt} {
  if {![file exists $work/$name]} {
    utl::error FLW 955 "ECO resume: $work/$name is missing; the start's facts come first (ECO_START_FACTS)"
  }
}
set fill_masters [dict create]
set handle [open $work/fill_masters.txt]
foreach name [split [string trim [read $handle]] "\n"] {
  if {$name ne ""} {
    dict set fill_masters $name 1
  }
}
close $handle
if {[dict size $fill_masters] == 0} {
  utl::error FLW 956 "ECO resume: $work/fill_masters.txt names no fill master"
}

timed "read routed database" {
  foreach library $::env(ECO_LIBS) {
    read_liberty $library
  }
  read_db $::env(ECO_ODB)
  set db [ord::get_db]
  set block [ord::get_db_block]
}
source [file dirname [info script]]/eco_antennas.tcl

set start_antenna_nets [lsort -unique [dict values [read_antenna_report $work/antenna_start.rpt]]]
puts "Antenna nets of the block before the ECO: [llength $start_antenna_nets]"

# Layers and capacities as in the flow's global route, and the direct guides, as eco_apply.tcl has them.
source $scripts/fastroute.tcl
source $scripts/before_global_route.tcl
source $scripts/direct_guides.tcl
source [file dirname [info script]]/eco_finish.tcl
