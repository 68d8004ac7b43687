# REGISTER SWAP ESTIMATE (a trial, outside the ECO stage): which sg13g2_sdfrbpq_1 registers of a routed revision could
# become sg13g2_sdfrbpq_2 with no wire changed, and what that would do to setup and the capacitance limits at slow.
#
# The two sizes have the same shapes for every input pin (D, CLK, SCD, SCE, RESET_B) in the kit's LEF; the larger one
# is one site wider (17.28 against 16.80 um) and its Q shapes differ but overlap the smaller one's. A register is a
# candidate when it drives a net of over SWAP_CAP_PF at slow (sign-off's scaled extraction) or starts or passes a path
# with under SWAP_SLACK_NS of setup with over 0.06 pF on Q. It can be swapped in place when it is in R0 or MX (so that
# its input pins stay where they are), the site to its right holds only filler or decap, and every point of its Q net's
# wire inside the old Q shapes also lies inside the new ones. The estimate then swaps those in the timing graph only,
# with the extraction as it is, and prints setup and the limit counts before and after. Nothing is written.
#
# Reads SWAP_ODB, SWAP_SPEF (scaled for slow), SWAP_SDC, SWAP_LIBS (slow), SWAP_CAP_PF, SWAP_SLACK_NS.

foreach library $::env(SWAP_LIBS) {
  read_liberty $library
}
read_db $::env(SWAP_ODB)
set ::clock_tree_built 1
read_sdc $::env(SWAP_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SWAP_SPEF)

set db [ord::get_db]
set block [ord::get_db_block]
set small [$db findMaster sg13g2_sdfrbpq_1]
set large [$db findMaster sg13g2_sdfrbpq_2]
if {$small eq "NULL" || $large eq "NULL"} {
  utl::error FLW 993 "Register swap: sg13g2_sdfrbpq_1 or _2 is not in the libraries read"
}
set height [$small getHeight]
set extra [expr {[$large getWidth] - [$small getWidth]}]

proc master_shapes {master pin} {
  set out {}
  foreach mpin [[$master findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $out
}
set small_q [master_shapes $small Q]
set large_q [master_shapes $large Q]
foreach pin {D CLK SCD SCE RESET_B} {
  if {[master_shapes $small $pin] ne [master_shapes $large $pin]} {
    utl::error FLW 994 "Register swap: pin $pin differs between the two sizes"
  }
}

proc inside {shapes x y} {
  foreach shape $shapes {
    lassign $shape x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Point (x, y) of the die in the master's coordinates, for R0 and MX.
proc to_master {inst x y} {
  lassign [$inst getLocation] lx ly
  set mx [expr {$x - $lx}]
  set my [expr {$y - $ly}]
  if {[$inst getOrient] eq "MX"} {
    set my [expr {$::height - $my}]
  }
  return [list $mx $my]
}

set occupied {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_fill_* $master] && ![string match sg13g2_decap_* $master]} {
    lappend occupied $inst
  }
}
proc right_site_free {inst} {
  set box [$inst getBBox]
  set x0 [$box xMax]
  set x1 [expr {$x0 + $::extra}]
  if {$x1 > [[$::block getCoreArea] xMax]} {
    return 0
  }
  foreach other $::occupied {
    set b [$other getBBox]
    if {$other ne $inst && [$b xMin] < $x1 && [$b xMax] > $x0 && [$b yMin] < [$box yMax] && [$b yMax] > [$box yMin]} {
      return 0
    }
  }
  return 1
}

# 1 when the Q wire reaches the old Q shapes and every such point also lies in the new ones.
proc q_wire_kept {inst} {
  set wire [[[$inst findITerm Q] getNet] getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set reached 0
  while 1 {
    set op [$decoder next]
    if {$op == 12} {
      break
    }
    if {$op in {0 1 4 5 6 7}} {
      lassign [$decoder getPoint] x y
      lassign [to_master $inst $x $y] mx my
      if {[inside $::small_q $mx $my]} {
        set reached 1
        if {![inside $::large_q $mx $my]} {
          return 0
        }
      }
    }
  }
  return $reached
}

set scene [sta::cmd_scene]
set candidates 0
set swaps {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $small} {
    continue
  }
  set name [$inst getName]
  set pin [sta::find_pin "$name/Q"]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 995 "Register swap: no timing pin $name/Q"
  }
  set slack [get_property $pin slack_max]
  set cap [expr {[[get_nets -of_objects $pin] capacitance $scene max] * 1e12}]
  set critical [expr {$slack ne "INF" && $slack < $::env(SWAP_SLACK_NS) && $cap > 0.06}]
  if {!$critical && $cap <= $::env(SWAP_CAP_PF)} {
    continue
  }
  incr candidates
  set orient [$inst getOrient]
  set free [right_site_free $inst]
  set kept [q_wire_kept $inst]
  set swap [expr {($orient eq "R0" || $orient eq "MX") && $free && $kept}]
  puts [format "Register %-50s slack %8s ns, %.4f pF, %-3s right site %s, Q wire %s: %s" $name $slack $cap $orient \
    [expr {$free ? "free" : "taken"}] [expr {$kept ? "kept" : "not kept"}] [expr {$swap ? "swap" : "no swap"}]]
  if {$swap} {
    lappend swaps $name
  }
}

proc summary {label} {
  puts [format "%s: setup %s ns, TNS %s ns, capacitance violations %d, slew violations %d" $label \
    [sta::format_time [sta::worst_slack_cmd max] 3] [sta::format_time [sta::total_negative_slack_cmd max] 3] \
    [sta::max_capacitance_violation_count] [sta::max_slew_violation_count]]
}
summary "Register swap before"
foreach name $swaps {
  replace_cell [sta::find_instance $name] sg13g2_sdfrbpq_2
}
puts "Register swap: $candidates candidates, [llength $swaps] swapped in the timing graph"
summary "Register swap after"
report_checks -path_delay max -group_path_count 3 -format end
