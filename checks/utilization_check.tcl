# INPUTS
# UTILIZATION_RESULTS is the flow's results folder. UTILIZATION_FLOORPLAN and UTILIZATION_FINAL, where set, replace
# the floorplan and the final database.
set results $::env(UTILIZATION_RESULTS)
set floorplan_db [expr {[info exists ::env(UTILIZATION_FLOORPLAN)] ? $::env(UTILIZATION_FLOORPLAN) : "$results/2_floorplan.odb"}]
set final_db [expr {[info exists ::env(UTILIZATION_FINAL)] ? $::env(UTILIZATION_FINAL) : "$results/6_final.odb"}]
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2

set failures 0
proc check {ok text} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}]  $text"
  if {!$ok} {
    incr failures
  }
}

foreach file [list $results/1_synth.odb $floorplan_db $final_db] {
  if {![file exists $file]} {
    puts "FAIL  missing $file"
    puts "UTILIZATION CHECK FAIL"
    exit 1
  }
}

proc load {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    puts "FAIL  no design in $file"
    puts "UTILIZATION CHECK FAIL"
    exit 1
  }
  return [$chip getBlock]
}

proc um2 {block area} {
  set dbu [$block getDbUnitsPerMicron]
  return [expr {$area / $dbu / $dbu}]
}

proc core_area {block} {
  set core [$block getCoreArea]
  return [expr {double([$core dx]) * [$core dy]}]
}

# STARTING FIGURE
# Counted as the floorplan stage counts it: ABC's buffers go and every load of a tie cell gets a tie cell of its own.
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set synth [load $results/1_synth.odb]
set cell_area 0.0
set macro_area 0.0
foreach inst [$synth getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set cell [sta::find_liberty_cell [$master getName]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] in {sg13g2_tiehi sg13g2_tielo}} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set cell_area [expr {$cell_area + $area * ([llength [[$iterm getNet] getITerms]] - 1)}]
      }
    }
  } elseif {$cell in {"" NULL} || ![$cell is_buffer]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set floorplan [load $floorplan_db]
set core [core_area $floorplan]
set start [expr {100.0 * ($cell_area + $macro_area) / $core}]
puts [format "NOTE  synthesized cells %.0f um2, macros %.0f um2, core %.0f um2" \
  [um2 $synth $cell_area] [um2 $synth $macro_area] [um2 $floorplan $core]]

# The core is the one frozen with the RTL, and the utilization is whatever the netlist gives inside it.
set frozen_core {9.60 11.34 2723.04 1821.96}
set box [$floorplan getCoreArea]
set dbu [$floorplan getDbUnitsPerMicron]
set core_um [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
set frozen 1
foreach value $core_um limit $frozen_core {
  if {abs($value - $limit) > 0.001} {
    set frozen 0
  }
}
check [expr {$cell_area > 0 && $macro_area > 0 && $frozen}] \
  [format "starting utilization %.2f%% in the frozen core %s um (%s)" $start $core_um $frozen_core]

# FINAL FIGURE
# Fill and the kit's decap cells are CORE SPACER, and neither counts.
set final [load $final_db]
set placed_area 0.0
set final_macro_area 0.0
set cells 0
set spacers 0
foreach inst [$final getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set final_macro_area [expr {$final_macro_area + $area}]
  } elseif {[$master getType] eq "CORE_SPACER"} {
    incr spacers
  } else {
    set placed_area [expr {$placed_area + $area}]
    incr cells
  }
}
set final_core [core_area $final]
set end [expr {100.0 * ($placed_area + $final_macro_area) / $final_core}]
puts [format "NOTE  final cells %d (%.0f um2, %d fill cells left out), macros %.0f um2, core %.0f um2" \
  $cells [um2 $final $placed_area] $spacers [um2 $final $final_macro_area] [um2 $final $final_core]]
check [expr {$cells > 0 && $final_macro_area == $macro_area && $final_core == $core}] \
  [format "final utilization %.2f%%, %+.2f points from the start, on the same core and macros" $end [expr {$end - $start}]]

puts [expr {$failures ? "UTILIZATION CHECK FAIL ($failures)" : "UTILIZATION CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
