# ANTENNA REPAIR AFTER DETAILED ROUTING
# At global route the repair inserted 1,210 diodes and then did not finish its incremental maze routing in 52 minutes
# (runs/route_second.rst), so diodes go in here, on the routed block, where each round costs one more detailed route
# of the nets that changed. The Makefile runs this step under a time limit and keeps the routed database as it was
# if the limit is reached.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set rounds $::env(ANTENNA_ROUNDS)
set block [ord::get_db_block]
set before [llength [$block getInsts]]
set violations [check_antennas]
puts "Antenna nets after detailed routing: $violations"
for {set round 1} {$round <= $rounds && $violations > 0} {incr round} {
  set start [clock seconds]
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_antenna_drc_$round.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  set violations [check_antennas]
  puts [format "Antenna round %d: %d nets left, %d diodes in all, %d s" $round $violations \
    [expr {[llength [$block getInsts]] - $before}] [expr {[clock seconds] - $start}]]
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "Design has unrouted nets after antenna repair."
}
write_db $::env(RESULTS_DIR)/5_2_route_antenna.odb
