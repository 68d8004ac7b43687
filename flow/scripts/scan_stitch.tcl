# SCAN CHAINS
# Seven chains on core_clk and one on ctrl_clk, stitched by location. The script first takes every scan input off
# its net, so an ECO can run it again on a routed database after adding flops.
set block [ord::get_db_block]
set core [$block getCoreArea]
set band_height [expr {40 * [$block getDbUnitsPerMicron]}]
set core_chains 7

# Follow a clock pin back through gates, buffers and inverters to the clock port.
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# SCAN FLOPS BY CLOCK
set flops [dict create core_clk {} ctrl_clk {}]
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {![[$inst getMaster] isSequential] || $scan_data eq "NULL"} {
    continue
  }
  set clock [scan_clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $clock]} {
    utl::error FLW 940 "Scan flop [$inst getName] is clocked from '$clock', not from core_clk or ctrl_clk"
  }
  $scan_data disconnect
  dict lappend flops $clock $inst
}

# ORDER BY LOCATION
# Bands of 40 um from south to north, walked west to east and back, so each link is short and each chain covers a
# few neighbouring bands.
proc scan_order {insts core band_height} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {($y - [$core yMin]) / $band_height}]
    set along [expr {$band % 2 == 0 ? $x - [$core xMin] : [$core xMax] - $x}]
    lappend keyed [list [expr {wide($band) * 100000000 + $along}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}

# SYNCHRONIZERS
# A synchronizer's first stage links straight to its second stage, whose functional input it already drives, and
# no chain ends on it. Anything else on its output would load the metastable node.
proc scan_keep_synchronizers {ordered} {
  set second_of [dict create]
  foreach inst $ordered {
    if {![string match "*stage1_q*" [$inst getName]]} {
      continue
    }
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] isSequential]} {
        dict set second_of [$inst getName] [$load getInst]
      }
    }
    if {![dict exists $second_of [$inst getName]]} {
      utl::error FLW 941 "Synchronizer first stage [$inst getName] drives no flop"
    }
  }
  set seconds [dict values $second_of]
  set result {}
  foreach inst $ordered {
    if {$inst in $seconds} {
      continue
    }
    lappend result $inst
    if {[dict exists $second_of [$inst getName]]} {
      lappend result [dict get $second_of [$inst getName]]
    }
  }
  return $result
}

# SPLIT INTO CHAINS
# Equal lengths, with each cut moved past a synchronizer's first stage.
proc scan_split {ordered count} {
  set total [llength $ordered]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {($chain + 1) * $total / $count}]
    while {$end < $total && [string match "*stage1_q*" [[lindex $ordered [expr {$end - 1}]] getName]]} {
      incr end
    }
    lappend chains [lrange $ordered $start [expr {$end - 1}]]
    set start $end
  }
  return $chains
}

set chains [scan_split [scan_keep_synchronizers [scan_order [dict get $flops core_clk] $core $band_height]] \
  $core_chains]
lappend chains [scan_keep_synchronizers [scan_order [dict get $flops ctrl_clk] $core $band_height]]

# STITCH
# Each chain ends in a buffer that drives its scan_out port, so the port's load stays off the last flop. The RTL
# ties the scan outputs low, and those tie cells go.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]
  set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
  set scan_out_port [$block findBTerm "scan_out\[$index\]"]
  set scan_out [$scan_out_port getNet]

  set buffer_name "scan_out_buffer_$index"
  set buffer [$block findInst $buffer_name]
  foreach iterm [$scan_out getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $buffer} {
      continue
    }
    $iterm disconnect
    if {[string match "sg13g2_tie*" [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {$buffer eq "NULL"} {
    set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
    set x [expr {max([$core xMin], min([$core xMax], [[$scan_out_port getBBox] xMin]))}]
    $buffer setLocation $x [$core yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $scan_out
  }

  # The port reaches the chain through a buffer of its own, as every switching port must.
  set in_buffer_name "scan_in_buffer_$index"
  set in_buffer [$block findInst $in_buffer_name]
  if {$in_buffer eq "NULL"} {
    set in_buffer [odb::dbInst_create $block $buffer_master $in_buffer_name]
    set scan_in_port [$block findBTerm "scan_in\[$index\]"]
    set x [expr {max([$core xMin], min([$core xMax], [[$scan_in_port getBBox] xMin]))}]
    $in_buffer setLocation $x [$core yMin]
    $in_buffer setPlacementStatus PLACED
    [$in_buffer findITerm A] connect $scan_in
    [$in_buffer findITerm X] connect [odb::dbNet_create $block "scan_in_buffered_$index"]
  }
  foreach iterm [$scan_in getITerms] {
    if {[$iterm getInst] ne $in_buffer} {
      $iterm disconnect
    }
  }

  set previous [[$in_buffer findITerm X] getNet]
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous [$output getNet]
  }
  set buffer_input [$buffer findITerm A]
  $buffer_input disconnect
  $buffer_input connect $previous

  set last [lindex $chain end]
  puts [format "Scan chain %d: %5d flops, scan_in\[%d\] to scan_out\[%d\], last %s" $index [llength $chain] \
    $index $index [$last getName]]
}
global_connect
