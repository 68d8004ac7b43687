set stage $::env(TRIAL_STAGE)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
# The global-route database keeps its guides, so that stage is read with routed wire lengths.
if { [string match "5_*" $stage] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
if { [string match "4_*" $stage] || [string match "5_*" $stage] } {
  set_propagated_clock [all_clocks]
}

# SIZE
set cells [get_cells *]
set buffers [get_cells -filter "ref_name =~ sg13g2_buf_*" *]
set flops [all_registers -cells]
puts "cells [llength $cells] buffers [llength $buffers] sequential [llength $flops]"
report_design_area

# STATE LOOP
set state_clk [get_pins state_q*/CLK]
set state_d [get_pins state_q*/D]
report_checks -from $state_clk -to $state_d -path_delay max -format full_clock_expanded \
  -fields {fanout cap slew} -digits 3

# A gate belongs to an S-box while its fan-in is one byte of the state register alone.
# Buffers from repair are counted apart.
set path [lindex [find_timing_paths -from $state_clk -to $state_d -path_delay max] 0]
set sbox_gates 0
set other_gates 0
set repair_buffers 0
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  if { [get_property $pin direction] != "output" || [get_property $pin lib_pin_name] == "Q" } {
    continue
  }
  if { [string match "sg13g2_buf_*" [get_property [get_cells -of_objects $pin] ref_name]] } {
    incr repair_buffers
    continue
  }
  set bytes {}
  set foreign 0
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    if { [regexp {^state_q\[([0-9]+)\]} [get_full_name $start] match bit] } {
      lappend bytes [expr { (127 - $bit) / 8 }]
    } else {
      set foreign 1
    }
  }
  if { !$foreign && [llength [lsort -unique $bytes]] == 1 } {
    incr sbox_gates
  } else {
    incr other_gates
  }
}
puts "loop path: S-box $sbox_gates gates, MixColumns to multiplexer $other_gates gates, $repair_buffers buffers"

# KEY LOOP
report_checks -from [get_pins round_key_q*/CLK] -to [get_pins round_key_q*/D] -path_delay max \
  -digits 3 -format end

# WHOLE BLOCK
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end -digits 3
