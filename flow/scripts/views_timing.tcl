set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_OUT)
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)

# CONSTRAINTS AFTER THE TREE
# With the tree marked built, each port budget counts from the register nearest the mean clock arrival of this
# corner, so the parasitics are read first. The register differs between corners. The output loads that the
# constraints set are timed only once the parasitics are read again. Only one corner is loaded, since with several
# the latencies mix.
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc flow/constraints/ah_transform.$mode.sdc
read_spef $::env(VIEWS_SPEF)

# SUMMARY
set path $out/reports/timing.$mode.$corner.rpt
set report [open $path w]
puts $report "mode $mode, corner $corner"
puts $report "libraries: [lmap lib $::env(VIEWS_LIBS) {file tail $lib}]"
puts $report "parasitics: $::env(VIEWS_SPEF)"
foreach clock {core_clk ctrl_clk} {
  puts $report "port budgets of $clock count from [get_full_name [lindex [at_mean_arrival $clock] end]]"
}
set endpoints [llength [sta::endpoints]]
foreach {check side} {setup max hold min} {
  puts $report [format "%-5s worst slack %8.3f ns  TNS %10.3f ns  violating endpoints %d of %d" $check \
    [expr {[sta::worst_slack_cmd $side] * 1e9}] [expr {[sta::total_negative_slack_cmd $side] * 1e9}] \
    [sta::endpoint_violation_count $side] $endpoints]
}
close $report

# WORST PATHS
report_checks -path_delay max -group_path_count 5 -format end -digits 3 >> $path
report_checks -path_delay min -group_path_count 5 -format end -digits 3 >> $path
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $path
report_checks -path_delay min -fields {slew cap fanout} -digits 3 >> $path

# CONSTRAINTS VIEW
write_sdc -no_timestamp $out/ah_transform.$mode.$corner.sdc
