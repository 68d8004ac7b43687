# FULL GLOBAL ROUTE AFTER REPAIR
# The stage routes the nets that repair touched incrementally, around the new buffers. In the second routing pass
# that left 245 nets with guides more than three times their bounding box plus 300 um, and setup at -6.89 ns after
# -0.55 ns at repair; a full route of the same placement left 135 and -3.23 ns (runs/route_second.rst). The block is
# routed again in full here, with the adjustments of before_global_route.tcl, before the guides are written to the
# database that detailed routing reads.
global_route -congestion_iterations 50 -congestion_report_iter_step 10 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_full_reroute.rpt
estimate_parasitics -global_routing

source [file join [file dirname [info script]] detoured_nets.tcl]
report_worst_slack -max -digits 3
report_tns -digits 3
