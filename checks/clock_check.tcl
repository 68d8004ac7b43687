# INPUTS
# One mode and one corner a session: CLOCKS_MODE (func or shift), CLOCKS_CORNER (slow or fast) and CLOCKS_SRAM_LIB,
# the SRAM's Liberty for that corner. CLOCKS_RESULTS is the flow's results folder, and CLOCKS_ODB and CLOCKS_SPEF,
# where set, replace the routed database and its parasitics. The script runs from the project root, as the
# constraints source their neighbours from there.
set results $::env(CLOCKS_RESULTS)
set mode $::env(CLOCKS_MODE)
set corner $::env(CLOCKS_CORNER)
set sram_lib $::env(CLOCKS_SRAM_LIB)
set routed_db [expr {[info exists ::env(CLOCKS_ODB)] ? $::env(CLOCKS_ODB) : "$results/6_final.odb"}]
set spef [expr {[info exists ::env(CLOCKS_SPEF)] ? $::env(CLOCKS_SPEF) : "$results/6_final.spef"}]
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_libs [dict create slow sg13g2_stdcell_slow_1p08V_125C.lib fast sg13g2_stdcell_fast_1p32V_m40C.lib]
set sdc flow/constraints/ah_transform.$mode.sdc

set failures 0
proc check {ok text} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}]  $text"
  if {!$ok} {
    incr failures
  }
}
proc give_up {text} {
  puts "FAIL  $text"
  puts "CLOCK CHECK FAIL"
  exit 1
}

if {![dict exists $cell_libs $corner]} {
  give_up "unknown corner '$corner' (slow or fast)"
}
foreach file [list $kit/lib/[dict get $cell_libs $corner] $sram_lib $routed_db $spef $sdc] {
  if {![file exists $file]} {
    give_up "missing $file"
  }
}

# DESIGN AND PARASITICS
read_liberty $kit/lib/[dict get $cell_libs $corner]
read_liberty $sram_lib
read_db $routed_db
if {[catch {read_sdc $sdc} message]} {
  give_up "constraints $sdc: $message"
}
set_propagated_clock [all_clocks]
if {[catch {read_spef $spef} message]} {
  give_up "parasitics $spef: $message"
}

# Every net of the tree must carry its parasitics, or the arrivals rest on nothing. Drivers without loads, such as
# the tree's dummy loads and unread inputs, are listed as unannotated too and are passed over.
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  give_up "no parasitic annotation report"
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set bare_clock_nets {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    continue
  }
  if {[string first / $name] < 0} {
    if {[get_ports -quiet $name] eq ""} {
      give_up "unparsed line in the annotation report: $line"
    }
    if {$name in $clock_ports} {
      lappend bare_clock_nets $name
    }
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    give_up "unparsed line in the annotation report: $line"
  }
  set net [get_nets -quiet -of_objects $driver]
  set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
  if {$loads > 0 && [llength [get_property $driver clocks]] > 0} {
    lappend bare_clock_nets $name
  }
}
check [expr {[llength $bare_clock_nets] == 0}] \
  [string trim "$mode $corner: [llength $bare_clock_nets] of the clock drivers without parasitics from [file tail $spef],\
  $unannotated unannotated drivers in all [lrange $bare_clock_nets 0 4]"]

# Arrivals are read without the on-chip variation derate, so that the spread is the tree's own.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# ARRIVALS
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc summary {values} {
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $sorted {
    set total [expr {$total + $value}]
  }
  return [list [lindex $sorted 0] [expr {$total / [llength $sorted]}] [lindex $sorted end]]
}

proc clock_names {pin} {
  return [lmap clock [get_property $pin clocks] {get_full_name $clock}]
}

set unclocked 0
set register_pins [all_registers -clock_pins]
foreach pin $register_pins {
  if {[llength [clock_names $pin]] == 0} {
    incr unclocked
  }
}
check [expr {[llength $register_pins] > 0 && $unclocked == 0}] \
  "$mode $corner: [llength $register_pins] register clock pins, $unclocked reached by no clock"

# BUDGETS
# Per clock and corner: the largest spread of the flops' arrivals and of the SRAM clocks, the largest mean insertion,
# and the window of the SRAM lead on the means (doc/plan.rst, Clock budgets). The shift mode holds the same tree.
set budgets [dict create \
  slow [dict create core_clk {spread 0.71 insertion 3.5} ctrl_clk {spread 0.50 insertion 3.5} \
    sram_spread 0.20 sram_lead {0.8 1.0}] \
  fast [dict create core_clk {spread 0.40 insertion 2.0} ctrl_clk {spread 0.30 insertion 2.0} \
    sram_spread 0.12 sram_lead {0.35 0.65}]]
set budget [dict get $budgets $corner]

# The SRAMs are registers to the timer, the clock gates are not, so their clock pins are found by name.
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set gate_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*"] -filter "lib_pin_name == CLK"]

foreach clock_name {core_clk ctrl_clk} {
  set clock [get_clocks -quiet $clock_name]
  if {$clock eq ""} {
    check 0 "$mode $corner $clock_name: no such clock in $sdc"
    continue
  }
  set groups [dict create flops {} gates {} srams {}]
  set unreached 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set reference [get_property [get_cells -of_objects $pin] ref_name]
    set group [expr {$reference eq $sram_master ? "srams" : "flops"}]
    set value [arrival $pin]
    if {$value eq ""} {
      incr unreached
    } else {
      dict lappend groups $group $value
    }
  }

  foreach pin $gate_pins {
    if {$clock_name in [clock_names $pin]} {
      set value [arrival $pin]
      if {$value eq ""} {
        incr unreached
      } else {
        dict lappend groups gates $value
      }
    }
  }

  set flops [dict get $groups flops]
  check [expr {[llength $flops] > 0 && $unreached == 0}] \
    "$mode $corner $clock_name: [llength $flops] flop clock pins with an arrival, $unreached register clock pins without one"
  if {[llength $flops] == 0} {
    continue
  }
  lassign [summary $flops] flop_min flop_mean flop_max
  puts [format "FIGURE  %s %s %s flops: insertion min %.3f mean %.3f max %.3f ns, skew %.3f ns" \
    $mode $corner $clock_name $flop_min $flop_mean $flop_max [expr {$flop_max - $flop_min}]]
  set spread_budget [dict get $budget $clock_name spread]
  set insertion_budget [dict get $budget $clock_name insertion]
  check [expr {$flop_max - $flop_min <= $spread_budget}] [format "%s %s %s: flop arrivals spread over %.3f ns (budget %.2f)" \
    $mode $corner $clock_name [expr {$flop_max - $flop_min}] $spread_budget]
  check [expr {$flop_mean <= $insertion_budget}] [format "%s %s %s: mean insertion %.3f ns (budget %.2f)" \
    $mode $corner $clock_name $flop_mean $insertion_budget]

  set gates [dict get $groups gates]
  if {[llength $gates] > 0} {
    lassign [summary $gates] gate_min gate_mean gate_max
    puts [format "FIGURE  %s %s %s clock gates (%d): insertion min %.3f mean %.3f max %.3f ns" \
      $mode $corner $clock_name [llength $gates] $gate_min $gate_mean $gate_max]
  }

  # Only core_clk reaches the SRAMs, all fourteen of them.
  set srams [dict get $groups srams]
  if {$clock_name eq "core_clk"} {
    check [expr {[llength $srams] == 14}] "$mode $corner core_clk: [llength $srams] of 14 SRAM clock pins with an arrival"
  }
  if {[llength $srams] > 0} {
    lassign [summary $srams] sram_min sram_mean sram_max
    puts [format "FIGURE  %s %s %s SRAM A_CLK: insertion min %.3f mean %.3f max %.3f ns, skew %.3f ns" \
      $mode $corner $clock_name $sram_min $sram_mean $sram_max [expr {$sram_max - $sram_min}]]
    puts [format "FIGURE  %s %s %s SRAM lead on the flops: %.3f ns on the means, %.3f ns from the latest SRAM to the earliest flop" \
      $mode $corner $clock_name [expr {$flop_mean - $sram_mean}] [expr {$flop_min - $sram_max}]]
    set sram_spread [dict get $budget sram_spread]
    lassign [dict get $budget sram_lead] lead_low lead_high
    set lead [expr {$flop_mean - $sram_mean}]
    check [expr {$sram_max - $sram_min <= $sram_spread}] [format "%s %s core_clk: SRAM clocks spread over %.3f ns (budget %.2f)" \
      $mode $corner [expr {$sram_max - $sram_min}] $sram_spread]
    check [expr {$lead >= $lead_low && $lead <= $lead_high}] [format "%s %s core_clk: SRAM lead %.3f ns on the means (budget %.2f to %.2f)" \
      $mode $corner $lead $lead_low $lead_high]
  }
}

puts [expr {$failures ? "CLOCK CHECK FAIL ($failures)" : "CLOCK CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
