# THE STAGE'S OWN READING
# The stage repairs on the routes of its first global route and then routes the nets that repair touched
# incrementally. Its last estimate did not read the routes that it kept: on the third pass it read -0.174 ns, the
# detailed route that followed its guides extracted at -2.848 ns on u_packet_buffer.raw_full to
# raw_pending_data_q[125], whose nets run as the guides do (one of them, with pins 328 um apart, has 1,447 um of
# guides around an SRAM pair and 1,300 um of wire), and a full route of the same database in a session of its own
# read -2.960 ns on the same path (runs/route_fourth.rst).
estimate_parasitics -global_routing
puts "AFTER INCREMENTAL ROUTE (the stage's estimate)"
report_worst_slack -max -digits 3
report_tns -digits 3

# SRAM CLOCK LEAD ON THE GUIDES
# Mean arrival of the core_clk flops against the mean of the SRAM clock pins, at the slow corner.
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
set flop_clock_pins {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdfrbpq*"] -filter "name == CLK"] {
  if {[lsearch [get_property [get_property $pin clocks] full_name] core_clk] >= 0} {
    lappend flop_clock_pins $pin
  }
}
set sram_pins [get_pins -hierarchical */A_CLK]
puts [format "SRAM clock lead on the guides: %.3f ns (flops %.3f ns, SRAM clocks %.3f ns)" \
  [expr {[mean_arrival $flop_clock_pins] - [mean_arrival $sram_pins]}] [mean_arrival $flop_clock_pins] \
  [mean_arrival $sram_pins]]

# REPAIR ROUNDS ON FULL ROUTES
# Each round routes the whole block again, so that every net's estimate comes from a route of its own, and repairs
# design rules and setup on it. After the last round the block is routed once more in full, and that route is both
# the reading and the guides that detailed routing follows. On the third pass's database one round took setup from
# -2.960 to -0.099 ns on the incremental estimate and to -0.501 ns on the next full route (runs/route_fourth.rst).
# Hold is repaired on the routed block (eco_timing.tcl), unless GRT_HOLD_REPAIR is 1.
proc full_route_reading {label} {
  global_route -congestion_iterations 50 -congestion_report_iter_step 10 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_$label.rpt
  estimate_parasitics -global_routing
  puts "READING $label"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
}
set block [ord::get_db_block]
set before [llength [$block getInsts]]
set rounds $::env(GRT_REPAIR_ROUNDS)
for {set round 1} {$round <= $rounds} {incr round} {
  full_route_reading full_route_$round
  global_route -start_incremental
  repair_design -verbose
  repair_timing -setup -repair_tns 100 -max_passes $::env(GRT_REPAIR_PASSES) -verbose
  if {$::env(GRT_HOLD_REPAIR)} {
    repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -verbose
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts "AFTER REPAIR ROUND $round (estimate on the incremental route)"
  report_worst_slack -max -digits 3
  report_tns -digits 3
}
if {$rounds > 0} {
  full_route_reading final_full_route
  write_guides $::env(RESULTS_DIR)/route.guide
}
puts "Cells added by the repair rounds: [expr {[llength [$block getInsts]] - $before}]"

source [file join [file dirname [info script]] detoured_nets.tcl]
