# GEOMETRY FROM THE MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

proc macro_box {macros pattern} {
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  utl::error FLW 920 "No macro matches $pattern"
}

set spine_left [[macro_box $macros "u_key_store?u_ram_k1_lo?u_macro"] xMax]
set spine_right [[macro_box $macros "u_key_store?u_ram_k1_hi?u_macro"] xMin]
set spine_middle [expr {($spine_left + $spine_right) / 2}]
set band_b_bottom [[macro_box $macros "u_copy_buffer?u_ram_b0_lo?u_macro"] yMax]
set band_b_top [[macro_box $macros "u_copy_buffer?u_ram_b1_lo?u_macro"] yMin]
set band_c_bottom [[macro_box $macros "u_packet_buffer?u_ram_b0_lo?u_macro"] yMax]
set band_c_top [[macro_box $macros "u_packet_buffer?u_ram_b1_lo?u_macro"] yMin]

# Flattened names keep the escapes of generate blocks, as in gen_engine\[0\].u_engine. A unit that synthesis kept as a
# module continues with a slash, the rest with a dot.
proc instances_under {block prefix} {
  set found {}
  set length [string length $prefix]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string equal -length $length $prefix $name] && [string index $name $length] in {. /}
        && ![[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

# CAPTURE REGISTERS
# Each A_DOUT bit goes straight into its flop, with about 1 ns left at the slow corner, so every capture flop is
# fixed at its own pin. The pins stand 11.24 um apart and a scan flop is 16.8 um wide, so the flops alternate between
# the two rows next to the pin edge.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# The rows nearest the pin edge that run the full width of the macro, nearest first.
proc rows_beside {block macro count} {
  set box [$macro getBBox]
  set found {}
  foreach row [$block getRows] {
    set span [$row getBBox]
    if {[$span xMin] > [$box xMin] || [$span xMax] < [$box xMax]} {
      continue
    }
    if {[$macro getOrient] eq "MX" && [$span yMin] >= [$box yMax]} {
      lappend found [list [expr {[$span yMin] - [$box yMax]}] $row]
    } elseif {[$macro getOrient] ne "MX" && [$span yMax] <= [$box yMin]} {
      lappend found [list [expr {[$box yMin] - [$span yMax]}] $row]
    }
  }
  return [lmap pair [lrange [lsort -integer -index 0 $found] 0 [expr {$count - 1}]] {lindex $pair 1}]
}

set fixed 0
foreach macro $macros {
  set rows [rows_beside $block $macro 2]
  foreach iterm [$macro getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regexp {^A_DOUT\[(\d+)\]$} $name -> bit] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {$flop eq $macro || ![[$flop getMaster] isSequential]} {
        continue
      }
      set pin_box [$iterm getBBox]
      set row [lindex $rows [expr {$bit % 2}]]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$flop getMaster] getWidth] / 2}]
      set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_width) * $site_width}]
      $flop setOrient [$row getOrient]
      $flop setLocation $x [[$row getBBox] yMin]
      $flop setPlacementStatus FIRM
      incr fixed
    }
  }
}
puts "Capture flops fixed at their pins: $fixed"

# The regions below keep five rows clear of each pin edge: two of capture flops, and three for the tie cells of the
# other SRAM inputs and the pin escape.
set capture_depth [expr {5 * $row_height}]
set dbu [$block getDbUnitsPerMicron]

# REGION DENSITIES
# Every cell of a unit is a member of its region, since synthesis keeps the unit as a module. The engines get 60%: at
# 65%, the density at which a lone engine closed its loop after repair, global route after repair detoured 153 nets
# inside engine 0 and read -6.89 ns; at 60%, with the glue kept out of the engine regions, it read -2.08 ns before the
# full route (runs/route_second.rst). The crossbars and the input stage get less, the input stage for the ECO that
# captures the reserved sideband bits.
set density [dict create engine 0.60 dispatch 0.60 mask_align 0.60 splice 0.55 input_stage 0.55]
set units [dict create mask_align u_mask_align splice u_splice dispatch u_dispatch input_stage u_input_stage]
set engine_count 0
while {[llength [instances_under $block "gen_engine\\\[$engine_count\\\]"]] > 0} {
  dict set units engine_$engine_count [list "gen_engine\\\[$engine_count\\\]"]
  incr engine_count
}
set members [dict create]
set needed [dict create]
dict for {name prefixes} $units {
  set insts {}
  foreach prefix $prefixes {
    lappend insts {*}[instances_under $block $prefix]
  }
  dict set members $name $insts
  set kind [expr {[string match engine_* $name] ? "engine" : $name}]
  dict set needed $name [expr {[cell_area [dict get $members $name]] / [dict get $density $kind]}]
  if {[llength [dict get $members $name]] == 0} {
    utl::error FLW 921 "No cells found for $name under $prefixes"
  }
}

# SPINE CHANNEL
# The channel is held by fixed fill cells during global placement, since the placer counts a blockage against every
# placement region wherever it lies, and then finds the regions overfull. after_global_place.tcl swaps them for a soft
# blockage once global placement is done.
set channel_half [expr {($spine_right - $spine_left) / 16}]
set channel_left [expr {$spine_middle - $channel_half}]
set channel_right [expr {$spine_middle + $channel_half}]
set placeholder [[ord::get_db] findMaster sg13g2_fill_8]
set count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $channel_left || [$box xMin] >= $channel_right} {
    continue
  }
  set x [expr {[$box xMin] + int(ceil(max(0.0, $channel_left - [$box xMin]) / $site_width)) * $site_width}]
  while {$x + [$placeholder getWidth] <= min($channel_right, [$box xMax])} {
    set inst [odb::dbInst_create $block $placeholder "spine_channel_$count"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [$placeholder getWidth]}]
    incr count
  }
}
puts "Spine channel held by $count placeholders"

# BANDS B AND C
# The input stage stands at the west end of band B, next to the in_ pins, and mask and align beside it, towards the
# copy-buffer pins on both sides of the band. Mask and align takes the rest of the band up to the channel if its
# share at 60% would not fit there. The splice stands at the east end of band C, next to the out_ pins and along the
# packet-buffer pins. The dispatch stands at the spine end of the east half of band B, beside engines 0 and 1 and
# below the splice, out of the spine, where the second pass's congestion was hottest.
set band_b_low [expr {$band_b_bottom + $capture_depth}]
set band_b_high [expr {$band_b_top - $capture_depth}]
set band_c_low [expr {$band_c_bottom + $capture_depth}]
set band_c_high [expr {$band_c_top - $capture_depth}]
set input_right [expr {[$core xMin] + [dict get $needed input_stage] / ($band_b_high - $band_b_low)}]
set mask_right [expr {min($channel_left, $input_right + [dict get $needed mask_align] / ($band_b_high - $band_b_low))}]
if {$mask_right == $channel_left} {
  set area [expr {($channel_left - $input_right) * ($band_b_high - $band_b_low)}]
  set share [expr {100.0 * [dict get $density mask_align] * [dict get $needed mask_align] / $area}]
  utl::warn FLW 923 [format "Mask and align fills band B up to the channel at %.1f%%" $share]
}
set splice_left [expr {max($channel_right, [$core xMax] - [dict get $needed splice] / ($band_c_high - $band_c_low))}]
set dispatch_right [expr {$spine_right + [dict get $needed dispatch] / ($band_b_high - $band_b_low)}]
set boxes [dict create \
  input_stage [list [$core xMin] $band_b_low $input_right $band_b_high] \
  mask_align [list $input_right $band_b_low $mask_right $band_b_high] \
  splice [list $splice_left $band_c_low [$core xMax] $band_c_high] \
  dispatch [list $spine_right $band_b_low $dispatch_right $band_b_high]]

# SPINE
# The engines stack up the two sides of the channel from the top of the K1 row, so that the
# first engines stand between the K1 and K2 capture registers in band A and the copy-buffer capture registers in band
# B. Each region goes to the side where it stands lowest, clear of the regions placed before it, and is as near
# square as the side allows.
set side_width [expr {$channel_left - $spine_left}]
set sides [dict create west [list $spine_left $channel_left] east [list $channel_right $spine_right]]
set spine_floor [[macro_box $macros "u_key_store?u_ram_k1_lo?u_macro"] yMax]
proc overlaps {box boxes} {
  lassign $box left bottom right top
  set highest {}
  dict for {name other} $boxes {
    lassign $other other_left other_bottom other_right other_top
    if {$left < $other_right && $right > $other_left && $bottom < $other_top && $top > $other_bottom} {
      if {$highest eq {} || $other_top > $highest} {
        set highest $other_top
      }
    }
  }
  return $highest
}
set spine_units {}
for {set engine 0} {$engine < $engine_count} {incr engine} {
  lappend spine_units engine_$engine
}
foreach name $spine_units {
  set area [dict get $needed $name]
  set width [expr {min(sqrt($area), $side_width)}]
  set height [expr {$area / $width}]
  set best {}
  dict for {side span} $sides {
    lassign $span side_left side_right
    set left [expr {($side_left + $side_right - $width) / 2}]
    set bottom $spine_floor
    while {[set clear [overlaps [list $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]] $boxes]] ne {}} {
      set bottom $clear
    }
    if {$best eq {} || $bottom < [lindex $best 1]} {
      set best [list $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]]
    }
  }
  if {[lindex $best 3] > [$core yMax]} {
    utl::error FLW 922 "Region $name does not fit in the spine"
  }
  dict set boxes $name $best
}

# Region edges snap to the nearest site and row, so that neighbours still meet.
dict for {name box} $boxes {
  lassign $box left bottom right top
  set left [expr {[$core xMin] + round(($left - [$core xMin]) / $site_width) * $site_width}]
  set right [expr {[$core xMin] + round(($right - [$core xMin]) / $site_width) * $site_width}]
  set bottom [expr {[$core yMin] + round(($bottom - [$core yMin]) / $row_height) * $row_height}]
  set top [expr {[$core yMin] + round(($top - [$core yMin]) / $row_height) * $row_height}]
  set insts [dict get $members $name]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "Region %s: %d cells in %.0f x %.0f um at (%.0f, %.0f), density %.1f%%" $name [llength $insts] \
    [expr {double($right - $left) / $dbu}] [expr {double($top - $bottom) / $dbu}] \
    [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] \
    [expr {100.0 * [cell_area $insts] / (double($right - $left) * ($top - $bottom))}]]
}
