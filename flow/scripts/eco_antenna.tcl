# ANTENNA REPAIR ON THE TIMING ECO STAGE'S BLOCK
# The ECO stage's routed and filled block (6_1_fill.odb of its flow variant) without its fill, diodes for the nets over
# the antenna ratio and a detailed route of the nets that changed, for up to ANTENNA_ROUNDS rounds, then the same fill
# masters again. The Makefile (eco-antenna) runs this under a time limit and keeps the block as it was if the limit is
# reached.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set fill_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fill_masters [[$inst getMaster] getName] 1
  }
}
if {[dict size $fill_masters] == 0} {
  utl::error FLW 962 "No fill cells in 6_1_fill.odb; the ECO stage's block is expected with its fill"
}
remove_fillers

set rounds $::env(ANTENNA_ROUNDS)
set before [llength [$block getInsts]]
set violations [check_antennas]
puts "Antenna nets on the ECO stage's block: $violations"
for {set round 1} {$round <= $rounds && $violations > 0} {incr round} {
  set start [clock seconds]
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/6_1_antenna_drc_$round.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  set violations [check_antennas]
  puts [format "Antenna round %d: %d nets left, %d diodes in all, %d s" $round $violations \
    [expr {[llength [$block getInsts]] - $before}] [expr {[clock seconds] - $start}]]
}
check_antennas -report_file $::env(REPORTS_DIR)/6_1_antennas.log
if {![design_is_routed]} {
  error "Design has unrouted nets after antenna repair."
}
filler_placement [dict keys $fill_masters]
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill_antenna.odb
