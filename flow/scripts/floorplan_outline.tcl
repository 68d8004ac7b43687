# FROZEN OUTLINE
# The die and core are those that 48% starting utilization and 1.5:1 gave the frozen netlist: a core of 5,653 sites by
# 479 rows inside a margin of 20 sites and 3 rows for the pins. Utilization is whatever the netlist gives inside it.
set ::env(DIE_AREA) "0 0 2732.64 1833.30"
set ::env(CORE_AREA) "9.60 11.34 2723.04 1821.96"

# Cells are counted as the floorplan stage will count them once it has run. ABC's buffers are left out, since the
# stage removes them, and every load of a tie cell counts as a tie cell of its own, since the stage gives each one its
# own.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set ties [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell [sta::find_liberty_cell [$master getName]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] in $ties} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
        set cell_area [expr {$cell_area + $loads * $area}]
      }
    }
  } elseif {$cell in {"" NULL} || ![$cell is_buffer]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

lassign $::env(CORE_AREA) core_left core_bottom core_right core_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
puts [format "Outline: die %s, core %.2f x %.2f um; cells %.0f um2, macros %.0f um2, utilization %.2f%%" \
  [lrange $::env(DIE_AREA) 2 3] [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
