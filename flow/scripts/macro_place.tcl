# MACRO ROWS
# Seven rows of two, bottom to top. MX faces the pins north and R0 south, so each logic band sees the pin edges of
# the rows on both sides of it. Each entry is row, orientation, memory unit and macro pair.
set macro_rows {
  1 MX u_key_store     {u_ram_k1_lo u_ram_k1_hi}
  2 R0 u_key_store     {u_ram_k2_lo u_ram_k2_hi}
  3 MX u_copy_buffer   {u_ram_b0_lo u_ram_b0_hi}
  4 R0 u_copy_buffer   {u_ram_b1_lo u_ram_b1_hi}
  5 MX u_packet_buffer {u_ram_b0_lo u_ram_b0_hi}
  6 R0 u_packet_buffer {u_ram_b1_lo u_ram_b1_hi}
  7 MX u_key_store     {u_ram_k3_lo u_ram_k3_hi}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

proc find_macro {macros unit wrapper} {
  set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] "${unit}?${wrapper}?u_macro"]
  if {[llength $found] != 1} {
    utl::error FLW 900 "Expected one macro for $unit/$wrapper, found [llength $found]: $found"
  }
  return [lindex $found 0]
}

set master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
if {[llength $macros] != 14} {
  utl::error FLW 901 "Expected 14 macros, found [llength $macros]"
}

# BAND HEIGHTS
# The core height less seven macro rows is shared by the four bands in shares of 0.7, 1.9, 1.2 and 0.2 (bands A to
# D). Bands B and C hold the two byte crossbars, mask and align and the splice, whose wires across their middle
# overflowed the bands' horizontal tracks at shares of 1.5 and 1 (runs/floorplan_second.rst). Band A keeps the key
# capture and the register port, and band D only the K3 capture. Each macro row then starts on a cell row, and the
# rounding goes to band D.
set band_total [expr {$core_top - $core_bottom - 7 * $macro_height}]
set band_share [expr {$band_total / 4.0}]
set band_height [dict create A [expr {0.7 * $band_share}] B [expr {1.9 * $band_share}] C [expr {1.2 * $band_share}]]
set band_below_row [dict create 2 A 4 B 6 C]

proc snap_to_row {y core_bottom row_height} {
  return [expr {$core_bottom + ceil(($y - $core_bottom) / $row_height - 1e-6) * $row_height}]
}

# PLACEMENT
# West macros are flush with the west core edge and east macros with the east one, so the spine is the core width
# less two macros.
set y $core_bottom
foreach {row orientation unit pair} $macro_rows {
  if {[dict exists $band_below_row $row]} {
    set y [snap_to_row [expr {$y + [dict get $band_height [dict get $band_below_row $row]]}] $core_bottom $row_height]
  }
  set west [find_macro $macros $unit [lindex $pair 0]]
  set east [find_macro $macros $unit [lindex $pair 1]]
  place_macro -macro_name $west -location [list $core_left $y] -orientation $orientation -exact
  place_macro -macro_name $east -location [list [expr {$core_right - $macro_width}] $y] -orientation $orientation -exact
  puts [format "Row %d %s: %s and %s at y %.2f" $row $orientation $west $east $y]
  set y [expr {$y + $macro_height}]
}
puts [format "Band D: %.2f um" [expr {$core_top - $y}]]

# KEEP-OUTS
# No halo on three sides: paired rows abut, the outer edges are the core's, and the spine side has no pins. On the
# pin side the two nearest rows hold the capture flops, fixed at their pins (placement_regions.tcl), and the other
# logic stays behind them, clear of the pin escape.
