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
  if {$::env(ECO_LAYER_RC_FITTED)} {
    source $scripts/layer_parasitics.tcl
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
  set ::eco_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
  set_dont_use $::eco_dont_use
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

# ESTIMATES FOR CHANGED NETS
# With ECO_ESTIMATE_CHANGED set to placement, every net first gets that estimate and then its extraction, so that a
# net which the repair creates or changes is read from its estimate at the layers' wire values. Without it such a net
# has no parasitics at all (EST-0027) and reads as if it had no wire, which made the first round of the fifth and sixth
# passes worse once its buffers were routed and extracted. The estimate goes in after the incremental route has
# started, since repair stopped with EST-0104 the other way round.
timed "read parasitics" {
  if {$::env(ECO_ESTIMATE_CHANGED) ne ""} {
    estimate_parasitics -$::env(ECO_ESTIMATE_CHANGED)
  }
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

lassign [snapshot $block] cells_before nets_before

# DESIGN RULES, SETUP THEN HOLD
# ECO_REPAIR_DESIGN set to 1 first buffers the nets over their slew, capacitance or fanout limit: on the second pass's
# routed database the worst setup path crossed two such nets in the dispatch region, 0.16 and 0.25 pF on single
# gates (runs/route_second.rst), and the fourth pass's released block kept 405 slew and 312 capacitance misses on long
# nets (runs/signoff_fourth.rst). The nets that the buffers create have no parasitics in this session (EST-0027), so
# they read light until the next round of the stage reads their extraction, unless ECO_ESTIMATE_CHANGED is set.
# ECO_SETUP_SEQUENCE lists setup repair's moves. On the first pass, whose global route had overflow, buffering moves
# built trees along saved routes that reached only some of their pins (RSZ-0074, which stops the repair), so that pass
# sized and swapped pins only. ECO_DESIGN_MARGIN keeps slew and capacitance that many percent under their limits.
if {$::env(ECO_REPAIR_DESIGN)} {
  set design_args {}
  if {$::env(ECO_DESIGN_MARGIN) ne ""} {
    lappend design_args -slew_margin $::env(ECO_DESIGN_MARGIN) -cap_margin $::env(ECO_DESIGN_MARGIN)
  }
  timed "repair design" {
    repair_design -verbose {*}$design_args
  }
}

# LONG NETS
# repair_design judges a net by its Steiner tree, so a net whose route went round an SRAM wall keeps its extracted
# capacitance: flop outputs of the dispatch's done_bits read 0.35 to 0.40 pF against 0.30 after it. Each net that is
# still over its slew or capacitance limit gets a repeater halfway between its driver and its loads, ECO_LONG_NET_ROUNDS
# times.
proc limit_violators {} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -max_slew -violators -scene slow
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    } elseif {[string match "*VIOLATED*" $line]} {
      utl::error FLW 962 "Unparsed violator line: $line"
    }
  }
  return $pins
}
proc pin_location {pin} {
  if {[get_cells -quiet -of_objects $pin] eq ""} {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
    return [lrange [$bterm getFirstPinLocation] 1 2]
  }
  set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
for {set round 1} {$round <= $::env(ECO_LONG_NET_ROUNDS)} {incr round} {
  timed "long nets $round" {
    set nets [dict create]
    foreach name [limit_violators] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports -quiet $name]
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
        continue
      }
      dict set nets [get_full_name $net] $net
    }
    set count 0
    dict for {name net} $nets {
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {$driver eq ""} {
        set driver [get_ports -quiet -of_objects $net -filter "direction==input"]
      }
      set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
      if {[llength $driver] != 1 || [llength $loads] == 0} {
        continue
      }
      lassign [pin_location $driver] x0 y0
      set x1 0
      set y1 0
      foreach load $loads {
        lassign [pin_location $load] x y
        set x1 [expr {$x1 + $x / double([llength $loads])}]
        set y1 [expr {$y1 + $y / double([llength $loads])}]
      }
      set x [expr {($x0 + $x1) / 2000.0}]
      set y [expr {($y0 + $y1) / 2000.0}]
      insert_buffer -buffer_cell $::env(ECO_LONG_NET_BUFFER) -net $net -location [list $x $y] \
        -buffer_name long_net_buffer_${round}_$count -net_name long_net_${round}_$count
      incr count
    }
    puts "Long nets, round $round: $count repeaters"
  }
}

# USEFUL SKEW
# The seventh pass's last misses are engine 1's round paths, whose capture flops are clocked 0.28 ns before their
# launch flops. Ahead of the other repairs, each register endpoint that fails setup at slow gets a buffer ahead of its clock
# pin (ECO_USEFUL_SKEW_BUFFER, beside the flop, about 0.09 ns at slow for sg13g2_buf_2), where the paths that the
# register launches and its hold check have ECO_USEFUL_SKEW_DELAY plus ECO_USEFUL_SKEW_MARGIN of slack. One buffer a
# flop: a second round on the same pins left the timer's worst slack at -3.2 ns with no such path reported.
if {$::env(ECO_USEFUL_SKEW)} {
  timed "useful skew" {
    set registers [dict create]
    foreach register [all_registers] {
      dict set registers [get_full_name $register] 1
    }
    set candidates {}
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
      set pin [get_property $path endpoint]
      set cell [get_cells -quiet -of_objects $pin]
      # Scan enables fail only in the flow's constraints, which leave scan_en free.
      if {$cell eq "" || ![dict exists $registers [get_full_name $cell]] ||
          [lindex [split [get_full_name $pin] /] end] in {SCE SCD}} {
        continue
      }
      lappend candidates [list [get_full_name $pin] [get_property $path slack]]
    }
    set inserted 0
    foreach candidate $candidates {
      lassign $candidate name slack
      set pin [get_pins $name]
      set cell [get_cells -of_objects $pin]
      set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"]
      set outputs [get_pins -quiet -of_objects $cell -filter "direction==output"]
      if {[llength $clock_pin] != 1 || [llength $outputs] == 0} {
        continue
      }
      set launch 1e9
      foreach output $outputs {
        set value [get_property $output slack_max]
        if {$value ne "" && $value < $launch} {
          set launch $value
        }
      }
      set hold [get_property $pin slack_min]
      set need [expr {max(-$slack, $::env(ECO_USEFUL_SKEW_DELAY)) + $::env(ECO_USEFUL_SKEW_MARGIN)}]
      if {$launch < $need || $hold eq "" || $hold < $need} {
        puts [format "  useful skew %s: %.3f ns short, launch %.3f, hold %.3f, left" $name $slack $launch $hold]
        continue
      }
      lassign [[sta::sta_to_db_inst $cell] getLocation] x y
      insert_buffer -buffer_cell $::env(ECO_USEFUL_SKEW_BUFFER) -load_pins [list $clock_pin] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name useful_skew_buffer_$inserted -net_name useful_skew_net_$inserted
      set after [get_property $pin slack_max]
      puts [format "  useful skew %s: %.3f -> %.3f ns, launch %.3f, hold %.3f" $name $slack $after $launch $hold]
      incr inserted
    }
    puts "Useful skew: [llength $candidates] failing register endpoints, $inserted clock buffers"
  }
}

# DRIVER SIZING
# On the seventh pass the remaining slew and capacitance misses are drivers of size 1 (buffers, inverters and
# registers, 0.30 pF at slow in the kit's Liberty) on nets whose routes go round the SRAM walls (0.35 to 0.41 pF once
# extracted). Size 2 doubles the limit. For ECO_SIZE_DRIVER_ROUNDS rounds, each limit violator's driver takes the
# smallest larger size of its own family whose limit is at least ECO_SIZE_DRIVER_MARGIN times the net's capacitance,
# and, for a slew miss, whose drive is at least that many times the slew's excess over the limit. The cell stays where
# it stands and the net keeps its route, so the extraction still holds. A driver with no larger size gets a buffer
# beside it that takes over its loads (sized by the same rule).
proc liberty_limits {library} {
  set limits [dict create]
  set cell ""
  set stream [open $library]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
      set cell $name
    } elseif {$cell ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      if {![dict exists $limits $cell] || $value < [dict get $limits $cell]} {
        dict set limits $cell $value
      }
    }
  }
  close $stream
  return $limits
}
proc limit_violations {} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -max_slew -violators -scene slow
  set text [sta::redirect_string_end]
  set violations {}
  set kind ""
  foreach line [split $text "\n"] {
    if {[regexp {^max (capacitance|slew)} $line -> section]} {
      set kind $section
    } elseif {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name limit value]} {
      if {$kind eq ""} {
        utl::error FLW 963 "Violator line before a section header: $line"
      }
      lappend violations [list $kind $name $limit $value]
    } elseif {[string match "*VIOLATED*" $line]} {
      utl::error FLW 964 "Unparsed violator line: $line"
    }
  }
  return $violations
}
set ::driver_buffer_nets [dict create]
set size_drivers_body {
  set cap_limits [liberty_limits [lindex $::env(ECO_SLOW_LIBS) 0]]
  set margin $::env(ECO_SIZE_DRIVER_MARGIN)
  for {set round 1} {$round <= $::env(ECO_SIZE_DRIVER_ROUNDS)} {incr round} {
    timed "driver sizing $round" {
      # Needed drive of each driver, as a factor over its present size.
      set need [dict create]
      set violations [limit_violations]
      foreach violation $violations {
        lassign $violation kind name limit value
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
          set pin [get_ports -quiet $name]
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
          continue
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} {
          continue
        }
        set factor [expr {$margin * $value / $limit}]
        set key [get_full_name [get_cells -of_objects $driver]]
        if {![dict exists $need $key] || [lindex [dict get $need $key] 0] < $factor} {
          dict set need $key [list $factor $kind [get_full_name $net]]
        }
      }
      # Nets within ECO_SIZE_DRIVER_NEAR of their driver's limit count too: sign-off's own extraction read one
      # done_bits output at 300.7 fF that this session read under 300.
      if {$::env(ECO_SIZE_DRIVER_NEAR) ne ""} {
        set scene [sta::cmd_scene]
        set near 0
        set near_registers [dict create]
        foreach register [all_registers] {
          dict set near_registers [get_full_name $register] 1
        }
        foreach net [get_nets -hierarchical *] {
          if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
            continue
          }
          set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
          if {[llength $driver] != 1} {
            continue
          }
          set cell [get_cells -of_objects $driver]
          set master [get_property $cell ref_name]
          if {![dict exists $cap_limits $master]} {
            continue
          }
          set limit [expr {[dict get $cap_limits $master] * 1e-12}]
          set value [$net capacitance $scene max]
          if {$value >= $::env(ECO_SIZE_DRIVER_NEAR) * $limit} {
            # A larger cell has larger input pins, and a larger register a slower data pin: a resized desc_mac cost
            # 0.27 ns in one trial, and a resized buffer after an engine register 0.02 ns in another. A driver whose
            # inputs have little setup slack keeps its size.
            set input_slack 1e9
            foreach input [get_pins -quiet -of_objects $cell -filter "direction==input"] {
              if {[dict exists $near_registers [get_full_name $cell]] && [get_property $input is_register_clock]} {
                continue
              }
              set pin_slack [get_property $input slack_max]
              if {$pin_slack ne "" && $pin_slack < $input_slack} {
                set input_slack $pin_slack
              }
            }
            if {$input_slack < $::env(ECO_SIZE_DRIVER_NEAR_SLACK)} {
              puts [format "  kept %s %s (%.1f fF, input slack %.3f ns)" [get_full_name $cell] $master \
                [expr {$value * 1e15}] $input_slack]
              continue
            }
            set factor [expr {$margin * $value / $limit}]
            set key [get_full_name $cell]
            if {![dict exists $need $key] || [lindex [dict get $need $key] 0] < $factor} {
              dict set need $key [list $factor capacitance [get_full_name $net]]
              incr near
            }
          }
        }
        puts "Driver sizing, round $round: $near drivers within [expr {100 - round(100 * $::env(ECO_SIZE_DRIVER_NEAR))}]% of their limit"
      }
      set sizes {}
      set buffers {}
      dict for {name entry} $need {
        lassign $entry factor kind net_name
        set inst [sta::sta_to_db_inst [get_cells $name]]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        set master [[$inst getMaster] getName]
        set choice ""
        if {[regexp {^(.+)_([0-9]+)$} $master -> family size] && [dict exists $cap_limits $master]} {
          set base_limit [dict get $cap_limits $master]
          set sizes_found {}
          dict for {cell limit} $cap_limits {
            if {[regexp "^[string map {. \\.} $family]_(\[0-9\]+)\$" $cell -> other] && $other > $size &&
                [llength [get_lib_cells -quiet */$cell]] > 0 && [lsearch -exact $::eco_dont_use $cell] < 0} {
              lappend sizes_found [list $other $cell $limit]
            }
          }
          foreach candidate [lsort -integer -index 0 $sizes_found] {
            lassign $candidate other cell limit
            if {$limit >= $factor * $base_limit} {
              set choice $cell
              break
            }
          }
          if {$choice eq "" && [llength $sizes_found] > 0} {
            set choice [lindex [lsort -integer -index 0 $sizes_found] end 1]
          }
        }
        if {$choice ne ""} {
          lappend sizes [list $name $master $choice $kind $factor]
        } else {
          lappend buffers [list $name $master $net_name $kind $factor]
        }
      }

      # Buffers go in first: once a cell is resized in a session, insert_buffer stops with EST-0104 until the next
      # repair, and the net is then left as it is.
      set buffered 0
      foreach entry $buffers {
        lassign $entry name master net_name kind factor
        set strength [expr {int(ceil($factor))}]
        set buffer sg13g2_buf_2
        foreach size {2 4 8} {
          set buffer sg13g2_buf_$size
          if {$size >= 2 * $strength} {
            break
          }
        }
        set net [get_nets $net_name]
        set driver [get_pins -of_objects $net -filter "direction==output"]
        lassign [pin_location $driver] x y
        if {[catch {insert_buffer -buffer_cell $buffer -net $net \
              -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
              -buffer_name driver_buffer_${round}_$buffered -net_name driver_net_${round}_$buffered} message]} {
          puts "  left $name $master ($kind, factor [format %.2f $factor]): $message"
          continue
        }
        dict set ::driver_buffer_nets $net_name $net_name
        incr buffered
        puts "  buffered $name $master with $buffer ($kind, factor [format %.2f $factor])"
      }
      set sized 0
      foreach entry $sizes {
        lassign $entry name master choice kind factor
        replace_cell [get_cells $name] [lindex [get_lib_cells */$choice] 0]
        incr sized
        puts "  sized $name $master -> $choice ($kind, factor [format %.2f $factor])"
      }
      puts "Driver sizing, round $round: [llength $violations] violations, $sized drivers sized, $buffered buffered"
    }
  }
}
if {$::env(ECO_SIZE_DRIVER_ROUNDS) > 0 && !$::env(ECO_SIZE_DRIVERS_LAST)} {
  eval $size_drivers_body
}

timed "repair setup" {
  repair_timing -setup -sequence $::env(ECO_SETUP_SEQUENCE) -repair_tns 100 -max_passes $::env(ECO_SETUP_PASSES)
}

# WEAK DRIVERS
# The sixth pass's parser paths end in gates of size 1 that drive 150 to 160 fF of wire to their register, with 1.6 to
# 1.9 ns of delay and a slew of 2 ns, under every limit, and setup repair's moves left them (no larger size in the
# kit, and one load). Each cell output on a failing path with a slew at slow over ECO_WEAK_DRIVER_SLEW gets a buffer
# beside it that takes over its loads, and setup repair then runs again.
if {$::env(ECO_WEAK_DRIVER_SLEW) ne ""} {
  timed "weak drivers" {
    set drivers {}
    set registers [dict create]
    foreach cell [all_registers] {
      dict set registers [get_full_name $cell] 1
    }
    foreach pin [get_pins -hierarchical * -filter "direction==output"] {
      set cell [get_cells -of_objects $pin]
      if {[dict exists $registers [get_full_name $cell]] || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        continue
      }
      set slack [get_property $pin slack_max]
      set slew [get_property $pin slew_max]
      if {$slack ne "" && $slack < 0 && $slew ne "" && $slew > $::env(ECO_WEAK_DRIVER_SLEW)} {
        lappend drivers $pin
      }
    }
    set count 0
    foreach pin $drivers {
      set net [get_nets -of_objects $pin]
      puts "Weak driver [get_full_name $pin]: slew [get_property $pin slew_max] ns, slack [get_property $pin slack_max] ns"
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      insert_buffer -buffer_cell $::env(ECO_WEAK_DRIVER_BUFFER) -net $net \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name weak_driver_buffer_$count -net_name weak_driver_net_$count
      incr count
    }
    puts "Weak drivers buffered: $count"
  }
  timed "repair setup again" {
    repair_timing -setup -sequence $::env(ECO_SETUP_SEQUENCE) -repair_tns 100 -max_passes $::env(ECO_SETUP_PASSES)
  }
}

# CLOCK BALANCE
# The tree builder balances gated branches against free ones only coarsely. On the sixth pass the register port's
# gated stages take ctrl_clk to their flops at 1.70 to 2.06 ns at slow and its free flops at 1.33 to 1.44 ns, 0.735 ns
# apart against the plan's 0.50. For each clock in ECO_BALANCE_CLOCKS, every tree net whose sinks all arrive more than
# ECO_BALANCE_SPREAD before the latest sink gets a buffer between its driver and its sinks, for up to
# ECO_BALANCE_ROUNDS rounds.
proc sink_arrivals {clock} {
  set arrivals [dict create]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      dict set arrivals [get_full_name $pin] $arrival
    }
  }
  return $arrivals
}
foreach clock $::env(ECO_BALANCE_CLOCKS) {
  for {set round 1} {$round <= $::env(ECO_BALANCE_ROUNDS)} {incr round} {
    set arrivals [sink_arrivals $clock]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
    puts [format "Clock %s, round %d: sinks from %.3f to %.3f ns at slow" $clock $round $earliest $latest]
    set nets [dict create]
    dict for {name arrival} $arrivals {
      dict lappend nets [get_full_name [get_nets -of_objects [get_pins $name]]] $arrival
    }
    set count 0
    dict for {name values} $nets {
      if {[tcl::mathfunc::max {*}$values] < $latest - $::env(ECO_BALANCE_SPREAD)} {
        set net [get_nets $name]
        set driver [get_pins -of_objects $net -filter "direction==output"]
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] x y
        insert_buffer -buffer_cell $::env(ECO_BALANCE_BUFFER) -net $net \
          -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clock_balance_${clock}_${round}_$count -net_name clock_balance_net_${clock}_${round}_$count
        incr count
      }
    }
    puts "Clock $clock, round $round: $count nets delayed"
    if {$count == 0} {
      break
    }
  }
}

# CLOCK SINKS
# After the balance buffers, so that their sinks are judged too. A register that the tree hung on one of its upper nets can sit hundreds of microns from that net's driver, and the
# wire's slew at its clock pin then breaks the limit of 150 ps (3 pins of the sixth pass at typical, the worst 189 ps
# at 380 um). Each register clock pin over ECO_CLOCK_SINK_SLEW at slow gets a buffer of its own beside it, ahead of
# hold repair, which takes the extra insertion into account.
if {$::env(ECO_CLOCK_SINK_SLEW) ne ""} {
  timed "clock sinks" {
    set sinks {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $::env(ECO_CLOCK_SINK_SLEW)} {
        lappend sinks $pin
      }
    }
    set count 0
    foreach pin $sinks {
      puts "Clock sink [get_full_name $pin]: [get_property $pin slew_max] ns at slow"
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      insert_buffer -buffer_cell $::env(ECO_CLOCK_SINK_BUFFER) -load_pins [list $pin] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name clock_sink_buffer_$count -net_name clock_sink_net_$count
      incr count
    }
    puts "Clock sinks buffered: $count"
  }
}

# SRAM CLOCKS
# The plan holds the SRAM clock pins within 0.20 ns of each other at slow; the seventh pass's read 0.203 ns, from the
# copy buffer's SRAMs (earliest, 1.622 ns) to the key store's (latest, 1.825 ns), each at the end of its own branch.
# While the spread at slow is over ECO_SRAM_CLOCK_SPREAD, the latest SRAM's last branch cell takes whichever size of
# its family gives that pin the earliest arrival, tried in place on the extraction, without raising the pin's slew
# over its bound below; it stops when no size gains a picosecond.
proc sram_clock_arrivals {} {
  set arrivals {}
  foreach inst [get_cells -hierarchical *] {
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
      set pin [get_pins -quiet [get_full_name $inst]/A_CLK]
      if {$pin ne ""} {
        lappend arrivals [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
      }
    }
  }
  if {[llength $arrivals] == 0} {
    utl::error FLW 965 "No SRAM clock pin found"
  }
  return [lsort -real -index 1 $arrivals]
}
if {$::env(ECO_SRAM_CLOCK_SPREAD) ne ""} {
  timed "sram clocks" {
    for {set step 1} {$step <= 4} {incr step} {
      set arrivals [sram_clock_arrivals]
      set earliest [lindex $arrivals 0 1]
      lassign [lindex $arrivals end] latest_pin latest
      puts [format "SRAM clocks, step %d: %.3f to %.3f ns at slow, latest %s" $step $earliest $latest $latest_pin]
      if {$latest - $earliest <= $::env(ECO_SRAM_CLOCK_SPREAD)} {
        break
      }
      set driver [get_pins -of_objects [get_nets -of_objects [get_pins $latest_pin]] -filter "direction==output"]
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      if {![regexp {^(.+)_([0-9]+)$} $master -> family size]} {
        break
      }
      set best $master
      set best_arrival $latest
      # No size may leave the pin's slew at slow above its present one or 0.15 ns, whichever is larger.
      set slew_bound [expr {max([get_property [get_pins $latest_pin] slew_max], 0.15)}]
      foreach lib_cell [get_lib_cells */${family}_*] {
        set name [get_name $lib_cell]
        if {![regexp "^${family}_\[0-9\]+\$" $name] || [lsearch -exact $::eco_dont_use $name] >= 0} {
          continue
        }
        replace_cell $cell $lib_cell
        set value [get_property [get_pins $latest_pin] arrival_max_rise]
        set slew [get_property [get_pins $latest_pin] slew_max]
        if {$value < $best_arrival - 0.001 && $slew <= $slew_bound} {
          set best $name
          set best_arrival $value
        }
      }
      replace_cell $cell [lindex [get_lib_cells */$best] 0]
      puts [format "  %s: %s -> %s, %.3f -> %.3f ns, slew %.3f ns" [get_full_name $cell] $master $best $latest \
        $best_arrival [get_property [get_pins $latest_pin] slew_max]]
      if {$best eq $master} {
        break
      }
    }
  }
}

timed "repair hold" {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}

# With ECO_SIZE_DRIVERS_LAST the driver sizing runs here instead, after the last buffer is in: once a cell has been
# resized in a session that has inserted nothing, insert_buffer and hold repair stop with EST-0104. A larger driver
# only brings its loads' arrivals earlier by a few picoseconds, inside the hold margin.
if {$::env(ECO_SIZE_DRIVER_ROUNDS) > 0 && $::env(ECO_SIZE_DRIVERS_LAST)} {
  eval $size_drivers_body
}
timed "timing after repair" {
  report_corners "AFTER REPAIR (extracted parasitics, estimates on changed nets)"
}

# LEGALIZE THE CHANGED CELLS
# Unchanged cells are locked, so that only new and resized cells move. Locked cells go back to PLACED afterwards. A
# resized cell that the floorplan fixed (FIRM, the SRAM input and capture registers) is freed for the legalization, or
# it keeps its place and overlaps its neighbours (two such flops of the sixth pass's routed block, DPL-0033).
set locked {}
set freed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set same [expr {[dict exists $cells_before $name] &&
    [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]}]
  if {[$inst getPlacementStatus] eq "PLACED" && $same} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {[$inst getPlacementStatus] eq "FIRM" && !$same} {
    $inst setPlacementStatus PLACED
    lappend freed $inst
  }
}
puts "Resized or new cells freed from FIRM for the legalization: [llength $freed]"
timed "detailed placement" {
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $freed {
    $inst setPlacementStatus FIRM
  }
  # With ECO_KEEP_PLACES set (an ECO revision, whose frozen check lets no start cell move), a resized cell that the
  # legalization moved takes its old size and place again.
  if {$::env(ECO_KEEP_PLACES)} {
    set restored 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $cells_before $name]} {
        continue
      }
      lassign [dict get $cells_before $name] master x y
      if {[lrange [$inst getLocation] 0 1] ne [list $x $y]} {
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        if {$master ne [[$inst getMaster] getName]} {
          $inst swapMaster [[ord::get_db] findMaster $master]
        }
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        incr restored
      }
    }
    puts "Cells of the start that the legalization moved, back at their old size and place: $restored"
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
# A net whose wire the repair took off while its pins and cells stayed as they were (a resized cell that took its old
# size and place again, ECO_KEEP_PLACES) is routed again too, on its old guides. Left out, such nets were routed by the
# incremental global route alone and came back round the aligner (runs/eco_revision_ninth.rst).
set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [dict exists $touched [$net getName]]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    dict set touched [$net getName] 1
    incr unwired
  }
}
puts "Nets without a wire though unchanged, routed again: $unwired"
set destroyed 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "Nets to route again: [dict size $touched], of which $destroyed still had a wire"

# KEPT ROUTES
# On the seventh pass's block the incremental global route is congested where nets cross the SRAM channels, so a long
# net routed again for a resized driver came back round the walls (the dispatch's done_bits from 0.28 to 0.50 pF).
# With ECO_KEEP_GUIDES set, a net whose pins are unchanged, and the net that a buffer put beside its driver by the
# driver sizing now drives (the old net, which keeps its name and loads), keep the guides of their old route. Each changed cell on them adds Metal1 to Metal3 guides over
# its old and new place and one GCell around, so that the router reaches the moved pins.
set kept_guides [dict create]
if {$::env(ECO_KEEP_GUIDES)} {
  set sources [dict create]
  dict for {name pins} $nets_after {
    if {[dict exists $touched $name] && [dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} {
      dict set sources $name $name
    } elseif {$::env(ECO_KEEP_PLACES) && [dict exists $touched $name] && [dict exists $nets_before $name] &&
              [lsort [lmap pin $pins {file dirname $pin}]] eq
              [lsort [lmap pin [dict get $nets_before $name] {file dirname $pin}]]} {
      # In an ECO revision's session, a net whose pins moved only between inputs of the same cells (a pin swap) keeps
      # its old guides too: its cells stand where they stood.
      dict set sources $name $name
    }
  }
  dict for {name source} $::driver_buffer_nets {
    if {[dict exists $touched $name]} {
      dict set sources $name $source
    }
  }
  dict for {name source} $sources {
    set guides {}
    foreach guide [[$block findNet $source] getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested]]
    }
    if {[llength $guides] > 0} {
      dict set kept_guides $name $guides
    }
  }
  puts "Nets that keep their old guides: [dict size $kept_guides] of [dict size $sources]"
}
proc cell_box {name cells} {
  set inst [[ord::get_db_block] findInst $name]
  lassign [dict get $cells $name] master x y
  set master [[ord::get_db] findMaster $master]
  set box [$inst getBBox]
  return [list [expr {min($x, [$box xMin])}] [expr {min($y, [$box yMin])}] \
    [expr {max($x + [$master getWidth], [$box xMax])}] [expr {max($y + [$master getHeight], [$box yMax])}]]
}

# ROUTING
timed "global route end" {
  global_route -end_incremental -allow_congestion
}
if {[dict size $kept_guides] > 0} {
  timed "kept routes" {
    set grid_x [[$block getGCellGrid] getGridX]
    set grid_y [[$block getGCellGrid] getGridY]
    set pitch_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
    set pitch_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
    set tech [ord::get_db_tech]
    set layers [lmap name {Metal1 Metal2 Metal3} {$tech findLayer $name}]
    set changed [dict create]
    foreach name [concat $added $resized $moved] {
      dict set changed $name 1
    }
    dict for {name guides} $kept_guides {
      set net [$block findNet $name]
      foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
      }
      foreach guide $guides {
        lassign $guide layer via_layer x0 y0 x1 y1 congested
        odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
      }
      foreach iterm [$net getITerms] {
        set cell [[$iterm getInst] getName]
        if {![dict exists $changed $cell]} {
          continue
        }
        if {[dict exists $cells_before $cell]} {
          lassign [cell_box $cell $cells_before] x0 y0 x1 y1
        } else {
          set box [[$iterm getInst] getBBox]
          lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        }
        set x0 [expr {max([lindex $grid_x 0], (($x0 - [lindex $grid_x 0]) / $pitch_x - 1) * $pitch_x + [lindex $grid_x 0])}]
        set y0 [expr {max([lindex $grid_y 0], (($y0 - [lindex $grid_y 0]) / $pitch_y - 1) * $pitch_y + [lindex $grid_y 0])}]
        set x1 [expr {(($x1 - [lindex $grid_x 0]) / $pitch_x + 2) * $pitch_x + [lindex $grid_x 0]}]
        set y1 [expr {(($y1 - [lindex $grid_y 0]) / $pitch_y + 2) * $pitch_y + [lindex $grid_y 0]}]
        for {set index 0} {$index < 3} {incr index} {
          set via_layer [lindex $layers [expr {min($index + 1, 2)}]]
          odb::dbGuide_create $net [lindex $layers $index] $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
        }
      }
    }
  }
}
# With ECO_DETOUR_RATIO set, every net routed again whose guides, kept or new, run far longer than its pins need gets
# a direct tree (direct_guides.tcl). Kept guides can be detours too: the global route of an ECO's antenna round writes
# its own detoured guides back for nets that the detailed router had routed on direct ones, and the revision's first
# sessions routed ECO 2's nets along them again (eco_both_net_73 from 34 to 205 fF, runs/eco_revision_ninth.rst).
if {[info exists ::env(ECO_DETOUR_RATIO)] && $::env(ECO_DETOUR_RATIO) ne ""} {
  source $scripts/direct_guides.tcl
  timed "direct guides" {
    direct_guides [dict keys $touched]
  }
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
