# PATH SIZING on a routed ECO revision (make eco-size-paths): other sizes of the same function for cells on the
# failing setup paths at slow, and for drivers over their slew or capacitance limit, where the larger cell fits in
# the free space beside the cell without moving it. No cell is added, moved or removed, so the ECO's count of cells
# added or moved stays as it was; sign-off's frozen check reports the sizes as cells_resized. The nets on each resized
# cell are routed again (incremental global route, direct guides for detoured ones, detailed route), then antennas,
# fill and the written database as the ECO stage has them (eco/eco_finish.tcl).
#
# The estimate is the revision's own final extraction, scaled for each corner as sign-off scales it (1.12 at slow,
# 0.88 at fast), on which a resized cell's nets keep their wires: the new pins' positions are not in it. ECO 1 of the
# eleventh pass read -0.387 ns on it, as make eco-report reads it, and -0.232 ns with u_mask_align/fanout14303 at
# buf_4 (runs/eco_revision_eleventh.rst).
#
# Environment: SIZE_ODB, SIZE_SPEF (the revision's final database and extraction), SIZE_SDC (the timing SDC),
# SIZE_SLOW_LIBS, SIZE_FAST_LIBS, SIZE_TARGET_NS (worst setup slack at slow to reach on the estimate), SIZE_MAX_CELLS,
# SIZE_HOLD_FLOOR_NS (no size that takes hold at fast below it, or below the start's, if that is lower), ECO_SDC (the
# start's SDC, copied beside the result), ECO_RESULTS, ECO_WORK, ECO_PREFIX, ECO_LIBS, ECO_ROUTE_ITERATIONS,
# ECO_ANTENNA_ROUNDS, ECO_DETOUR_RATIO, ECO_DETOUR_SLACK_UM.

proc timed {label body} {
  set start [clock milliseconds]
  uplevel 1 $body
  puts [format "STEP %-30s %8.1f s" $label [expr {([clock milliseconds] - $start) / 1000.0}]]
}

set block_results $::env(ECO_RESULTS)
set work $::env(ECO_WORK)
set here [file dirname [file normalize [info script]]]
set scripts [file normalize $here/../flow/scripts]
file mkdir $work $block_results
foreach name {SIZE_TARGET_NS SIZE_MAX_CELLS SIZE_HOLD_FLOOR_NS} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    utl::error FLW 970 "Path sizing: $name is not set to a number"
  }
}

# CORNERS AND DATABASE
timed "read database" {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach library $::env(SIZE_[string toupper $corner]_LIBS) {
      read_liberty -corner $corner $library
    }
  }
  read_db $::env(SIZE_ODB)
  set db [ord::get_db]
  set block [ord::get_db_block]
  set ::clock_tree_built 1
  read_sdc $::env(SIZE_SDC)
  set_propagated_clock [all_clocks]
}
timed "read extraction" {
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set in [open $::env(SIZE_SPEF) r]
    set out [open $work/parasitics_$corner.spef w]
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
      utl::error FLW 971 "Path sizing: no C_UNIT line in $::env(SIZE_SPEF)"
    }
    read_spef -corner $corner $work/parasitics_$corner.spef
  }
}

set fill_masters [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fill_masters [[$inst getMaster] getName] 1
  }
}
source $here/eco_antennas.tcl
timed "antennas at the start" {
  set start_antenna_nets [lsort -unique [dict values [violating_antenna_pins $work/antenna_start.rpt]]]
  puts "Antenna nets of the block before the sizing: [llength $start_antenna_nets]"
}
timed "remove fillers" {
  remove_fillers
}
source $scripts/fastroute.tcl
source $scripts/before_global_route.tcl
source $scripts/direct_guides.tcl
timed "global route start" {
  global_route -start_incremental -allow_congestion
}

# FREE SPACE
# Each row's cells as intervals, fill removed, so that a larger size is taken only where it fits to the right of
# the cell's origin, which stays.
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}

proc fits {inst width} {
  global rows occupied
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [expr {$x0 + $width}]
  set y [$box yMin]
  set inside 0
  foreach span [dict get $rows $y] {
    if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  set name [$inst getName]
  foreach cell [dict get $occupied $y] {
    lassign $cell a b other
    if {$other ne $name && $a < $x1 && $b > $x0} {
      return 0
    }
  }
  return 1
}

proc record_width {inst} {
  global occupied
  set box [$inst getBBox]
  set y [$box yMin]
  set name [$inst getName]
  set cells {}
  foreach cell [dict get $occupied $y] {
    if {[lindex $cell 2] eq $name} {
      set cell [list [$box xMin] [$box xMax] $name]
    }
    lappend cells $cell
  }
  dict set occupied $y $cells
}

# SIZES
# The larger drives of a cell's function: the kit names a cell sg13g2_<function>_<drive>, and a size counts only with
# the same pins. Registers, latches, clock gates, delay cells, ties, fill, diodes and cells on a clock net stay.
set families [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[regexp {^(sg13g2_.+)_([0-9]+)$} $name -> function drive] && [$master getType] eq "CORE"} {
      dict lappend families $function [list $drive $name]
    }
  }
}
proc pin_names {master} {
  return [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
}
# The other drives of a cell's function: "larger", "smaller" or "all".
proc other_sizes {inst which} {
  global families db
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(sg13g2_.+)_([0-9]+)$} $name -> function drive]} {
    return {}
  }
  foreach word {df dll dlh lgcp dlygate tiel tieh tielo tiehi fill antenna decap} {
    if {[string first $word $function] >= 0} {
      return {}
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return {}
    }
  }
  set sizes {}
  foreach size [lsort -integer -index 0 [dict get $families $function]] {
    lassign $size other_drive other_name
    set other [$db findMaster $other_name]
    if {$other_drive == $drive || ($which eq "larger" && $other_drive < $drive)
        || ($which eq "smaller" && $other_drive > $drive)} {
      continue
    }
    if {[pin_names $other] eq [pin_names $master]} {
      lappend sizes $other
    }
  }
  return $sizes
}

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
proc setup_ws {} {
  return [sta::worst_slack_scene $::slow max]
}
proc setup_tns {} {
  return [sta::total_negative_slack_scene_cmd $::slow max]
}
proc hold_ws {} {
  return [sta::worst_slack_scene $::fast min]
}
set liberty_cells [dict create]
proc resize {inst master} {
  global liberty_cells
  set name [$master getName]
  if {![dict exists $liberty_cells $name]} {
    set cells [get_lib_cells */$name]
    if {[llength $cells] == 0} {
      utl::error FLW 972 "Path sizing: no Liberty cell $name"
    }
    dict set liberty_cells $name [lindex $cells 0]
  }
  replace_cell [get_cells [$inst getName]] [dict get $liberty_cells $name]
}

# The violating pins of one limit from report_check_types, each checked against the count of violations.
proc limit_violators {option count} {
  sta::redirect_string_begin
  report_check_types $option -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[string match "*(VIOLATED)*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  if {[llength $pins] < $count} {
    utl::error FLW 973 "Path sizing: report_check_types $option lists [llength $pins] violators for $count violations"
  }
  return [lsort -unique $pins]
}
proc electrical {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

set hold_floor [expr {min($::env(SIZE_HOLD_FLOOR_NS) * 1e-9, [hold_ws])}]
set start_ws [setup_ws]
set start_tns [setup_tns]
set start_hold [hold_ws]
lassign [electrical] start_slew start_cap
puts [format "Path sizing start: setup %.3f ns (TNS %.3f ns) at slow, hold %.3f ns at fast, %d slew and %d capacitance\
  violations" [expr {$start_ws * 1e9}] [expr {$start_tns * 1e9}] [expr {$start_hold * 1e9}] $start_slew $start_cap]

set resized [dict create]
set sizes_log [open $work/sizes.txt w]

# Tries every other size that fits ({inst which}: "larger", "smaller" or "all" sizes) for each candidate and returns the best as {inst master ws tns},
# judged by the worst setup slack and then by TNS, or {} where none gains. Each try is taken back.
proc best_size {candidates require_electrical} {
  set base_ws [setup_ws]
  set base_tns [setup_tns]
  set base_electrical [electrical]
  # Setup is read for every try; hold and the limit counts, which take a pass over the whole block, only for the
  # gaining sizes, best first, until one keeps them.
  set gains {}
  foreach candidate $candidates {
    lassign $candidate inst which
    set master [$inst getMaster]
    foreach other [other_sizes $inst $which] {
      if {![fits $inst [$other getWidth]]} {
        continue
      }
      resize $inst $other
      set ws [setup_ws]
      set tns [setup_tns]
      resize $inst $master
      if {$require_electrical} {
        if {$ws < $base_ws - 1e-12} {
          continue
        }
      } elseif {!(($ws > $base_ws + 0.5e-12 && $tns > $base_tns - 1e-12)
                  || ($ws > $base_ws - 0.1e-12 && $tns > $base_tns + 5e-12))} {
        # A size gains where the worst slack rises with TNS no worse, or TNS rises with the worst slack kept: on ECO 1
        # of the eleventh pass, sizes that gained the worst slack alone took 7 ps for 1.3 ns of TNS.
        continue
      }
      # Sorted by the worst slack in steps of 0.1 ps, then by TNS.
      lappend gains [list $inst $other $ws $tns [expr {round($ws * 1e13)}]]
    }
  }
  set gains [lsort -decreasing -integer -index 4 [lsort -decreasing -real -index 3 $gains]]
  foreach gain $gains {
    lassign $gain inst other ws tns
    set master [$inst getMaster]
    resize $inst $other
    set el [electrical]
    set hold [hold_ws]
    resize $inst $master
    if {$hold < $::hold_floor} {
      continue
    }
    if {$require_electrical} {
      if {[lindex $el 0] + [lindex $el 1] >= [lindex $base_electrical 0] + [lindex $base_electrical 1]} {
        continue
      }
    } elseif {[lindex $el 0] > [lindex $base_electrical 0] || [lindex $el 1] > [lindex $base_electrical 1]} {
      continue
    }
    return [list $inst $other $ws $tns]
  }
  return {}
}

proc take {choice reason} {
  global resized sizes_log
  lassign $choice inst master ws tns
  set old [[$inst getMaster] getName]
  if {![dict exists $resized [$inst getName]]} {
    dict set resized [$inst getName] $old
  }
  resize $inst $master
  record_width $inst
  lassign [electrical] slew cap
  puts $sizes_log [format "%s %s %s %s setup %.3f ns TNS %.3f ns slew %d cap %d" $reason [$inst getName] $old \
    [$master getName] [expr {$ws * 1e9}] [expr {$tns * 1e9}] $slew $cap]
  flush $sizes_log
}

# The candidates of one path: its drivers at every size, and the other loads of the nets that it runs through at
# smaller sizes, which take load off the path. A larger driver often has no room beside it; on ECO 1 of the eleventh
# pass the worst path's buf_1 fanout14303 had none, and drove an inv_8 of ECO 1.
proc path_candidates {path_end} {
  global block
  set drivers {}
  set on_path {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL"} {
      continue
    }
    dict set on_path [$inst getName] 1
    if {[get_property $pin direction] eq "output" && [lsearch -exact $drivers $inst] < 0} {
      lappend drivers $inst
    }
  }
  set candidates [lmap inst $drivers {list $inst all}]
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach load [$net getITerms] {
        set other [$load getInst]
        if {[$load isInputSignal] && ![dict exists $on_path [$other getName]]} {
          dict set on_path [$other getName] 1
          lappend candidates [list $other smaller]
        }
      }
    }
  }
  return $candidates
}

timed "size setup paths" {
  while {[dict size $resized] < $::env(SIZE_MAX_CELLS) && [setup_ws] < $::env(SIZE_TARGET_NS) * 1e-9} {
    # The worst path first; where nothing on it gains, the next endpoints' paths, for TNS, up to ten.
    # The paths' drivers are read before any try, since a size change frees the path objects.
    set choice {}
    set paths {}
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
        -sort_by_slack -slack_max 0] {
      lappend paths [path_candidates $path_end]
    }
    foreach candidates $paths {
      set choice [best_size $candidates 0]
      if {$choice ne ""} {
        break
      }
    }
    if {$choice eq ""} {
      break
    }
    take $choice setup
  }
}

timed "size drivers over limits" {
  foreach {option} {-max_slew -max_capacitance} {
    lassign [electrical] slew cap
    set count [expr {$option eq "-max_slew" ? $slew : $cap}]
    if {$count == 0} {
      continue
    }
    foreach pin [limit_violators $option $count] {
      if {[dict size $resized] >= $::env(SIZE_MAX_CELLS)} {
        break
      }
      set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
      if {$net eq ""} {
        continue
      }
      set drivers {}
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        if {$inst ne "NULL"} {
          lappend drivers [list $inst larger]
        }
      }
      set choice [best_size $drivers 1]
      if {$choice ne ""} {
        take $choice limit
      }
    }
  }
}

# HOLD AT INPUT PORTS
# With SIZE_HOLD_PORT_NS set, a delay cell goes on the net of each input port from which a register pin's hold at fast
# reads under that figure on the estimate, in front of the port's loads, so that only the paths from the port are
# delayed: the shortest of sg13g2_dlygate4sd1_1, 2 and 3 that reaches the figure without taking setup at slow below
# the worst slack before it or any of the port's loads below 0.05 ns. The twelfth pass put it ahead of the register's
# data pin instead, which delayed the input stage's enable paths (0.41 ns at slow from in_valid) as well, so that at 21
# of 33 pins no delay cell kept setup (runs/eco_revision_eleventh.rst). The flow's session loads both corners and
# reads these paths about 0.09 ns kinder than sign-off, which loads one: in_seq_high[30] to
# u_input_stage/beat_seq_high[30] read +0.062 ns here and -0.030 ns at sign-off (runs/eco_revision_twelfth.rst).
# These cells are added cells: they count against the ECO's 400, and the new cells alone are then legalized.
set hold_cells {}
if {[info exists ::env(SIZE_HOLD_PORT_NS)] && $::env(SIZE_HOLD_PORT_NS) ne ""} {
  timed "hold at input ports" {
    set target $::env(SIZE_HOLD_PORT_NS)
    # Each port once, with its worst endpoint; the objects are kept, since a name with brackets is a pattern.
    set ports [dict create]
    foreach path_end [find_timing_paths -path_delay min -corner fast -from [all_inputs] -group_path_count 500 \
        -endpoint_path_count 1 -slack_max $target -sort_by_slack] {
      set start [get_property $path_end startpoint]
      set endpoint [get_property $path_end endpoint]
      if {[get_property $endpoint direction] ne "input"} {
        continue
      }
      set port_name [get_full_name $start]
      if {![dict exists $ports $port_name]} {
        dict set ports $port_name [list $start $endpoint]
      }
    }
    puts "Input ports with a register pin under $target ns of hold at fast: [dict size $ports]"
    set dbu [$block getDbUnitsPerMicron]
    dict for {port_name objects} $ports {
      lassign $objects port endpoint
      # The timer gives a port's pin no net here, so the loads come from the database.
      set bterm [$block findBTerm $port_name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 977 "Path sizing: input port $port_name has no net"
      }
      set loads {}
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          set pin_name [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
          set pin [get_pins -quiet $pin_name]
          if {[llength $pin] != 1} {
            utl::error FLW 979 "Path sizing: no single pin $pin_name on the net of $port_name"
          }
          lappend loads $pin
        }
      }
      if {[llength $loads] == 0} {
        utl::error FLW 978 "Path sizing: input port $port_name has no load pin"
      }
      set hold_before [get_property $endpoint slack_min]
      set ws_before [setup_ws]
      # The cell goes beside the first load.
      set inst [sta::sta_to_db_inst [get_cells -of_objects [lindex $loads 0]]]
      lassign [$inst getLocation] x y
      set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      # The first cell that reaches the target stays; where none does, the one that gained most with setup kept.
      set kept ""
      set best ""
      foreach cell {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
        set n [llength $hold_cells]
        set added [insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
          -buffer_name $::env(ECO_PREFIX)_hold_$n -net_name $::env(ECO_PREFIX)_hold_net_$n]
        set added_name [get_full_name $added]
        set hold [get_property $endpoint slack_min]
        set load_setup [tcl::mathfunc::min {*}[lmap load $loads {get_property $load slack_max}]]
        set ok [expr {[setup_ws] >= $ws_before - 0.5e-12 && $load_setup >= 0.05 && $hold > $hold_before}]
        if {$ok && $hold >= $target} {
          set kept [list $added_name $cell $hold]
          break
        }
        if {$ok && ($best eq "" || $hold > [lindex $best 1])} {
          set best [list $cell $hold]
        }
        if {[$block findInst $added_name] eq "NULL"} {
          utl::error FLW 975 "Path sizing: the delay cell $added_name is not in the database"
        }
        remove_buffers $added_name
        if {[$block findInst $added_name] ne "NULL"} {
          utl::error FLW 976 "Path sizing: the delay cell $added_name could not be taken out"
        }
        if {!$ok && $best ne ""} {
          break
        }
      }
      if {$kept eq "" && $best ne ""} {
        set cell [lindex $best 0]
        set n [llength $hold_cells]
        set added [insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
          -buffer_name $::env(ECO_PREFIX)_hold_$n -net_name $::env(ECO_PREFIX)_hold_net_$n]
        set kept [list [get_full_name $added] $cell [get_property $endpoint slack_min]]
      }
      set endpoint_name [get_full_name $endpoint]
      if {$kept eq ""} {
        puts [format "Hold at %s from %s: %.3f ns, no delay cell kept setup" $endpoint_name $port_name $hold_before]
        continue
      }
      lassign $kept added_name cell hold
      lappend hold_cells $added_name
      puts $sizes_log [format "hold %s %s after %s (%d loads): hold at %s %.3f -> %.3f ns" $added_name $cell \
        $port_name [llength $loads] $endpoint_name $hold_before $hold]
      puts [format "Hold at %s from %s: %.3f -> %.3f ns with %s" $endpoint_name $port_name $hold_before $hold $cell]
    }
  }
  if {[llength $hold_cells] > 0} {
    timed "legalize the delay cells" {
      set new [dict create]
      foreach name $hold_cells {
        dict set new $name 1
      }
      set locked {}
      foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
          $inst setPlacementStatus LOCKED
          lappend locked $inst
        }
      }
      detailed_placement
      foreach inst $locked {
        $inst setPlacementStatus PLACED
      }
    }
  }
}
close $sizes_log

set end_ws [setup_ws]
set end_tns [setup_tns]
set end_hold [hold_ws]
lassign [electrical] end_slew end_cap
puts [format "Path sizing: %d cells resized; on the estimate setup %.3f -> %.3f ns (TNS %.3f -> %.3f ns) at slow, hold\
  %.3f -> %.3f ns at fast, slew violations %d -> %d, capacitance violations %d -> %d" [dict size $resized] \
  [expr {$start_ws * 1e9}] [expr {$end_ws * 1e9}] [expr {$start_tns * 1e9}] [expr {$end_tns * 1e9}] \
  [expr {$start_hold * 1e9}] [expr {$end_hold * 1e9}] $start_slew $end_slew $start_cap $end_cap]
puts "Path sizing: [llength $hold_cells] delay cells added for hold at input ports"
if {[dict size $resized] == 0 && [llength $hold_cells] == 0} {
  utl::error FLW 974 "Path sizing: no size gained and no delay cell added; nothing to write"
}

# ROUTING
timed "placement check" {
  check_placement
}
set touched [dict create]
dict for {name old} $resized {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name $hold_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Nets to route again: [dict size $touched]"
timed "global route end" {
  global_route -end_incremental -allow_congestion
}
if {$::env(ECO_DETOUR_RATIO) ne ""} {
  timed "direct guides" {
    direct_guides [dict keys $touched]
  }
}
# With ECO_FIX_WIRES set, the nets that are not routed again keep their wires through the detailed route and the
# antenna rounds (eco/eco_fixed_wires.tcl); eco/eco_finish.tcl releases them before fill.
if {[info exists ::env(ECO_FIX_WIRES)] && $::env(ECO_FIX_WIRES) eq "1"} {
  source $here/eco_fixed_wires.tcl
  timed "fix wires" {
    set ::fixed_wire_nets [fix_wires $block $touched]
  }
}
timed "detailed route" {
  detailed_route -output_drc $block_results/5_route_drc_eco_sized.rpt -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
    -verbose 1
  write_db $work/routed.odb
}
source $here/eco_finish.tcl
