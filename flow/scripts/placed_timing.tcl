# PLACED TIMING
# Setup repair on the legal placement, with placement parasitics at the slow corner, to judge the placed design
# before the clock tree. The stock flow repairs setup only after the tree.
read_db $::env(PLACED_ODB)
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(SRAM_SLOW_LIB)
read_sdc $::env(PLACED_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
estimate_parasitics -placement

puts "BEFORE REPAIR"
report_worst_slack -max
report_tns

# Every move, rebuffering included. With each unit whole in its region it beat the sizing moves alone by 0.8 to
# 0.9 ns of WNS and at least halved TNS, where on the spread-out placement it had strung buffers along side paths.
repair_timing -setup -skip_pin_swap -max_passes $::env(PLACED_REPAIR_PASSES)
estimate_parasitics -placement

puts "AFTER FIRST REPAIR"
report_worst_slack -max
report_tns

# BUFFER CHAINS
# Rebuffering still strings single-fanout buffers in series on the input-port paths (up to twelve in a row, 1.3 ns).
# Take out every rebuffer cell that drives exactly one pin, then repair again by sizing alone. Names are listed
# explicitly, since remove_buffers without arguments would strip every buffer, the clock tree's too.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match "*rebuffer*" [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  if {$output ne "NULL" && [llength [$output getITerms]] == 2} {
    lappend chained [$inst getName]
  }
}
puts "chained rebuffer cells removed: [llength $chained]"
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
}
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -sequence "unbuffer,sizeup,swap,clone,split" -max_passes $::env(PLACED_REPAIR_PASSES)
detailed_placement
estimate_parasitics -placement

puts "AFTER REPAIR"
report_worst_slack -max
report_tns
report_worst_slack -min
check_placement -verbose

# WORST SLACK BY REGISTER GROUP
set paths [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0]
puts "violating endpoints: [llength $paths]"
set groups {}
foreach path $paths {
  set names {}
  foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
    set name [get_full_name $pin]
    regsub {/[A-Z_]+(\[[0-9]+\])?$} $name {} name
    regsub -all {\[[0-9]+\]} $name {[*]} name
    regsub {_q.*$} $name {_q} name
    lappend names $name
  }
  set key [join $names " -> "]
  set slack [get_property $path slack]
  if {![dict exists $groups $key] || [dict get $groups $key] > $slack} {
    dict set groups $key $slack
  }
}

# INSIDE AND ACROSS UNITS
# A unit is the instance under the top level (an engine counts as one), and a port counts as a unit of its own.
set tally [dict create inside {0 0.0} across {0 0.0}]
foreach path $paths {
  set ends {}
  foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
    regexp {^(gen_engine\[[0-9]+\]|u_[a-z_]+|[a-z_]+)} [get_full_name $pin] -> unit
    lappend ends $unit
  }
  set kind [expr {[lindex $ends 0] eq [lindex $ends 1] ? "inside" : "across"}]
  lassign [dict get $tally $kind] count worst
  dict set tally $kind [list [incr count] [expr {min($worst, [get_property $path slack])}]]
}
dict for {kind figures} $tally {
  puts [format "%-6s units: %5d violating endpoints, worst %.3f" $kind {*}$figures]
}

set rows {}
dict for {key slack} $groups {
  lappend rows [list $slack $key]
}
foreach row [lrange [lsort -real -index 0 $rows] 0 59] {
  puts [format "%8.3f  %s" {*}$row]
}
report_checks -path_delay max -fields {fanout cap slew} -digits 3
write_db $::env(PLACED_REPAIRED_ODB)
