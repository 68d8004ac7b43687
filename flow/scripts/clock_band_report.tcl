# INPUTS
# BAND_ODB is a database after the tree or after global route, read at one corner (BAND_CORNER, slow or fast) with
# BAND_SRAM_LIB, the SRAM's Liberty for that corner. BAND_PARASITICS is placement or global_routing, the stages'
# estimates, or a SPEF file to read. An estimate is written to BAND_SPEF_OUT where that is set, so that the other
# corner and the clock check can read the same parasitics. The script runs from the project root, as the
# constraints source their neighbours from there.
set corner $::env(BAND_CORNER)
set parasitics $::env(BAND_PARASITICS)
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_libs [dict create slow sg13g2_stdcell_slow_1p08V_125C.lib fast sg13g2_stdcell_fast_1p32V_m40C.lib]
read_liberty $kit/lib/[dict get $cell_libs $corner]
read_liberty $::env(BAND_SRAM_LIB)
read_db $::env(BAND_ODB)
read_sdc flow/constraints/ah_transform.flow.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The stages' estimates: the platform's layer values, and at global route the LEF's cut resistance on a new full
# route of the database, which reads as the stage's last full route did (the guides file cannot be estimated).
if {$parasitics in {placement global_routing}} {
  source $kit/setRC.tcl
  set spef_out [expr {[info exists ::env(BAND_SPEF_OUT)] ? [list -spef_file $::env(BAND_SPEF_OUT)] : {}}]
  if {$parasitics eq "global_routing"} {
    source flow/scripts/fastroute.tcl
    source flow/scripts/before_global_route.tcl
    global_route -congestion_iterations 50 -verbose
  }
  estimate_parasitics -$parasitics {*}$spef_out
} else {
  read_spef $parasitics
}

# SLACK
# The constraints are read again, so that the port budgets count from the tree's mean arrival as in the stages.
# Slack is read with the constraints' own derates, at this corner only.
read_sdc flow/constraints/ah_transform.flow.sdc
set_propagated_clock [all_clocks]
puts "SLACK AT $corner"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# Arrivals are read without the derates, as the clock check reads them.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# ARRIVALS
proc summary {values} {
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [expr {[tcl::mathop::+ 0.0 {*}$sorted] / [llength $sorted]}] [lindex $sorted end]]
}

set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set flops {}
set srams {}
set all_arrivals {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  set value [get_property $pin arrival_max_rise]
  dict set arrival_of [get_full_name [get_cells -of_objects $pin]] $value
  lappend all_arrivals $value
  if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_master} {
    lappend srams $value
  } else {
    lappend flops $value
  }
}
lassign [summary $flops] flop_min flop_mean flop_max
set extremes {}
dict for {name value} $arrival_of {
  if {[get_property [get_cells $name] ref_name] ne $sram_master} {
    lappend extremes [list $name $value]
  }
}
set extremes [lsort -real -index 1 $extremes]
foreach item [concat [lrange $extremes 0 4] [lrange $extremes end-4 end]] {
  lassign $item name value
  set pin [lindex [get_pins -of_objects [get_cells $name] -filter "is_clock"] 0]
  puts [format "  %.3f ns  %s (on %s)" $value $name [get_full_name [lindex [get_nets -of_objects $pin] 0]]]
}
lassign [summary $srams] sram_min sram_mean sram_max
puts [format "FIGURE  %s core_clk flops (%d): min %.3f mean %.3f max %.3f ns, spread %.3f ns" $corner \
  [llength $flops] $flop_min $flop_mean $flop_max [expr {$flop_max - $flop_min}]]
puts [format "FIGURE  %s core_clk SRAM clocks: min %.3f max %.3f ns, lead on the flops' mean %.3f ns" $corner \
  $sram_min $sram_max [expr {$flop_mean - $sram_mean}]]

# PORT REGISTERS
# Registers that an input port of core_clk reaches, or that reach an output port, against the mean of every
# core_clk register.
set core_mean [lindex [summary $all_arrivals] 1]
set inputs [get_ports {in_* out_ready}]
set outputs [get_ports {out_* in_ready}]
set port_cells [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
  [get_fanin -to $outputs -startpoints_only -only_cells]]
set worst 0.0
set worst_cell ""
set counted [dict create]
foreach cell $port_cells {
  set name [get_full_name $cell]
  if {![dict exists $arrival_of $name] || [dict exists $counted $name]} {
    continue
  }
  dict set counted $name 1
  set offset [expr {[dict get $arrival_of $name] - $core_mean}]
  if {abs($offset) > abs($worst)} {
    set worst $offset
    set worst_cell $name
  }
}
puts [format "FIGURE  %s port registers (%d): furthest %+.3f ns from the mean of %.3f ns (%s)" $corner \
  [dict size $counted] $worst $core_mean $worst_cell]

# CLOCK NETS ACROSS A WALL
source flow/scripts/clock_bands.tcl
set across 0
set examples {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set regions [dict create]
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lassign [::clock_region $x $y] side band
    if {$side ne "spine"} {
      dict set regions $side $band 1
    }
  }
  set crossing 0
  dict for {side bands} $regions {
    if {[dict size $bands] > 1} {
      set crossing 1
    }
  }
  if {$crossing} {
    incr across
    if {[llength $examples] < 12} {
      lappend examples [$net getName]
    }
  }
}
puts "FIGURE  clock nets with pins in two bands of one side: $across"
if {$across} {
  puts "  [join $examples "\n  "]"
}

if {$parasitics eq "global_routing"} {
  source flow/scripts/detoured_nets.tcl
}
