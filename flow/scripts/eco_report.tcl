# CORNERS
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env(REPORT_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $library
  }
}

# FINAL DATABASE
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# EXTRACTED PARASITICS
# The final report's one extraction, with its capacitance scaled for each corner as sign-off scales it (1.12 at slow,
# 0.88 at fast).
foreach {corner scale} {slow 1.12 fast 0.88} {
  set in [open $::env(REPORT_SPEF) r]
  set out [open $::env(REPORT_WORK)/parasitics_$corner.spef w]
  set done 0
  while {[gets $in line] >= 0} {
    if {!$done && [string match {\*C_UNIT *} $line]} {
      lassign $line keyword value unit
      set line "*C_UNIT [expr {$value * $scale}] $unit"
      set done 1
    }
    puts $out $line
  }
  close $in
  close $out
  if {!$done} {
    utl::error FLW 962 "No C_UNIT line in $::env(REPORT_SPEF)"
  }
  read_spef -corner $corner $::env(REPORT_WORK)/parasitics_$corner.spef
}

# SLACK
puts "TIMING $::env(REPORT_ODB)"
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach {check min_max} {setup max hold min} {
    puts [format "  %-4s %-5s worst slack %8s ns   TNS %10s ns" $corner $check \
      [sta::format_time [sta::worst_slack_scene $scene $min_max] 3] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene $min_max] 3]]
  }
}
foreach min_max {max min} {
  puts "violating endpoints, [expr {$min_max eq "max" ? "setup" : "hold"}], both corners:\
    [sta::endpoint_violation_count $min_max]"
}
report_checks -corner slow -path_delay max -format end -group_path_count 5
report_checks -corner fast -path_delay min -format end -group_path_count 5
report_checks -corner slow -path_delay max -fields {slew cap fanout}
