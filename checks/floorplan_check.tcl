# INPUTS
# FLOORPLAN_RESULTS is the flow's results folder. FLOORPLAN_PLACED and FLOORPLAN_CONFIG, where set, replace the placed
# database and the flow settings. The script runs from the project root.
set results $::env(FLOORPLAN_RESULTS)
set placed_db [expr {[info exists ::env(FLOORPLAN_PLACED)] ? $::env(FLOORPLAN_PLACED) : "$results/3_3_place_gp.odb"}]
set config [expr {[info exists ::env(FLOORPLAN_CONFIG)] ? $::env(FLOORPLAN_CONFIG) : "flow/config.mk"}]
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2

set failures 0
proc check {ok text} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}]  $text"
  if {!$ok} {
    incr failures
  }
}

foreach file [list $results/1_synth.odb $placed_db $config] {
  if {![file exists $file]} {
    puts "FAIL  missing $file"
    exit 1
  }
}

# FLOW SETTINGS
set handle [open $config]
set settings [read $handle]
close $handle
proc setting {settings name} {
  if {[regexp -line "^\\s*export\\s+$name\\s*\\??=\\s*(\\S+)" $settings -> value]} {
    return $value
  }
  return ""
}
set lowest [setting $settings MIN_ROUTING_LAYER]
set highest [setting $settings MAX_ROUTING_LAYER]
check [expr {$lowest in {Metal1 Metal2} && $highest eq "Metal5"}] "signals route on $lowest to $highest, within Metal1 to Metal5"
check [expr {[setting $settings ABC_AREA] eq "1" && [setting $settings REMOVE_ABC_BUFFERS] eq "1"}] \
  "synthesis runs ABC_AREA and REMOVE_ABC_BUFFERS"

# NETLIST AS SYNTHESIZED
# Counted as the floorplan stage counts it: ABC's buffers are removed and every tie load gets its own tie cell.
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $results/1_synth.odb
set synth_area 0.0
set synth_gates 0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set cell [sta::find_liberty_cell [$master getName]]
  if {[$master getName] in {sg13g2_tiehi sg13g2_tielo}} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set synth_area [expr {$synth_area + $area * ([llength [[$iterm getNet] getITerms]] - 1)}]
      }
    }
    continue
  }
  if {![$master isBlock] && $cell ni {"" NULL} && [$cell is_buffer]} {
    continue
  }
  set synth_area [expr {$synth_area + $area}]
  if {[$master getName] eq "sg13g2_slgcp_1"} {
    incr synth_gates
  }
}

# PLACED DESIGN
read_db $placed_db
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# OUTLINE
# The die and core frozen with the RTL: 2,732.64 x 1,833.30 um, with the core 20 sites and 3 rows inside it.
set frozen_die {0 0 2732.64 1833.30}
set frozen_core {9.60 11.34 2723.04 1821.96}
set die_um [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set core_um [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set outline_ok 1
foreach value [concat $die_um $core_um] frozen [concat $frozen_die $frozen_core] {
  if {abs($value - $frozen) > 0.001} {
    set outline_ok 0
  }
}
check $outline_ok [format "frozen outline: die %s, core %s um (frozen %s, %s)" $die_um $core_um $frozen_die $frozen_core]
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $synth_area / $core_area}]
check [expr {abs($utilization - 48.0) <= 0.5}] [format "starting utilization %.2f%% (48 +- 0.5)" $utilization]
set aspect [expr {double([$core dx]) / [$core dy]}]
check [expr {abs($aspect - 1.5) <= 0.01}] [format "core %.2f x %.2f um, aspect %.3f east-west (1.5)" \
  [um [$core dx]] [um [$core dy]] $aspect]
check [expr {[$die dx] > [$die dy]}] [format "die %.2f x %.2f um, long side east-west" [um [$die dx]] [um [$die dy]]]

# MACROS
# Row, orientation, unit and macro pair, bottom to top, west then east.
set macro_rows {
  1 MX u_key_store     {u_ram_k1_lo u_ram_k1_hi}
  2 R0 u_key_store     {u_ram_k2_lo u_ram_k2_hi}
  3 MX u_copy_buffer   {u_ram_b0_lo u_ram_b0_hi}
  4 R0 u_copy_buffer   {u_ram_b1_lo u_ram_b1_hi}
  5 MX u_packet_buffer {u_ram_b0_lo u_ram_b0_hi}
  6 R0 u_packet_buffer {u_ram_b1_lo u_ram_b1_hi}
  7 MX u_key_store     {u_ram_k3_lo u_ram_k3_hi}
}
set macros [lsearch -all -inline -exact -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] ""]
check [expr {[llength $macros] == 14}] "14 macros ([llength $macros])"

proc macro_box_of {macros pattern} {
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  utl::error FLW 940 "No macro matches $pattern"
}

proc find_macro {macros unit wrapper} {
  set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] "${unit}?${wrapper}?u_macro"]
  return [expr {[llength $found] == 1 ? [lindex $found 0] : ""}]
}

set row_tops {}
set row_bottoms {}
foreach {row orientation unit pair} $macro_rows {
  foreach wrapper $pair side {west east} {
    set name [find_macro $macros $unit $wrapper]
    if {$name eq ""} {
      check 0 "row $row: $unit/$wrapper found"
      continue
    }
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set flush [expr {$side eq "west" ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
    check [expr {[$inst getOrient] eq $orientation && $flush && [$inst isFixed]}] \
      "row $row $side: $name [$inst getOrient] (want $orientation), flush with the $side core edge, fixed"
    dict lappend row_bottoms $row [$box yMin]
    dict lappend row_tops $row [$box yMax]
  }
}
foreach {row orientation unit pair} $macro_rows {
  if {![dict exists $row_bottoms $row]} {
    continue
  }
  check [expr {[llength [lsort -unique [dict get $row_bottoms $row]]] == 1}] "row $row: both macros at one height"
  if {$row in {3 5 7}} {
    set below [expr {$row - 1}]
    check [expr {[dict exists $row_tops $below] && [lindex [dict get $row_tops $below] 0] == [lindex [dict get $row_bottoms $row] 0]}] \
      "rows $below and $row back to back"
  }
  if {$row > 1 && [dict exists $row_tops [expr {$row - 1}]]} {
    check [expr {[lindex [dict get $row_tops [expr {$row - 1}]] 0] <= [lindex [dict get $row_bottoms $row] 0]}] \
      "row $row above row [expr {$row - 1}]"
  }
}

set grid [$tech getManufacturingGrid]
set overlaps 0
set off_grid 0
foreach first $macros {
  set box [$first getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    incr off_grid
  }
  foreach second $macros {
    set other [$second getBBox]
    if {$first ne $second && [$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
        [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      incr overlaps
    }
  }
}
check [expr {$off_grid == 0 && $overlaps == 0}] "macros on the manufacturing grid ($off_grid off) and apart ($overlaps overlaps)"

# KEEP-OUTS AT THE PIN EDGES
# Every capture flop stands next to its A_DOUT pin: within three rows of the pin edge and half a flop of the pin.
# The row that touches a macro is cut, so the two rows of capture flops can reach the third row out.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set far 0
set captured 0
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    if {![string match {A_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {$flop eq $macro} {
        continue
      }
      incr captured
      set box [$flop getBBox]
      set across [expr {[$macro getOrient] eq "MX" ? [$box yMin] - [$pin yMax] : [$pin yMin] - [$box yMax]}]
      set along [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2)}]
      if {$across < 0 || $across > 3 * $row_height || $along > [$box getDX] / 2 || ![$flop isFixed]} {
        incr far
      }
    }
  }
}
check [expr {$captured == 14 * 64 && $far == 0}] "capture flops at their pins: $captured found, $far away from their pin"

# Nothing but capture flops and macro-pin tie cells in the two rows along each pin edge.
proc overlap {first second} {
  lassign $first left bottom right top
  lassign $second other_left other_bottom other_right other_top
  set width [expr {min($right, $other_right) - max($left, $other_left)}]
  set height [expr {min($top, $other_top) - max($bottom, $other_bottom)}]
  return [expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}]
}
set strips {}
foreach macro $macros {
  set edge [$macro getBBox]
  if {[$macro getOrient] eq "MX"} {
    lappend strips [list [$edge xMin] [$edge yMax] [$edge xMax] [expr {[$edge yMax] + 2 * $row_height}]]
  } else {
    lappend strips [list [$edge xMin] [expr {[$edge yMin] - 2 * $row_height}] [$edge xMax] [$edge yMin]]
  }
}
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [$master getName] in {sg13g2_tiehi sg13g2_tielo}} {
    continue
  }
  set bbox [$inst getBBox]
  set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  foreach strip $strips {
    if {[overlap $strip $box] > 0.5 * [$bbox getDX] * [$bbox getDY]} {
      incr intruders
      break
    }
  }
}
check [expr {$intruders <= 0.01 * [llength [$block getInsts]]}] \
  "pin-edge keep-outs: $intruders other cells mostly inside (at most 1% of all cells before legalization)"

# SPINE CHANNEL
# One soft blockage along the spine, over the whole core height, with no placed cell centred in it.
set channels [lsearch -all -inline -not [lmap blockage [$block getBlockages] {expr {[$blockage isSoft] ? $blockage : ""}}] ""]
set inside 0
foreach channel $channels {
  set box [$channel getBBox]
  check [expr {[$box yMin] == [$core yMin] && [$box yMax] == [$core yMax]}] \
    [format "spine channel %.1f um wide over the core height" [um [$box getDX]]]
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    if {![[$inst getMaster] isBlock] && $x > [$box xMin] && $x < [$box xMax]} {
      incr inside
    }
  }
}
check [expr {[llength $channels] == 1}] "one soft blockage for the spine channel ([llength $channels])"
check [expr {$inside <= 0.01 * [llength [$block getInsts]]}] "cells centred in the spine channel: $inside (at most 1% before legalization)"

# ENGINES
# Each engine sits compactly in the spine: the middle 90% of its cells, on each axis, span no more than 0.2 mm2, and
# their centre lies between the macro columns.
proc middle_span {values} {
  set sorted [lsort -integer $values]
  set count [llength $sorted]
  return [list [lindex $sorted [expr {int(0.05 * $count)}]] [lindex $sorted [expr {int(0.95 * $count) - 1}]]]
}
set spine_left [[macro_box_of $macros "u_key_store?u_ram_k1_lo?u_macro"] xMax]
set spine_right [[macro_box_of $macros "u_key_store?u_ram_k1_hi?u_macro"] xMin]
set engine_xs {}
set engine_ys {}
foreach inst [$block getInsts] {
  if {[regexp {^gen_engine\\\[(\d+)\\\]\.} [$inst getName] -> engine]} {
    set box [$inst getBBox]
    dict lappend engine_xs $engine [expr {([$box xMin] + [$box xMax]) / 2}]
    dict lappend engine_ys $engine [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
check [expr {[dict size $engine_xs] >= 3}] "engines found: [dict size $engine_xs]"
dict for {engine xs} $engine_xs {
  lassign [middle_span $xs] x1 x2
  lassign [middle_span [dict get $engine_ys $engine]] y1 y2
  set area [expr {[um [expr {$x2 - $x1}]] * [um [expr {$y2 - $y1}]] / 1e6}]
  set middle [expr {($x1 + $x2) / 2}]
  check [expr {$area <= 0.2 && $middle > $spine_left && $middle < $spine_right}] \
    [format "engine %s: middle 90%% of its cells in %.0f x %.0f um (%.3f mm2), centre at x %.0f um in the spine" \
      $engine [um [expr {$x2 - $x1}]] [um [expr {$y2 - $y1}]] $area [um $middle]]
}

# PLACEMENT REGIONS
# Each placed unit has a region whose group holds every one of the unit's cells, combinational ones included, and
# global placement leaves them inside it. No two regions overlap, and none reaches into the spine channel.
set unit_regions [dict create mask_align u_mask_align splice u_splice dispatch u_dispatch input_stage u_input_stage]
foreach engine [dict keys $engine_xs] {
  dict set unit_regions engine_$engine [list "gen_engine\\\[$engine\\\]"]
}
set unit_cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(gen_engine\\\[\d+\\\]|u_[a-z_]+)[./]} [$inst getName] -> prefix] && ![[$inst getMaster] isBlock]} {
    dict lappend unit_cells $prefix $inst
  }
}
set region_boxes {}
dict for {name prefixes} $unit_regions {
  set region [$block findRegion $name]
  if {$region eq "NULL" || [llength [$region getBoundaries]] != 1} {
    check 0 "region $name: missing or not one box"
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  lappend region_boxes $name $box
  set members [dict create]
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      dict set members [$inst getName] 1
    }
  }
  set cells {}
  foreach prefix $prefixes {
    if {[dict exists $unit_cells $prefix]} {
      lappend cells {*}[dict get $unit_cells $prefix]
    }
  }
  set missing 0
  set outside 0
  foreach inst $cells {
    if {![dict exists $members [$inst getName]]} {
      incr missing
    }
    lassign [$inst getLocation] x y
    set x [expr {$x + [[$inst getMaster] getWidth] / 2}]
    set y [expr {$y + [[$inst getMaster] getHeight] / 2}]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
      incr outside
    }
  }
  check [expr {[llength $cells] > 0 && $missing == 0 && $outside <= 0.01 * [llength $cells]}] \
    [format "region %s: %d of %d cells not members, %d outside its %.0f x %.0f um" $name $missing [llength $cells] \
      $outside [um [$box getDX]] [um [$box getDY]]]
}
set crossing {}
foreach {name box} $region_boxes {
  foreach channel $channels {
    set channel_box [$channel getBBox]
    if {[$box xMin] < [$channel_box xMax] && [$box xMax] > [$channel_box xMin]} {
      lappend crossing "$name in the channel"
    }
  }
  foreach {other other_box} $region_boxes {
    if {$name < $other && [$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] &&
        [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      lappend crossing "$name over $other"
    }
  }
}
check [expr {[llength $crossing] == 0}] "regions apart and clear of the spine channel ([join $crossing {, }])"

# PINS
# West edge in band B for in_, east edge in band C for out_, south edge under the spine for the rest.
set band_b [list [[macro_box_of $macros "u_copy_buffer?u_ram_b0_lo?u_macro"] yMax] [[macro_box_of $macros "u_copy_buffer?u_ram_b1_lo?u_macro"] yMin]]
set band_c [list [[macro_box_of $macros "u_packet_buffer?u_ram_b0_lo?u_macro"] yMax] [[macro_box_of $macros "u_packet_buffer?u_ram_b1_lo?u_macro"] yMin]]
set spine [list $spine_left $spine_right]
set misplaced {}
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend misplaced $name
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
  if {[$layer getName] ni {Metal2 Metal3}} {
    lappend high_pins $name
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[string match in_* $name]} {
    set ok [expr {[$box xMin] == [$die xMin] && $y > [lindex $band_b 0] && $y < [lindex $band_b 1]}]
  } elseif {[string match out_* $name]} {
    set ok [expr {[$box xMax] == [$die xMax] && $y > [lindex $band_c 0] && $y < [lindex $band_c 1]}]
  } else {
    set ok [expr {[$box yMin] == [$die yMin] && $x > [lindex $spine 0] && $x < [lindex $spine 1]}]
  }
  if {!$ok} {
    lappend misplaced $name
  }
}
check [expr {[llength $misplaced] == 0}] "pin sides: in_ west in band B, out_ east in band C, the rest south under the spine ([llength $misplaced] misplaced: [lrange $misplaced 0 4])"
check [expr {[llength $high_pins] == 0}] "signal pins on Metal2 and Metal3 ([llength $high_pins] elsewhere)"

# LAYERS
# Nothing on TopMetal2: no pin, supply wire, via or obstruction. Signal wires come with routing, where the sign-off
# routing check holds them to Metal5.
set top_metal2 [$tech findLayer TopMetal2]
set on_top 0
set routed 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        set layer [$via getTopLayer]
      } else {
        set layer [$sbox getTechLayer]
      }
      if {$layer eq $top_metal2} {
        incr on_top
      }
    }
  }
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed} {
  puts "NOTE  $routed nets have wires, which this check leaves to the sign-off routing check"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $top_metal2} {
        incr on_top
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $top_metal2} {
    incr on_top
  }
}
check [expr {$on_top == 0}] "nothing on TopMetal2 ($on_top shapes)"

set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend supply_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
}
check [expr {[llength $supply_layers] > 0 && [lsort -unique $supply_layers] eq "TopMetal1"}] \
  "supply pins on TopMetal1 ([lsort -unique $supply_layers])"

# CLOCK GATES AND SCAN
# The kit's dont-use list keeps sg13g2_slgcp_1 out of synthesis and repair, and no other cell has its function, so
# every gate of the RTL must still be there. Every flop is a scan flop with its enable on scan_en. The chains count
# once scan inputs are connected.
# Repair buffers scan_en after placement, so a scan enable is traced back through buffers to the port.
set scan_enable [[$block findBTerm scan_en] getNet]
set traced [dict create [$scan_enable getId] 1]
proc from_scan_enable {net} {
  global traced
  if {$net eq "NULL"} {
    return 0
  }
  if {[dict exists $traced [$net getId]]} {
    return [dict get $traced [$net getId]]
  }
  dict set traced [$net getId] 0
  foreach iterm [$net getITerms] {
    set cell [sta::find_liberty_cell [[[$iterm getInst] getMaster] getName]]
    if {[$iterm isOutputSignal] && $cell ni {"" NULL} && [$cell is_buffer]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal]} {
          dict set traced [$net getId] [from_scan_enable [$input getNet]]
        }
      }
    }
  }
  return [dict get $traced [$net getId]]
}
set gates 0
set plain_flops 0
set scan_flops 0
set enabled 0
set stitched 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name eq "sg13g2_slgcp_1"} {
    incr gates
  } elseif {[string match sg13g2_sdf* $name]} {
    incr scan_flops
    if {[from_scan_enable [[$inst findITerm SCE] getNet]]} {
      incr enabled
    }
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
      incr stitched
    }
  } elseif {[string match sg13g2_df* $name]} {
    incr plain_flops
  }
}
check [expr {$gates == $synth_gates && $gates > 0}] "clock gates kept: $gates of $synth_gates"
check [expr {$scan_flops > 0 && $plain_flops == 0}] "scan flops: $scan_flops, plain flops left: $plain_flops"
check [expr {$enabled == $scan_flops}] "scan enables on scan_en: $enabled of $scan_flops"
if {$stitched == 0} {
  puts "NOTE  scan chains are stitched before the clock tree, after this database"
} else {
  set chains 0
  foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
        incr chains
      }
    }
  }
  check [expr {$stitched == $scan_flops && $chains == 8}] "scan chains: $chains driven, $stitched of $scan_flops flops stitched"
}

puts [expr {$failures ? "FLOORPLAN CHECK FAIL ($failures)" : "FLOORPLAN CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
