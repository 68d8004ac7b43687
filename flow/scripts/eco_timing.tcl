proc timed {label body} {
  set start [clock milliseconds]
  uplevel 1 $body
  puts [format "STEP %-30s %8.1f s" $label [expr {([clock milliseconds] - $start) / 1000.0}]]
}

proc report_corners {title} {
  puts $title
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check min_max} {setup max hold min} {
      puts [format "  %-4s %-5s worst slack %8s ns   TNS %10s ns" $corner $check \
        [sta::format_time [sta::worst_slack_scene $scene $min_max] 3] \
        [sta::format_time [sta::total_negative_slack_scene_cmd $scene $min_max] 3]]
    }
  }
}

# Master and location of every instance, and the pins on every signal net.
proc snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

set block_results $::env(ECO_RESULTS)
set scripts [file dirname [file normalize [info script]]]

# CORNERS
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env(ECO_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $library
  }
}

# ROUTED DATABASE
# The constraints follow the built tree, as after clock tree synthesis in the flow.
timed "read database" {
  read_db $::env(ECO_ODB)
  set block [ord::get_db_block]
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
}

# EXTRACTED PARASITICS
# The kit's extraction rules have one corner. Sign-off reads the slow corner with 1.12 times the extracted
# capacitance and the fast corner with 0.88 times it (the C_UNIT of its parasitics), so the stage does the same.
proc scaled_spef {source target scale} {
  set in [open $source r]
  set out [open $target w]
  set done 0
  while {[gets $in line] >= 0} {
    if {!$done && [string match {\*C_UNIT *} $line]} {
      lassign $line keyword value unit
      set line "*C_UNIT [expr {$value * $scale}] $unit"
      set done 1
    }
    puts $out $line
  }
  close $in
  close $out
  if {!$done} {
    utl::error FLW 961 "No C_UNIT line in $source"
  }
}
proc read_corner_parasitics {spef results} {
  foreach {corner scale} {slow 1.12 fast 0.88} {
    scaled_spef $spef $results/parasitics_$corner.spef $scale
    read_spef -corner $corner $results/parasitics_$corner.spef
  }
}
timed "read parasitics" {
  read_corner_parasitics $::env(ECO_SPEF) $block_results
}

# PORT BUDGETS ON THE EXTRACTED TREE
# The port constraints take their reference register from the clock arrivals at the time they are read, so with
# ECO_SDC_AFTER_PARASITICS set they are read again once the extraction is in, as sign-off reads them. Without it the
# stage read the fourth pass's out_ready hold at fast as +0.089 ns where sign-off read -0.046 ns.
if {$::env(ECO_SDC_AFTER_PARASITICS)} {
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
}
timed "timing before" {
  report_corners "BEFORE ECO (extracted parasitics)"
}

# The same fill masters go back in at the end.
set fill_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fill_masters [[$inst getMaster] getName] 1
  }
}
timed "remove fillers" {
  remove_fillers
}

# INCREMENTAL ROUTING
# Layers and capacities as in the flow's global route.
source $scripts/fastroute.tcl
source $scripts/before_global_route.tcl
# ECO_LAYER_ADJUSTMENTS, where set, replaces the flow's adjustments for Metal2, Metal3 and the layers above in the
# incremental route. On the second pass both settings made setup worse once the changed nets were routed and
# extracted: -10.05 ns with the flow's 0.45, 0.35 and 0.10, and -15.87 ns with 0.20, 0.15 and 0.05, from -4.38 ns
# before the ECO (runs/route_second.rst). The default is the flow's.
if {[info exists ::env(ECO_LAYER_ADJUSTMENTS)] && $::env(ECO_LAYER_ADJUSTMENTS) ne ""} {
  lassign $::env(ECO_LAYER_ADJUSTMENTS) metal2 metal3 upper
  set_global_routing_layer_adjustment Metal2 $metal2
  set_global_routing_layer_adjustment Metal3 $metal3
  set_global_routing_layer_adjustment Metal4-Metal5 $upper
  puts "ECO layer adjustments: Metal2 $metal2, Metal3 $metal3, Metal4 and Metal5 $upper"
}
timed "global route start" {
  global_route -start_incremental -allow_congestion
}
lassign [snapshot $block] cells_before nets_before

# DESIGN RULES, SETUP THEN HOLD
# ECO_REPAIR_DESIGN set to 1 first buffers the nets over their slew, capacitance or fanout limit: on the second pass's
# routed database the worst setup path crossed two such nets in the dispatch region, 0.16 and 0.25 pF on single
# gates (runs/route_second.rst), and the fourth pass's released block kept 405 slew and 312 capacitance misses on long
# nets (runs/signoff_fourth.rst). The nets that the buffers create have no parasitics in this session (EST-0027), so
# they read light until the next round of the stage reads their extraction. ECO_SETUP_SEQUENCE lists setup repair's
# moves. On the first pass, whose global route had overflow, buffering moves built trees along saved routes that
# reached only some of their pins (RSZ-0074, which stops the repair), so that pass sized and swapped pins only.
if {$::env(ECO_REPAIR_DESIGN)} {
  timed "repair design" {
    repair_design -verbose
  }
}
timed "repair setup" {
  repair_timing -setup -sequence $::env(ECO_SETUP_SEQUENCE) -repair_tns 100 -max_passes $::env(ECO_SETUP_PASSES)
}
timed "repair hold" {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}
timed "timing after repair" {
  report_corners "AFTER REPAIR (extracted parasitics, estimates on changed nets)"
}

# LEGALIZE THE CHANGED CELLS
# Unchanged cells are locked, so that only new and resized cells move. Locked cells go back to PLACED afterwards.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
      [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
timed "detailed placement" {
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# CHANGES
lassign [snapshot $block] cells_after nets_after
set added {}
set resized {}
set moved {}
dict for {name cell} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $cells_before $name] master x y
  if {$master ne [lindex $cell 0]} {
    lappend resized $name
  } elseif {$x != [lindex $cell 1] || $y != [lindex $cell 2]} {
    lappend moved $name
  }
}
set removed {}
foreach name [dict keys $cells_before] {
  if {![dict exists $cells_after $name]} {
    lappend removed $name
  }
}
set added_masters [dict create]
foreach name $added {
  dict incr added_masters [lindex [dict get $cells_after $name] 0]
}
puts "ECO cells: [llength $added] added, [llength $resized] resized, [llength $moved] moved without resizing,\
  [llength $removed] removed"
dict for {master count} $added_masters {
  puts [format "  added %-24s %5d" $master $count]
}

# STALE WIRES
# A net is routed again where its pins changed or any of its cells was resized or moved. The repair takes the wire
# off most of them already. Any that is left goes here, since it would end in opens or shorts at the old pin shapes.
set touched [dict create]
foreach name [concat $added $resized $moved] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "Nets to route again: [dict size $touched], of which $destroyed still had a wire"

# ROUTING
timed "global route end" {
  global_route -end_incremental -allow_congestion
}
timed "detailed route" {
  detailed_route -output_drc $block_results/5_route_drc_eco.rpt -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
    -verbose 1
}

# ANTENNAS
# Rerouted nets can break the antenna rule again, and the base may come with antenna nets left. Diodes go in for up to
# ECO_ANTENNA_ROUNDS rounds, each followed by a detailed route of the nets that changed, as in antenna_repair.tcl.
set antenna_nets [check_antennas]
puts "Antenna nets after the ECO's detailed route: $antenna_nets"
for {set round 1} {$round <= $::env(ECO_ANTENNA_ROUNDS) && $antenna_nets > 0} {incr round} {
  timed "antenna round $round" {
    repair_antennas
    detailed_route -output_drc $block_results/5_route_drc_eco_antenna_$round.rpt \
      -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
    set antenna_nets [check_antennas]
  }
  puts "Antenna round $round: $antenna_nets nets left"
}

# FILL AND SUPPLIES
timed "fill" {
  filler_placement [dict keys $fill_masters]
  global_connect
  check_placement
}
timed "write database" {
  write_db $block_results/6_1_fill.odb
  write_sdc -no_timestamp $block_results/6_1_fill.sdc
}

# TIMING ON THE NEW ROUTING
timed "extraction" {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $block_results/6_1_fill.spef
  read_corner_parasitics $block_results/6_1_fill.spef $block_results
}
timed "timing after" {
  report_corners "AFTER ECO (parasitics extracted from the new routing)"
}
