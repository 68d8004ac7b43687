# BUFFERS BEHIND A WALL
# The tree builder moves a buffer that it aims at a macro to the nearest free row, which can lie on the far side of
# a wall from everything that the buffer drives. Such a buffer goes back to the edge of the band that holds all the
# registers below it, before anything is timed.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc leaf_regions {inst} {
  set regions [dict create]
  foreach iterm [net_loads [output_net $inst]] {
    set load [$iterm getInst]
    if {[is_clock_buffer $load] && [output_net $load] ne "NULL"} {
      foreach region [leaf_regions $load] {
        dict set regions $region 1
      }
    } else {
      lassign [$iterm getAvgXY] ok x y
      dict set regions [::clock_region $x $y] 1
    }
  }
  return [dict keys $regions]
}

set relocated 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [output_net $inst] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign [::clock_region $x $y] side band
  set regions [leaf_regions $inst]
  if {$side eq "spine" || [llength $regions] != 1} {
    continue
  }
  lassign [lindex $regions 0] leaf_side leaf_band
  if {$leaf_side ne $side || $leaf_band == $band} {
    continue
  }
  lassign [lindex $::band_gaps $leaf_band] low high
  set margin [expr {10 * $units}]
  $inst setLocation $x [expr {$leaf_band < $band ? $high - $margin - [[$inst getMaster] getHeight] : $low + $margin}]
  incr relocated
}
puts "Clock buffers moved back across a wall to their registers: $relocated"

# BAND TAP BALANCE
# The taps' subtrees differ in depth with their sink counts. Each tap whose registers' arrival window is centred
# early gets delay cells ahead of it, one a round, until every window's centre lies within 0.05 ns of the latest.
# A tap that drives only clock gates is judged by the registers behind them, and does not set the latest. The
# cells' delays start from the slow Liberty at a light load and are then taken from the timer.
set delay_cells [dict create sg13g2_dlygate4sd3_1 0.65 sg13g2_dlygate4sd1_1 0.30 sg13g2_buf_2 0.12]
set tolerance 0.05
set added [dict create]

proc gated_arrivals {net} {
  set arrivals {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[is_clock_buffer $inst] && [output_net $inst] ne "NULL"} {
      lappend arrivals {*}[gated_arrivals [output_net $inst]]
    } elseif {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      lappend arrivals {*}[sink_arrivals [[$inst findITerm GCLK] getNet]]
    }
  }
  return $arrivals
}

proc tap_window {tap} {
  set net [output_net [[ord::get_db_block] findInst $tap]]
  set gates_only 0
  set arrivals [sink_arrivals $net]
  if {![llength $arrivals]} {
    set gates_only 1
    set arrivals [gated_arrivals $net]
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  return [list $low $high [expr {($low + $high) / 2}] $gates_only]
}

for {set round 1} {$round <= 8} {incr round} {
  estimate_parasitics -placement

  dict for {name cell} $added {
    set inst [$block findInst $name]
    set delay [expr {[pin_arrival [$inst findITerm X]] - [pin_arrival [$inst findITerm A]]}]
    dict set delay_cells [[$inst getMaster] getName] $delay
  }

  set windows [dict create]
  set free_centres {}
  foreach tap $::band_taps {
    set window [tap_window $tap]
    dict set windows $tap $window
    if {![lindex $window 3]} {
      lappend free_centres [lindex $window 2]
    }
  }
  set centres [lmap {tap window} $windows {lindex $window 2}]
  set latest [tcl::mathfunc::max {*}$free_centres]
  set lows [lmap {tap window} $windows {lindex $window 0}]
  set highs [lmap {tap window} $windows {lindex $window 1}]
  puts [format "Band taps, round %d: centres %.3f to %.3f ns, registers %.3f to %.3f ns" $round \
    [tcl::mathfunc::min {*}$centres] [tcl::mathfunc::max {*}$centres] [tcl::mathfunc::min {*}$lows] \
    [tcl::mathfunc::max {*}$highs]]

  set inserted 0
  dict for {tap window} $windows {
    set gap [expr {$latest - [lindex $window 2]}]
    if {$gap < $tolerance} {
      continue
    }
    set master ""
    dict for {name delay} $delay_cells {
      if {$delay <= $gap + $tolerance / 2 && ($master eq "" || $delay > [dict get $delay_cells $master])} {
        set master $name
      }
    }
    if {$master eq ""} {
      continue
    }
    set tap_inst [$block findInst $tap]
    set input [$tap_inst findITerm A]
    set upstream [$input getNet]
    set name "${tap}_delay_[dict size $added]"
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set delayed [odb::dbNet_create $block "${name}_net"]
    $delayed setSigType CLOCK
    $input disconnect
    [$cell findITerm A] connect $upstream
    [$cell findITerm X] connect $delayed
    $input connect $delayed
    lassign [$tap_inst getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    dict set added $name $tap
    incr inserted
  }
  if {!$inserted} {
    break
  }
}
puts "Band taps: [dict size $added] delay cells ahead of the early taps"
dict for {tap window} $windows {
  puts [format "  %-22s registers %.3f to %.3f ns%s" $tap {*}[lrange $window 0 1] \
    [expr {[lindex $window 3] ? " behind its gates" : ""}]]
}
