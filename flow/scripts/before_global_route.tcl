# ROUTING CAPACITY
# The placer keeps the floorplan's adjustments (fastroute.tcl). Global routing holds back 45% of Metal2, 35% of
# Metal3 and 10% above for the detailed router's pin access. With the second floorplan these routed without overflow
# in 50 rounds (runs/floorplan_second.rst).
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.10

# CUT RESISTANCE
# The platform's estimate counts 2 ohm for each cut of Via1 to Via4, where the kit's technology LEF, and so the
# extraction of the final report and of sign-off, count 20 (TopVia1 4, TopVia2 2.2). A route that changes layer
# often, as the detours around the SRAM pairs do, was therefore read too fast at global route. The estimate takes the
# LEF's values.
foreach via {Via1 Via2 Via3 Via4} {
  set_layer_rc -via $via -resistance 20.0E-3
}
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3

# CLOCK ROUTING RULES
# The tree builder gives its upper nets a double-spacing rule. Global routing drops the rule one net per round of
# rip-up where it cannot place it, so the rules go here at once and the clock nets route at the default width and
# spacing, as they did in the run that set the adjustments above.
set dropped 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr dropped
  }
}
puts "Clock nets without their double-spacing rule: $dropped"

# SETUP ONLY
# Hold repair at this stage legalized the block after every buffer, 20 buffers in five minutes for 424 endpoints. Hold
# is repaired on the routed database instead (eco_timing.tcl), so the stage's timing repair takes setup only.
if {[info commands ::repair_timing_helper] ne "" && [info commands ::repair_timing_helper_both] eq ""} {
  rename ::repair_timing_helper ::repair_timing_helper_both
  proc ::repair_timing_helper {args} {
    uplevel 1 [list ::repair_timing_helper_both -setup {*}$args]
  }
}
