# FULL GLOBAL ROUTE AFTER REPAIR
# The stage routes the nets that repair touched incrementally, around the new buffers. In the second routing pass
# that left 245 nets with guides more than three times their bounding box plus 300 um, and setup at -6.89 ns after
# -0.55 ns at repair; a full route of the same placement left 135 and -3.23 ns. On the placement that was released,
# though, the full route read 0.39 ns worse than the incremental one (runs/route_second.rst). GRT_FULL_REROUTE picks,
# and both are judged side by side from the same tree.
estimate_parasitics -global_routing
puts "AFTER INCREMENTAL ROUTE"
report_worst_slack -max -digits 3
report_tns -digits 3
if {$::env(GRT_FULL_REROUTE)} {
  global_route -congestion_iterations 50 -congestion_report_iter_step 10 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_full_reroute.rpt
  estimate_parasitics -global_routing
  puts "AFTER FULL ROUTE"
  report_worst_slack -max -digits 3
  report_tns -digits 3
}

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

# REPAIR ON THE GUIDES
# After a full route the stage's repair no longer matches the routes, so design rules and setup are repaired again on
# them. The tree's routed wires move the clock arrivals by up to half a nanosecond against the placement estimate that
# the repair after the tree saw, so hold can be repaired here too, at both corners, before detailed routing, where
# GRT_HOLD_REPAIR is 1. On the third pass the guides showed 1,166 hold endpoints down to -1.30 ns, and the repair
# inserted 38 buffers in four minutes, legalizing and rerouting after each, so it is off (runs/route_third.rst).
set block [ord::get_db_block]
set before [llength [$block getInsts]]
puts "BEFORE REPAIR ON THE GUIDES"
report_worst_slack -min -digits 3
global_route -start_incremental
if {$::env(GRT_FULL_REROUTE)} {
  repair_design -verbose
  repair_timing -setup -repair_tns 100 -verbose
}
if {$::env(GRT_HOLD_REPAIR)} {
  repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -verbose
}
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_guides_repair.rpt
estimate_parasitics -global_routing
puts "Cells added by repair on the guides: [expr {[llength [$block getInsts]] - $before}]"
puts "AFTER REPAIR ON THE GUIDES"
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3

source [file join [file dirname [info script]] detoured_nets.tcl]
