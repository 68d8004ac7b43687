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

# Flattened names keep the escapes of generate blocks, as in gen_engine\[0\].u_engine.
proc instances_under {block prefix} {
  set found {}
  set length [string length $prefix]
  foreach inst [$block getInsts] {
    if {[string equal -length $length $prefix [$inst getName]] && ![[$inst getMaster] isBlock]} {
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

proc add_region {block name type box insts} {
  lassign $box x1 y1 x2 y2
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  odb::dbBox_create $region [expr {round($x1)}] [expr {round($y1)}] [expr {round($x2)}] [expr {round($y2)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "Region %s: %d cells in %.0f x %.0f um" $name [llength $insts] \
    [expr {($x2 - $x1) / [$block getDbUnitsPerMicron]}] [expr {($y2 - $y1) / [$block getDbUnitsPerMicron]}]]
}

# CAPTURE REGISTERS
# Each A_DOUT bit goes straight into its flop, with about 1 ns left at the slow corner, so every capture flop is
# fixed at its own pin. The pins stand 11.24 um apart and a scan flop is 16.8 um wide, so the flops alternate between
# the two rows next to the pin edge.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# The two rows nearest the pin edge that run the full width of the macro.
proc rows_beside {block macro} {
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
  return [lmap pair [lrange [lsort -integer -index 0 $found] 0 1] {lindex $pair 1}]
}

set fixed 0
foreach macro $macros {
  set rows [rows_beside $block $macro]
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

# The regions below keep three rows clear of each pin edge: the two of capture flops and one for the pin escape.
set capture_depth [expr {3 * $row_height}]

# BYTE CROSSBARS
# Mask and align (with the parser) and the splice each get a compact block in their band, sized so that their cells
# fill 45% of it. They move every byte lane to every other, so their wires need the room more than their cells.
# Other logic stays out of a region during global placement, which keeps the density there that low.
# Mask and align stands at the west end of the spine in band B, near the input pins and both copy-buffer columns,
# and the splice at the east end of the spine in band C, near the output pins. Neither reaches into the spine
# channel (after_global_place.tcl), an eighth of the spine at its middle.
set channel_half [expr {($spine_right - $spine_left) / 16}]
set channel_left [expr {$spine_middle - $channel_half}]
set channel_right [expr {$spine_middle + $channel_half}]
proc crossbar_block {block name insts x_middle bottom top margin channel_left channel_right} {
  set bottom [expr {$bottom + $margin}]
  set top [expr {$top - $margin}]
  set area [expr {[cell_area $insts] / 0.45}]
  set width [expr {$area / ($top - $bottom)}]
  set left [expr {$x_middle - $width / 2}]
  if {$x_middle < $channel_left} {
    set left [expr {min($left, $channel_left - $width)}]
  } else {
    set left [expr {max($left, $channel_right)}]
  }
  set box [list $left $bottom [expr {$left + $width}] $top]
  add_region $block $name INCLUSIVE $box $insts
  return $box
}
set crossbars [list \
  [crossbar_block $block mask_align [instances_under $block "u_mask_align."] $spine_left \
    $band_b_bottom $band_b_top $capture_depth $channel_left $channel_right] \
  [crossbar_block $block splice [instances_under $block "u_splice."] $spine_right \
    $band_c_bottom $band_c_top $capture_depth $channel_left $channel_right]]

# SPINE CHANNEL
# The channel is held by fixed fill cells during global placement, since the placer counts a blockage against every
# placement region wherever it lies, and then finds the regions overfull. after_global_place.tcl swaps them for a soft
# blockage once global placement is done.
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

# SPINE REGIONS
# Engines and the dispatch each get a compact region at 55% density, which leaves room for repair and for the ECO
# at an engine's loop input. A region that would reach into a crossbar block moves up or down, whichever is shorter,
# until it clears it. Each stays on its side of the spine channel.
set side_width [expr {$channel_left - $spine_left}]
proc spine_region {block name insts x_middle y_middle side_width crossbars} {
  set area [expr {[cell_area $insts] / 0.55}]
  set width [expr {min(sqrt($area), 0.9 * $side_width)}]
  set height [expr {$area / $width}]
  set bottom [expr {$y_middle - $height / 2}]
  foreach crossbar $crossbars {
    lassign $crossbar left low right high
    if {$x_middle - $width / 2 < $right && $x_middle + $width / 2 > $left && $bottom < $high && $bottom + $height > $low} {
      set bottom [expr {$high - $bottom < $bottom + $height - $low ? $high : $low - $height}]
    }
  }
  set box [list [expr {$x_middle - $width / 2}] $bottom [expr {$x_middle + $width / 2}] [expr {$bottom + $height}]]
  add_region $block $name INCLUSIVE $box $insts
}

# The engines stand at the joints of the paired rows, from band A to band D, on alternate sides of the channel.
# With four engines they are spread evenly between the first and the last joint.
set first_joint [[macro_box $macros "u_key_store?u_ram_k2_lo?u_macro"] yMax]
set last_joint [[macro_box $macros "u_packet_buffer?u_ram_b1_lo?u_macro"] yMax]
set west_middle [expr {$spine_left + $side_width / 2}]
set east_middle [expr {$spine_right - $side_width / 2}]
set engine_count 0
while {[llength [instances_under $block "gen_engine\\\[$engine_count\\\]."]] > 0} {
  incr engine_count
}
for {set engine 0} {$engine < $engine_count} {incr engine} {
  set y_middle [expr {$first_joint + $engine * ($last_joint - $first_joint) / max(1, $engine_count - 1)}]
  spine_region $block "engine_$engine" [instances_under $block "gen_engine\\\[$engine\\\]."] \
    [expr {$engine % 2 ? $east_middle : $west_middle}] $y_middle $side_width $crossbars
}

# The dispatch sits at the joint of the copy and packet rows, across the channel from the middle engine.
spine_region $block dispatch [instances_under $block "u_dispatch."] \
  [expr {($engine_count / 2) % 2 ? $west_middle : $east_middle}] \
  [[macro_box $macros "u_copy_buffer?u_ram_b1_lo?u_macro"] yMax] $side_width $crossbars

# ECO HEADROOM
# The input stage fills half of a region at the west end of band B, which leaves room for the ECO that captures the
# reserved sideband bits.
set input_stage [instances_under $block "u_input_stage."]
set width [expr {[cell_area $input_stage] / 0.5 / ($band_b_top - $band_b_bottom - 2 * $capture_depth)}]
set box [list [$core xMin] [expr {$band_b_bottom + $capture_depth}] [expr {[$core xMin] + $width}] \
  [expr {$band_b_top - $capture_depth}]]
add_region $block input_stage INCLUSIVE $box $input_stage
