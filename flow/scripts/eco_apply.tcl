proc timed {label body} {
  set start [clock milliseconds]
  uplevel 1 $body
  puts [format "STEP %-30s %8.1f s" $label [expr {([clock milliseconds] - $start) / 1000.0}]]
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

# The database escapes brackets and some slashes in names. The netlist and the edits use them plain.
proc plain {name} {
  return [regsub -all {\\(.)} $name {\1}]
}

proc escaped {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

set block_results $::env(ECO_RESULTS)
set work $::env(ECO_WORK)
set scripts [file dirname [file normalize [info script]]]
file mkdir $work

# ROUTED DATABASE
timed "read database" {
  foreach library $::env(ECO_LIBS) {
    read_liberty $library
  }
  read_db $::env(ECO_ODB)
  set block [ord::get_db_block]
}

set fill_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fill_masters [[$inst getMaster] getName] 1
  }
}
source $scripts/../../eco/eco_antennas.tcl

timed "antennas at the start" {
  set start_antenna_nets [lsort -unique [dict values [violating_antenna_pins $work/antenna_start.rpt]]]
  puts "Antenna nets of the block before the ECO: [llength $start_antenna_nets]"
}
# The fill masters and the start's antenna report are what a run resumed after its route takes up (eco_resume.tcl).
set handle [open $work/fill_masters.txt w]
puts $handle [join [dict keys $fill_masters] "\n"]
close $handle
if {[info exists ::env(ECO_START_FACTS)]} {
  exit
}
timed "remove fillers" {
  remove_fillers
}

# PATCH
# The database's own netlist and places go to eco_patch.py, which matches it by function against the patched
# synthesis and writes the edits.
# Fill, diodes and other cells without logic stay out of the netlist.
proc physical_masters {} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match "CORE_*" [$master getType]] && [$master getType] ne "CORE"} {
        lappend masters [$master getName]
      }
    }
  }
  return $masters
}

timed "write netlist" {
  write_verilog -remove_cells [physical_masters] $work/database.v
  set handle [open $work/locations.txt w]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    puts $handle "[plain [$inst getName]] [expr {([$box xMin] + [$box xMax]) / 2}]\
      [expr {([$box yMin] + [$box yMax]) / 2}]"
  }
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    puts $handle "port:[plain [$bterm getName]] [expr {([$box xMin] + [$box xMax]) / 2}]\
      [expr {([$box yMin] + [$box yMax]) / 2}]"
  }
  close $handle
}
timed "work out the patch" {
  set liberty_args {}
  foreach library $::env(ECO_LIBS) {
    lappend liberty_args --liberty $library
  }
  exec $::env(PYTHON_EXE) $scripts/../../eco/eco_patch.py {*}$liberty_args --database $work/database.v \
    --locations $work/locations.txt --patched $::env(ECO_NETLIST) --prefix $::env(ECO_PREFIX) \
    --work $work/patch --edits $work/edits.tcl > $work/eco_patch.log 2>@1
  puts [read [set handle [open $work/eco_patch.log]]]
  close $handle
}

# A dry run (make eco-patch) stops here and leaves the database as it was.
if {[info exists ::env(ECO_PATCH_ONLY)]} {
  exit
}

# INCREMENTAL ROUTING
# Layers and capacities as in the flow's global route.
source $scripts/fastroute.tcl
source $scripts/before_global_route.tcl
timed "global route start" {
  global_route -start_incremental -allow_congestion
}
lassign [snapshot $block] cells_before nets_before

# EDITS
set insts [dict create]
foreach inst [$block getInsts] {
  dict set insts [plain [$inst getName]] $inst
}
set nets [dict create]
foreach net [$block getNets] {
  dict set nets [plain [$net getName]] $net
}
set db [ord::get_db]

# An input port that the base leaves unread may carry no net. A new load on it then gets a net made on the port.
proc port_net {name} {
  global block nets
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
    puts "Net made on input port $name"
  }
  dict set nets $name $net
}

proc find {table name} {
  if {![dict exists $table $name]} {
    utl::error FLW 950 "ECO edit names $name, which the database does not hold"
  }
  return [dict get $table $name]
}

proc place_at {inst x y} {
  set box [[$inst getMaster] getWidth]
  $inst setLocation [expr {$x - $box / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

set handle [open $work/edits.tcl]
set edits [split [string trim [read $handle]] "\n"]
close $handle
set ties 0
set stale {}
timed "edit netlist" {
  foreach edit $edits {
    set arguments [lassign $edit operation]
    switch $operation {
      cell {
        lassign $arguments name master x y
        set inst [odb::dbInst_create $block [$db findMaster $master] [escaped $name]]
        place_at $inst $x $y
        dict set insts $name $inst
      }
      net {
        set name [lindex $arguments 0]
        dict set nets $name [odb::dbNet_create $block $name]
      }
      connect {
        lassign $arguments name pin net_name
        if {![dict exists $nets $net_name]} {
          port_net $net_name
        }
        set iterm [[find $insts $name] findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
          lappend stale [$iterm getNet]
          $iterm disconnect
        }
        $iterm connect [find $nets $net_name]
      }
      tie {
        lassign $arguments index value x y
        set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
        set tie [odb::dbInst_create $block [$db findMaster $master] "$::env(ECO_PREFIX)_tie_$index"]
        place_at $tie $x $y
        set net [odb::dbNet_create $block "$::env(ECO_PREFIX)_tie_net_$index"]
        [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
        dict set nets "$::env(ECO_PREFIX)_tie_net_$index" $net
        incr ties
      }
      remove {
        set inst [find $insts [lindex $arguments 0]]
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend stale [$iterm getNet]
          }
        }
        odb::dbInst_destroy $inst
      }
      default {
        utl::error FLW 951 "Unknown ECO edit: $edit"
      }
    }
  }

  # Nets left with no pin at all go with their wires.
  set dropped 0
  foreach net [lsort -unique $stale] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      incr dropped
    }
  }
  puts "Nets left without pins and removed: $dropped"
  global_connect
}

# TIMING OF THE NEW LOGIC
# The ECO's own cells are sized for setup on the placement estimate, with every cell and net of the start database
# held as it is. The patch builder has buffered the new nets already. Buffering and pin swaps are left out, since
# they disconnect pins from nets of the start database, which the resizer refuses on a held net (ODB-0372). The
# constraints are the functional mode's, as in make eco-report.
# With ECO_REPAIR_SPEF naming the start database's extraction, every net that the ECO leaves as it was reads that
# extraction, at sign-off's slow-corner scale, and only the nets that it changes or creates read the estimate: on the
# placement estimate alone the start's own paths read up to 0.5 ns worse than extracted and hid the ECO's paths.
proc changed_nets {} {
  set names [dict create]
  foreach inst [$::block getInsts] {
    if {![dict exists $::cells_before [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set names [$net getName] 1
        }
      }
    }
  }
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::nets_before $name]} {
      dict set names $name 1
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {[lsort $pins] ne [dict get $::nets_before $name]} {
      dict set names $name 1
    }
  }
  return [dict keys $names]
}

# ECO_ESTIMATE_CAP_FACTOR scales the estimate's wire capacitance of the new and changed nets on top of sign-off's 1.12:
# routed, ECO 1's own nets read about 13% over their placement estimate (runs/eco_revision_tenth.rst).
proc read_timing {} {
  set ::clock_tree_built 1
  read_sdc $::env(ECO_TIMING_SDC)
  set_propagated_clock [all_clocks]
  set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {1.80E-04 * 1.12 * $::env(ECO_ESTIMATE_CAP_FACTOR)}]
  set_wire_rc -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * 1.12}]
  estimate_parasitics -placement
  if {[info exists ::env(ECO_REPAIR_SPEF)] && $::env(ECO_REPAIR_SPEF) ne ""} {
    set changed [changed_nets]
    set handle [open $::work/estimated_nets.txt w]
    puts $handle [join $changed "\n"]
    close $handle
    exec $::env(PYTHON_EXE) $::scripts/../../eco/spef_without.py --spef $::env(ECO_REPAIR_SPEF) \
      --nets $::work/estimated_nets.txt --scale 1.12 --out $::work/unchanged_slow.spef >@ stdout 2>@ stderr
    read_spef $::work/unchanged_slow.spef
    puts "Parasitics: extraction of the start for unchanged nets, placement estimate for [llength $changed] nets"
  }
}

# STATE REGISTERS
# ECO_STATE_REGISTERS names a file of the state registers that synthesis recodes (eco/fsm_registers.py, one
# u_mask_align.u_parser.state_q to a line). No buffer of the steps below goes on such a register's output: sign-off's
# rtl check pairs a recoded state register with the RTL's, and on the twelfth pass's revision it paired none of
# u_mask_align.u_parser.state_q once a buffer had taken two of state_q[0]'s loads, and found 402 registers differing
# downstream; without that one buffer it passed (runs/eco_revision_twelfth.rst).
set ::state_registers {}
if {[info exists ::env(ECO_STATE_REGISTERS)] && $::env(ECO_STATE_REGISTERS) ne ""} {
  set handle [open $::env(ECO_STATE_REGISTERS)]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] ne ""} {
      lappend ::state_registers [string trim $line]
    }
  }
  close $handle
  if {[llength $::state_registers] == 0} {
    utl::error FLW 957 "No state register in $::env(ECO_STATE_REGISTERS)"
  }
  puts "State registers kept free of buffers: [join $::state_registers {, }]"
}
proc state_register {inst} {
  if {![[$inst getMaster] isSequential]} {
    return 0
  }
  set name [string map {/ . \\ {}} [$inst getName]]
  foreach register $::state_registers {
    if {[string first "$register\[" $name] == 0 || [string first "$register\$" $name] == 0} {
      return 1
    }
  }
  return 0
}

# NEW LOADS ON START NETS
# A net of the start database that the ECO gives new loads keeps its old loads on its driver, and the new ones go
# behind a buffer of their own (ECO_ISOLATE_BUFFER) beside the driver, where the driver is a cell of the start whose
# slack at slow on the estimate is under ECO_ISOLATE_SLACK ns and a new load lies over ECO_ISOLATE_MIN_UM from it
# (Manhattan distance). Routed, ECO 1 of the weak-driver step on the release read -0.45 and -0.39 ns on paths of the
# start that it had changed only by such a load: u_mask_align/skid_valid_q went from 0.02 to 0.17 pF, and a reset
# buffer of engine 2 took loads of the aligner (runs/eco_revision_eleventh.rst). Clock nets are left alone, since new
# registers join the tree's leaves.
# Returns the number of start nets whose new loads it put behind a buffer in this call. ::isolated holds every such
# net of the run, so that a second call leaves them alone and numbers its buffers on.
set ::isolated [dict create]
proc isolate_new_loads {} {
  set before_count [dict size $::isolated]
  read_timing
  set dbu [$::block getDbUnitsPerMicron]
  set reach [expr {$::env(ECO_ISOLATE_MIN_UM) * $dbu}]
  foreach pin [get_pins -hierarchical * -filter "direction==output"] {
    set slack [get_property $pin slack_max]
    # Start nets with new far loads and up to 1 ns over the threshold are logged and left as they are.
    if {$slack eq "" || $slack eq "INF" || $slack >= $::env(ECO_ISOLATE_SLACK) + 1.0} {
      continue
    }
    set driver [sta::sta_to_db_pin $pin]
    if {$driver eq "NULL" || $driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    set net [$driver getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $::isolated [$net getName]]
        || ![dict exists $::cells_before [$inst getName]] || [[$inst getMaster] isBlock]
        || ![dict exists $::nets_before [$net getName]] || [state_register $inst]} {
      continue
    }
    set before [dict get $::nets_before [$net getName]]
    set clock 0
    set new_loads [dict create]
    lassign [$driver getAvgXY] found dx dy
    if {!$found} {
      lassign [$inst getLocation] dx dy
    }
    set far 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock 1
      }
      if {$iterm eq $driver} {
        continue
      }
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[lsearch -exact $before $name] >= 0} {
        continue
      }
      dict set new_loads $name 1
      lassign [$iterm getAvgXY] found lx ly
      if {!$found} {
        lassign [[$iterm getInst] getLocation] lx ly
      }
      if {abs($lx - $dx) + abs($ly - $dy) > $reach} {
        set far 1
      }
    }
    if {$clock || !$far || ![dict size $new_loads]} {
      continue
    }
    if {$slack >= $::env(ECO_ISOLATE_SLACK)} {
      puts "New loads on start net [$net getName] left on its driver: [dict size $new_loads] of\
        [llength [$net getITerms]] pins, driver [get_full_name $pin] ([[$inst getMaster] getName]), slack $slack ns"
      continue
    }
    set load_pins {}
    foreach load [get_pins -of_objects [get_nets -of_objects $pin]] {
      set iterm [sta::sta_to_db_pin $load]
      if {$iterm ne "NULL" && $iterm ne ""
          && [dict exists $new_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} {
        lappend load_pins $load
      }
    }
    if {[llength $load_pins] != [dict size $new_loads]} {
      utl::error FLW 953 "New loads of [$net getName]: [dict size $new_loads] in the database,\
        [llength $load_pins] found in timing"
    }
    set count [dict size $::isolated]
    puts "New loads on start net [$net getName] behind a buffer: [llength $load_pins] of\
      [llength [$net getITerms]] pins, driver [get_full_name $pin] ([[$inst getMaster] getName]), slack $slack ns"
    dict set ::isolated [$net getName] 1
    insert_buffer -buffer_cell $::env(ECO_ISOLATE_BUFFER) -load_pins $load_pins \
      -location [list [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}]] \
      -buffer_name $::env(ECO_PREFIX)_isolate_buffer_$count -net_name $::env(ECO_PREFIX)_isolate_net_$count
  }
  return [expr {[dict size $::isolated] - $before_count}]
}

if {$::env(ECO_REPAIR) && [info exists ::env(ECO_ISOLATE_SLACK)] && $::env(ECO_ISOLATE_SLACK) ne ""} {
  timed "new loads on start nets" {
    isolate_new_loads
    puts "Start nets whose new loads went behind a buffer: [dict size $::isolated]"
  }
}

# WEAK NEW DRIVERS
# With ECO_NEW_WEAK_SLEW set, each driver of a changed or new net that lies on a failing path with a slew at slow over
# that figure gets a buffer (ECO_NEW_WEAK_BUFFER) beside it that takes over its loads. On the release the worst ECO 1
# path ran through a new nand2 of size 2, the kit's largest, driving 0.26 pF with 1.24 ns of delay. With
# ECO_NEW_LIMIT_SLEW set, so does each such driver, a register too, whose slew at slow is over that figure on any path:
# sign-off's run on the revision found 41 pins over the slew limit (4.04 ns at eco_both_cell_30, behind a base nor4
# reused in place far from its new loads) and 24 over the capacitance limit (350 fF on a base register's output that
# the ECO gave new loads), none of them on a failing path.
if {$::env(ECO_REPAIR) && [info exists ::env(ECO_NEW_WEAK_SLEW)] && $::env(ECO_NEW_WEAK_SLEW) ne ""} {
  timed "weak new drivers" {
    read_timing
    puts "Setup before the weak new drivers: [sta::format_time [sta::worst_slack_cmd max] 3] ns"
    set changed [dict create]
    foreach name [changed_nets] {
      dict set changed $name 1
    }
    set limit_slew ""
    if {[info exists ::env(ECO_NEW_LIMIT_SLEW)] && $::env(ECO_NEW_LIMIT_SLEW) ne ""} {
      set limit_slew $::env(ECO_NEW_LIMIT_SLEW)
    }
    set drivers {}
    foreach pin [get_pins -hierarchical * -filter "direction==output"] {
      set slack [get_property $pin slack_max]
      set slew [get_property $pin slew_max]
      if {$slew eq ""} {
        continue
      }
      set weak [expr {$slack ne "" && $slack < 0 && $slew > $::env(ECO_NEW_WEAK_SLEW)}]
      set near_limit [expr {$limit_slew ne "" && $slew > $limit_slew}]
      if {!$weak && !$near_limit} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[[$inst getMaster] isBlock] || ($weak && !$near_limit && [[$inst getMaster] isSequential])
          || [state_register $inst]} {
        continue
      }
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![dict exists $changed [[$iterm getNet] getName]]} {
        continue
      }
      lappend drivers [list $pin $inst $slew $slack]
    }
    set count 0
    foreach driver $drivers {
      lassign $driver pin inst slew slack
      puts "Weak new driver [get_full_name $pin] ([[$inst getMaster] getName]): slew $slew ns, slack $slack ns"
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $::env(ECO_NEW_WEAK_BUFFER) -net [get_nets -of_objects $pin] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name $::env(ECO_PREFIX)_weak_buffer_$count -net_name $::env(ECO_PREFIX)_weak_net_$count
      incr count
    }
    puts "Weak new drivers buffered: $count"
  }
}

proc repair_new_logic {label} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::cells_before [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$::block getNets] {
    if {[dict exists $::nets_before [$net getName]]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  read_timing
  puts "Setup before the repair of the new logic ($label): [sta::format_time [sta::worst_slack_cmd max] 3] ns"
  repair_timing -setup -skip_gate_cloning -skip_buffer_removal -skip_buffering -skip_pin_swap -skip_last_gasp \
    -repair_tns 100
  puts "Setup after it: [sta::format_time [sta::worst_slack_cmd max] 3] ns"
  foreach object $held {
    $object setDoNotTouch 0
  }
}

if {$::env(ECO_REPAIR)} {
  timed "repair new logic" {
    repair_new_logic placed
  }
}

# CHECK OF THE EDITED NETLIST
# The edited database is matched against the patched synthesis once more, before any routing time is spent.
timed "check edited netlist" {
  write_verilog -remove_cells [physical_masters] $work/edited.v
  exec $::env(PYTHON_EXE) $scripts/../../eco/eco_patch.py {*}$liberty_args --database $work/edited.v \
    --locations $work/locations.txt --patched $::env(ECO_NETLIST) --prefix check --work $work/check \
    --edits $work/check_edits.tcl > $work/check.log 2>@1
  set handle [open $work/check.log]
  set report [read $handle]
  close $handle
  puts $report
  if {![regexp {cells added 0 \(0 ties\), removed 0, register pins rewired 0} $report]} {
    utl::error FLW 952 "The edited database still differs from the patched netlist ($work/check.log)"
  }
}

# LEGALIZE THE NEW CELLS
# Unchanged cells are locked, so that only new cells move. Locked cells go back to PLACED afterwards.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]]} {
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

# With ECO_REPAIR_AFTER_PLACE set, the new logic is sized again on its legal places, and placed again. On the release
# the legalization of ECO 1's cells took its setup on the estimate from -0.705 to -1.122 ns.
if {$::env(ECO_REPAIR) && [info exists ::env(ECO_REPAIR_AFTER_PLACE)] && $::env(ECO_REPAIR_AFTER_PLACE) ne ""} {
  timed "repair new logic, legal" {
    repair_new_logic legal
    foreach inst $locked {
      $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement
  }
}

# NEW LOADS ON START NETS, ON LEGAL PLACES
# With ECO_ISOLATE_LEGAL set, the new-load step runs once more on the legal places, and its new buffers are legalized
# with every other cell locked. The first call judges distance where the new cells were first put: on the twelfth
# pass's ECO 1, eco_1_cell_19 stood 29 um from the base nand2_2 u_mask_align/_15519_ then (the estimate read -0.066 ns
# there), legalization put it 65 um away, and routed, its net went from 0.066 to 0.126 pF and the path through it
# read -0.279 ns at sign-off (runs/eco_revision_twelfth.rst).
if {$::env(ECO_REPAIR) && [info exists ::env(ECO_ISOLATE_SLACK)] && $::env(ECO_ISOLATE_SLACK) ne ""
    && [info exists ::env(ECO_ISOLATE_LEGAL)] && $::env(ECO_ISOLATE_LEGAL) ne ""} {
  timed "new loads on start nets, legal" {
    set more [isolate_new_loads]
    puts "Start nets whose new loads went behind a buffer on the legal places: $more"
    if {$more > 0} {
      set held {}
      foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"
            && ![string match "$::env(ECO_PREFIX)_isolate_buffer_*" [$inst getName]]} {
          $inst setPlacementStatus LOCKED
          lappend held $inst
        }
      }
      detailed_placement
      foreach inst $held {
        $inst setPlacementStatus PLACED
      }
      check_placement
    }
  }
}

# PLACED TIMING
# A dry run to the placed edits (make eco-placed) reads setup at slow on the placement estimate, with the wire
# capacitance scaled as sign-off scales its extraction, and stops there.
if {[info exists ::env(ECO_PLACED_TIMING)]} {
  read_timing
  puts "PLACED setup"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_checks -path_delay max -format end -group_path_count 20
  report_checks -path_delay max -fields {slew cap fanout}
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  exit
}

# CHANGES
lassign [snapshot $block] cells_after nets_after
set added {}
set moved {}
dict for {name cell} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend added $name
  } elseif {[lrange [dict get $cells_before $name] 1 2] ne [lrange $cell 1 2]} {
    lappend moved $name
  }
}
set removed {}
foreach name [dict keys $cells_before] {
  if {![dict exists $cells_after $name]} {
    lappend removed $name
  }
}
puts "ECO cells: [llength $added] added, [llength $moved] moved, [llength $removed] removed,\
  [expr {[llength $added] + [llength $moved]}] added or moved"

# The revision's sign-off configuration excepts exactly these from its [frozen] table (eco/frozen_except.py).
set handle [open $block_results/eco_changes.txt w]
foreach name $removed {
  puts $handle "removed [plain $name] [lindex [dict get $cells_before $name] 0]"
}
foreach name $added {
  puts $handle "added [plain $name] [lindex [dict get $cells_after $name] 0]"
}
foreach name $moved {
  puts $handle "moved [plain $name] [lindex [dict get $cells_after $name] 0]"
}
close $handle

# STALE WIRES
# Every net whose pins changed, or that reaches a new cell, is routed again.
set touched [dict create]
foreach name $added {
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

source $scripts/direct_guides.tcl

# ROUTING
timed "global route end" {
  global_route -end_incremental -allow_congestion
}
if {$::env(ECO_DETOUR_RATIO) ne ""} {
  timed "direct guides" {
    direct_guides [dict keys $touched]
  }
}
# A dry run to the guides (make eco-guides) stops here.
if {[info exists ::env(ECO_GUIDES_ONLY)]} {
  exit
}
# The database with its guides, and the nets to route, as the router takes them.
timed "write guided database" {
  write_db $work/guided.odb
  set handle [open $work/touched_nets.txt w]
  puts $handle [join [lsort [dict keys $touched]] "\n"]
  close $handle
}
timed "detailed route" {
  detailed_route -output_drc $block_results/5_route_drc_eco.rpt -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
    -verbose 1
  write_db $work/routed.odb
}

source $scripts/../../eco/eco_finish.tcl
