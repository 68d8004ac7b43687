# BAND TAPS
# core_clk gets a trunk up the spine and one tap for every band and side, and every sink joins the tap of the
# region it sits in, so that no clock net has to go round a wall. The tree builder then builds below the taps only.
source [file join [file dirname [info script]] clock_bands.tcl]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# SINKS BY REGION
set clock_net [[$block findBTerm core_clk] getNet]
set sinks [dict create]
set clock_iterms {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lappend clock_iterms $iterm
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] x y
  }

  # The tree builder moves a clock gate to the middle of its registers, so the gate joins a tap there. Gates get
  # taps of their own, since their registers end a gate and a subtree later than the tap's own registers.
  set inst [$iterm getInst]
  set group registers
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    set group gates
    set xs {}
    set ys {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lassign [$load getAvgXY] ok load_x load_y
        lappend xs $load_x
        lappend ys $load_y
      }
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  }
  dict lappend sinks [list {*}[::clock_region $x $y] $group] $iterm
}

# Gated nets need their own entry in the tree builder's list, and ctrl_clk keeps the tree it had.
set tree_nets {}
foreach clock {core_clk ctrl_clk} {
  set net [[$block findBTerm $clock] getNet]
  if {$clock eq "ctrl_clk"} {
    lappend tree_nets [$net getName]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
}

# TRUNK
# Buffers at most 300 um apart along an L, upright leg first, so that cell delay rather than wire sets the delay
# of every path. The last one stands at the far end. Returns the last buffer's output net.
set spacing [expr {300 * $units}]

proc clock_buffer {name input_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $output
}

proc trunk_chain {name input_net from to spacing {stages 0}} {
  lassign $from x0 y0
  lassign $to x1 y1
  set upright [expr {abs($y1 - $y0)}]
  set length [expr {$upright + abs($x1 - $x0)}]
  if {$stages == 0} {
    set stages [expr {max(1, int(ceil(double($length) / $spacing)))}]
  }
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
    set net [clock_buffer [expr {$stage == $stages ? $name : "${name}_$stage"}] $net $x $y]
  }
  return $net
}

# The trunk runs along the south edge from the clock pin to the spine's middle and up to the middle of the tap
# heights. From there a branch with the same number of buffers runs to each band's node.
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [$core yMin]]
set trunk_x [expr {($::spine_left + $::spine_right) / 2}]
set foot [list $trunk_x [$core yMin]]
set heights [lmap band $::bands {lindex $band 1}]
set center [list $trunk_x [expr {([tcl::mathfunc::min {*}$heights] + [tcl::mathfunc::max {*}$heights]) / 2}]]

foreach iterm $clock_iterms {
  $iterm disconnect
}
set root_net [clock_buffer clock_trunk_root $clock_net {*}$port]
set foot_net [trunk_chain clock_trunk_foot $root_net $port $foot $spacing]
set center_net [trunk_chain clock_trunk $foot_net $foot $center $spacing]

set branch_stages 1
foreach height $heights {
  set branch_stages [expr {max($branch_stages, int(ceil(abs(double($height) - [lindex $center 1]) / $spacing)))}]
}
set nodes [dict create]
foreach band $::bands {
  lassign $band name height
  dict set nodes $name [trunk_chain clock_trunk_$name $center_net $center [list $trunk_x $height] $spacing \
    $branch_stages]
}

# TAPS
# Each tap stands at its band's end of the spine. Every tap is reached through the same number of buffers from its
# node, so that the spine's own taps do not run ahead of the side taps by a stage.
set edge [expr {10 * $units}]
set tap_points [dict create west [expr {$::spine_left + $edge}] spine $trunk_x east [expr {$::spine_right - $edge}]]
set tap_stages [expr {int(ceil(double(max($trunk_x - $::spine_left, $::spine_right - $trunk_x)) / $spacing))}]

set ::band_taps {}
set moved 0
foreach band $::bands {
  lassign $band name height
  set band_index [lsearch -index 0 $::bands $name]
  foreach side {west spine east} {
    foreach group {registers gates} {
      set region [list $side $band_index $group]
      if {![dict exists $sinks $region]} {
        continue
      }
      set tap_name clock_band_${name}_$side[expr {$group eq "gates" ? "_gates" : ""}]
      set net [trunk_chain $tap_name [dict get $nodes $name] [list $trunk_x $height] \
        [list [dict get $tap_points $side] $height] $spacing $tap_stages]
      foreach iterm [dict get $sinks $region] {
        $iterm connect $net
        incr moved
      }
      lappend ::band_taps $tap_name
      lappend tree_nets [$net getName]
      puts [format "Tap %-28s %5d sinks" $tap_name [llength [dict get $sinks $region]]]
    }
  }
}
if {$moved != [llength $clock_iterms]} {
  utl::error FLW 960 "Band taps took $moved of [llength $clock_iterms] core_clk sinks"
}

# TREE BUILDER
# Without the list the builder would buffer the trunk again. With it, a gated net gets a tree only if it is listed.
set arguments $::env(CTS_ARGS)
lappend arguments -clk_nets [join $tree_nets " "]
set ::env(CTS_ARGS) $arguments
puts "Band taps: [llength $::band_taps] taps, $moved sinks, [llength $tree_nets] nets for the tree builder"
