# Antenna procedures of the ECO stage, sourced by flow/scripts/eco_apply.tcl and eco/eco_resume.tcl.

# Each pin of the block that breaks the antenna rule, with its net, from check_antennas' report of violating nets.
proc violating_antenna_pins {report} {
  check_antennas -report_violating_nets -report_file $report
  return [read_antenna_report $report]
}

# The same from a report that check_antennas wrote earlier.
proc read_antenna_report {report} {
  set pins [dict create]
  set handle [open $report]
  set net ""
  set current ""
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
      set net $name
      set current ""
    } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
      set current $pin
    } elseif {[string match "*VIOLATED*" $line]} {
      if {$net eq "" || $current eq ""} {
        utl::error FLW 954 "Antenna report $report: a violation outside a net and pin: $line"
      }
      dict set pins $current $net
    }
  }
  close $handle
  return $pins
}

