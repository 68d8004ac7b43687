# CLOCK GATE TAPS
# The tree builder drives the clock gates from a tree of their own, which reaches them about as late as the free
# registers, so the gated registers end a gate and a subtree later. Each gate is moved, through a buffer of its own
# beside the tap, to the register tree's net nearest to it that arrives early enough for its own registers to end at
# the free registers' mean arrival, and the gates' own tree is then removed. The buffer keeps the wire to the gate off
# the tap's registers. A tap keeps a fanout of 8 at most. Two more passes correct for the new wires.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc is_clock_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate4sd[123])_} [[$inst getMaster] getName]]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc average {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# Clock pins below a net, through buffers but not through gates.
proc sink_arrivals {net} {
  set arrivals {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[is_clock_buffer $inst]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend arrivals {*}[sink_arrivals $next]
      }
    } elseif {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      lappend arrivals [pin_arrival $iterm]
    }
  }
  return $arrivals
}

# Nets of the tree above the gates, the clock port's own first.
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[is_clock_buffer $inst] && [output_net $inst] ne "NULL"
      && [llength [net_loads [output_net $inst]]]} {
      lappend nets {*}[tree_nets [output_net $inst]]
    }
  }
  return $nets
}

proc clock_gates_of {net} {
  set gates {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      lappend gates $inst
    } elseif {[is_clock_buffer $inst] && [output_net $inst] ne "NULL"} {
      lappend gates {*}[clock_gates_of [output_net $inst]]
    }
  }
  return $gates
}

if {$::env(CTS_BAND_TAPS)} {
  source [file join [file dirname [info script]] clock_band_balance.tcl]
}

set ::tap_count 0
foreach clock {core_clk ctrl_clk} {
  set clock_net [[$block findBTerm $clock] getNet]
  for {set pass 1} {$pass <= 3} {incr pass} {
    estimate_parasitics -placement
    set free_mean [average [sink_arrivals $clock_net]]
    set taps {}
    foreach net [lrange [tree_nets $clock_net] 1 end] {
      lassign [[[$net getFirstOutput] getInst] getLocation] x y
      lappend taps [list $net [pin_arrival [lindex [net_loads $net] 0]] $x $y]
    }
    if {![llength $taps]} {
      utl::error FLW 951 "No buffered nets on the tree of $clock to tap"
    }
    set moved 0
    foreach gate [clock_gates_of $clock_net] {
      set clock_pin [$gate findITerm CLK]
      set gate_arrival [pin_arrival $clock_pin]
      set gated_mean [average [sink_arrivals [[$gate findITerm GCLK] getNet]]]
      if {abs($gated_mean - $free_mean) < 0.05} {
        continue
      }
      set need [expr {$free_mean - ($gated_mean - $gate_arrival)}]
      lassign [$gate getLocation] gate_x gate_y
      set best ""
      set best_cost 1e9
      foreach tap $taps {
        lassign $tap net arrival x y
        if {$net eq [$clock_pin getNet] || [llength [net_loads $net]] >= 8} {
          continue
        }
        if {$clock eq "core_clk" && [info commands ::same_band] ne "" && ![::same_band $x $y $gate_x $gate_y]} {
          continue
        }
        # The tap buffer takes about 0.1 ns. Each 500 um of new wire counts as 0.1 ns more, as a tie-break
        # between near and well-timed taps.
        set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($units)}]
        set cost [expr {abs($need - 0.1 - $arrival) + $distance * 0.0002}]
        if {$cost < $best_cost} {
          set best $net
          set best_cost $cost
        }
      }
      if {$best ne ""} {
        lassign [[[$best getFirstOutput] getInst] getLocation] tap_x tap_y
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "clock_gate_tap_$::tap_count"]
        set gate_net [odb::dbNet_create $block "clock_gate_tap_${::tap_count}_net"]
        $gate_net setSigType CLOCK
        [$buffer findITerm A] connect $best
        [$buffer findITerm X] connect $gate_net
        $buffer setLocation $tap_x $tap_y
        $buffer setPlacementStatus PLACED
        $clock_pin disconnect
        $clock_pin connect $gate_net
        incr ::tap_count
        incr moved
      }
    }
    puts [format "Clock gate taps on %s, pass %d: %d gates moved, free registers at %.3f ns" $clock $pass $moved \
      $free_mean]
  }
}

# Gate tree without loads
set removed 1
set clock_buffers_removed 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![is_clock_buffer $inst]} {
      continue
    }
    set net [output_net $inst]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [llength [net_loads $net]] == 0 \
      && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      incr clock_buffers_removed
    }
  }
}
puts "Clock buffers left without loads and removed: $clock_buffers_removed"

# SRAM CLOCK BRANCH
# A root buffer at the clock port feeds one buffer beside each macro column, and each of those feeds the SRAM clock
# pins of its column. Every path from the port to a pin passes the same number of buffers, at most 300 um apart, so
# that cell delay rather than wire sets the branch's delay and its spread, and both scale alike with the corner. The
# branch is then slowed at its root until the SRAM clocks lead the flops by about 0.9 ns at the slow corner on the
# routed block. That covers the SRAMs' input hold at slow and adds the same to every read path.
#
# The lead is set here on estimated wires, and routing takes some of it away. In the second pass it was 0.914 ns after
# the tree and 0.557 ns on the routed block: the branch's routed wires carried about twice the estimated capacitance and
# its pins came 0.22 ns later, and the flops 0.09 ns earlier on average. The branch therefore aims at 1.2 ns here. With
# 300 um between its buffers it led by only 0.914 ns with no delay cell at all, so the buffers now stand up to 400 um
# apart, which leaves room to trim. after_global_route.tcl reports the lead again on the routed guides.
set core [$block getCoreArea]
set port_net [[$block findBTerm core_clk] getNet]
set repeater_spacing [expr {400 * $units}]
set target_lead 1.2
set lead_tolerance 0.1

proc sram_place {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

proc sram_buffer {name master input_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  sram_place $inst $x $y
  return $inst
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc path_length {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Buffers spread evenly along an L-shaped path, upright leg first, the last one at the far end. Returns the output net
# of the last. The upright legs run in the spine, since no signal layer but Metal5 crosses a macro and a buffer aimed
# at a macro would be legalized into a band beyond it.
proc sram_chain {name middle_master end_master input_net from to stages} {
  lassign $from x0 y0
  lassign $to x1 y1
  set upright [expr {abs($y1 - $y0)}]
  set length [path_length $from $to]
  set net $input_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set distance [expr {double($length) * $stage / $stages}]
    if {$distance <= $upright} {
      set x $x0
      set y [expr {$y0 + ($y1 >= $y0 ? $distance : -$distance)}]
    } else {
      set x [expr {$x0 + ($x1 >= $x0 ? 1 : -1) * ($distance - $upright)}]
      set y $y1
    }
    set master [expr {$stage == $stages ? $end_master : $middle_master}]
    set inst [sram_buffer "${name}_$stage" $master $net $x $y]
    set net [[$inst findITerm X] getNet]
  }
  return $net
}

# Root at the port, where the tree's own root also starts.
lassign [pin_center [lindex [[$block findBTerm core_clk] getBPins] 0]] port_x port_y
set port_y [expr {max($port_y, [$core yMin])}]
set root [sram_buffer sram_clock_root sg13g2_buf_16 $port_net $port_x $port_y]

# Columns by side of the core's centre, each fed from the spine beside its macros at its middle pin's height.
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set columns [dict create west {} east {}]
foreach pin $::sram_clock_pins {
  lassign [pin_center $pin] x y
  dict lappend columns [expr {$x < $middle ? "west" : "east"}] [list $y $x $pin]
}
set feeds [dict create]
set leaves {}
set leaf_sides [dict create]
foreach side {west east} {
  set pins [lsort -integer -index 0 [dict get $columns $side]]
  lassign [lindex $pins [expr {[llength $pins] / 2}]] middle_y middle_x middle_pin
  set column_box [[$middle_pin getInst] getBBox]
  set feed_x [expr {$side eq "west" ? [$column_box xMax] + 10 * $units : [$column_box xMin] - 10 * $units}]
  dict set feeds $side [list $feed_x $middle_y]
  foreach item $pins {
    lassign $item y x pin
    # Leaf just outside the macro's pin edge.
    set macro_box [[$pin getInst] getBBox]
    set offset [expr {5 * $units}]
    set leaf_y [expr {$y > ([$macro_box yMin] + [$macro_box yMax]) / 2 ? [$macro_box yMax] + $offset : \
      [$macro_box yMin] - $offset - 4 * $units}]
    lappend leaves [list $side $pin $x $leaf_y]
  }
}

# Stage counts
set trunk_stages 1
dict for {side point} $feeds {
  set trunk_stages [expr {max($trunk_stages, int(ceil(double([path_length [list $port_x $port_y] $point]) / $repeater_spacing)))}]
}
set column_stages 1
foreach leaf $leaves {
  lassign $leaf side pin x y
  set length [path_length [dict get $feeds $side] [list $x $y]]
  set column_stages [expr {max($column_stages, int(ceil(double($length) / $repeater_spacing)))}]
}

set feed_nets [dict create]
dict for {side point} $feeds {
  dict set feed_nets $side [sram_chain "sram_clock_$side" sg13g2_buf_8 sg13g2_buf_16 [[$root findITerm X] getNet] \
    [list $port_x $port_y] $point $trunk_stages]
}
set leaf_cells [dict create]
foreach leaf $leaves {
  lassign $leaf side pin x y
  set name "sram_clock_leaf_[string map {. _ / _ \\ {} [ _ ] _} [[$pin getInst] getName]]"
  set net [sram_chain $name sg13g2_buf_8 sg13g2_buf_4 [dict get $feed_nets $side] [dict get $feeds $side] \
    [list $x $y] $column_stages]
  $pin connect $net
  dict set leaf_cells [[$pin getInst] getName] [[$net getFirstOutput] getInst]
  dict set leaf_sides [[$pin getInst] getName] $side
}
puts "SRAM clock branch: [llength $::sram_clock_pins] pins, $trunk_stages trunk and $column_stages column stages"

# TIMING VIEW WITH THE TREE
set ::clock_tree_built 1
source $::env(BACKEND_SDC)
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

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
proc sram_lead {flop_clock_pins sram_pins} {
  return [expr {[mean_arrival $flop_clock_pins] - [mean_arrival $sram_pins]}]
}

# COLUMN TRIM
# The column nearer the port ends early. Its trunk buffers are weakened one at a time, from the port on, until the
# two columns' mean SRAM clock arrivals are within 0.05 ns.
proc column_arrival {side sram_pins leaf_sides} {
  set arrivals {}
  foreach pin $sram_pins {
    if {[dict get $leaf_sides [get_full_name [get_cells -of_objects $pin]]] eq $side} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [average $arrivals]
}
set stage 1
while {$stage < $trunk_stages} {
  set west [column_arrival west $sram_pins $leaf_sides]
  set east [column_arrival east $sram_pins $leaf_sides]
  if {abs($west - $east) < 0.05} {
    break
  }
  set early [expr {$west < $east ? "west" : "east"}]
  [$block findInst "sram_clock_${early}_$stage"] swapMaster [[ord::get_db] findMaster sg13g2_buf_2]
  estimate_parasitics -placement
  incr stage
}
puts [format "SRAM clock columns: west %.3f ns, east %.3f ns" [column_arrival west $sram_pins $leaf_sides] \
  [column_arrival east $sram_pins $leaf_sides]]

# LEAF TRIM
# Leaves that end more than 0.05 ns before the latest SRAM clock get a weaker buffer, a step at a time.
set weaker {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
for {set round 1} {$round <= 3} {incr round} {
  set latest [tcl::mathfunc::max {*}[lmap pin $sram_pins {get_property $pin arrival_max_rise}]]
  set trimmed 0
  foreach pin $sram_pins {
    if {[get_property $pin arrival_max_rise] < $latest - 0.05} {
      set leaf [dict get $leaf_cells [get_full_name [get_cells -of_objects $pin]]]
      set next [lindex $weaker [expr {[lsearch $weaker [[$leaf getMaster] getName]] + 1}]]
      if {$next ne ""} {
        $leaf swapMaster [[ord::get_db] findMaster $next]
        incr trimmed
      }
    }
  }
  estimate_parasitics -placement
  if {!$trimmed} {
    break
  }
}
set arrivals [lmap pin $sram_pins {get_property $pin arrival_max_rise}]
puts [format "SRAM clock arrivals after the leaf trim: %.3f to %.3f ns" [tcl::mathfunc::min {*}$arrivals] \
  [tcl::mathfunc::max {*}$arrivals]]

# SLOW DOWN THE BRANCH
# One cell at a time between the port and the root buffer, the largest that leaves the lead above the lower bound.
set steps {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4}
set lead [sram_lead $flop_clock_pins $sram_pins]
puts [format "SRAM clock lead before tuning: %.3f ns (flops %.3f ns)" $lead [mean_arrival $flop_clock_pins]]
set added 0
while {$lead > $target_lead + $lead_tolerance && $added < 12} {
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $steps 0]] "sram_clock_delay_$added"]
  set delayed_net [odb::dbNet_create $block "sram_clock_delay_${added}_net"]
  $delayed_net setSigType CLOCK
  set root_input [$root findITerm A]
  set upstream [$root_input getNet]
  $root_input disconnect
  [$delay findITerm A] connect $upstream
  [$delay findITerm X] connect $delayed_net
  $root_input connect $delayed_net
  lassign [$root getLocation] x y
  sram_place $delay $x $y
  detailed_placement
  estimate_parasitics -placement
  set new_lead [sram_lead $flop_clock_pins $sram_pins]
  foreach master [lrange $steps 1 end] {
    if {$new_lead >= $target_lead - $lead_tolerance} {
      break
    }
    $delay swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    set new_lead [sram_lead $flop_clock_pins $sram_pins]
  }
  if {$new_lead < $target_lead - $lead_tolerance} {
    # Even the smallest step overshoots: take it out again.
    $root_input disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delayed_net
    $root_input connect $upstream
    estimate_parasitics -placement
    break
  }
  puts [format "  %s %s: lead %.3f ns" [$delay getName] [[$delay getMaster] getName] $new_lead]
  set lead $new_lead
  incr added
}
puts [format "SRAM clock lead: %.3f ns at the slow corner, %d delay cells at the branch root" $lead $added]

# SETUP AND HOLD REPAIR
# Port budgets follow the tree from here on, so the constraints are read again above before any repair.
set before [llength [$block getInsts]]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "Cells added by timing repair after the tree: [expr {[llength [$block getInsts]] - $before}]"
report_worst_slack -max
report_worst_slack -min
report_tns
