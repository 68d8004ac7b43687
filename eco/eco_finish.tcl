# The ECO stage after its detailed route: antenna repair, fill and the written database. Sourced by
# flow/scripts/eco_apply.tcl after its route, and by eco/eco_resume.tcl on a routed database that an earlier run
# wrote. It takes db, block, work, block_results, start_antenna_nets and fill_masters from them.

# ANTENNAS
# The detailed router routes the whole block again from its guides, so that nets which the ECO did not touch can come
# out of it breaking the rule too: sign-off found 7 such nets on the tenth pass's revision, among them nets of the
# engines' key registers (runs/eco_revision_eleventh.rst). Every net of the block that breaks the rule after the
# route, and did not before the ECO, gets a diode beside each pin that breaks it. repair_antennas would work on the
# start's own violating nets too.
proc antenna_pins {report} {
  set pins [dict create]
  dict for {pin net} [violating_antenna_pins $report] {
    if {[lsearch -exact $::start_antenna_nets $net] < 0} {
      dict set pins $pin $net
    }
  }
  return $pins
}

set diode_master [$db findMaster sg13g2_antennanp]
set diodes 0
for {set round 1} {$round <= $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
  set pins [antenna_pins $work/antenna_net.rpt]
  puts "Antenna round $round: [llength [lsort -unique [dict values $pins]]] nets break the rule at\
    [dict size $pins] pins"
  if {[dict size $pins] == 0} {
    break
  }
  timed "antenna round $round" {
    global_route -start_incremental -allow_congestion
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    dict for {pin name} $pins {
      set inst [$block findInst [file dirname $pin]]
      set diode [odb::dbInst_create $block $diode_master "$::env(ECO_PREFIX)_diode_$diodes"]
      $diode setLocation {*}[$inst getLocation]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect [$block findNet $name]
      incr diodes
    }
    global_connect
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    foreach name [lsort -unique [dict values $pins]] {
      odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    global_route -end_incremental -allow_congestion
    if {$::env(ECO_DETOUR_RATIO) ne ""} {
      direct_guides [lsort -unique [dict values $pins]]
    }
    detailed_route -output_drc $block_results/5_route_drc_eco_antenna_$round.rpt \
      -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
  }
}
puts "Antenna diodes added: $diodes"
puts "Antenna nets of the block after the ECO: [check_antennas -report_file $block_results/eco_antennas.log]"

# FIXED WIRES
# Where the route ran with the untouched nets' wires fixed (eco/eco_fixed_wires.tcl), they are routed wires again.
if {[info exists ::fixed_wire_nets]} {
  timed "release wires" {
    release_wires $block $::fixed_wire_nets
  }
}

# FILL AND SUPPLIES
timed "fill" {
  filler_placement [dict keys $fill_masters]
  global_connect
  check_placement
}
if {![design_is_routed]} {
  utl::error FLW 953 "The ECO left unrouted nets"
}
timed "write database" {
  write_db $block_results/6_1_fill.odb
  file copy -force $::env(ECO_SDC) $block_results/6_1_fill.sdc
}
