# INPUTS
# FLOW_CHECK_ODB is the database and FLOW_CHECK_SDC the constraints to read with it. With FLOW_CHECK_SCOPE=sdc the
# script stops once they are read. .ci/run fails on any warning printed between the two SDC markers.
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set failures 0
proc check {ok text} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}]  $text"
  if {!$ok} {
    incr failures
  }
}

define_corners slow fast
foreach corner {slow fast} cells {slow_1p08V_125C fast_1p32V_m40C} sram {slow_1p08V_125C fast_1p32V_m55C} {
  read_liberty -corner $corner $kit/lib/sg13g2_stdcell_$cells.lib
  read_liberty -corner $corner $kit/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram.lib
}
read_db $::env(FLOW_CHECK_ODB)
set block [ord::get_db_block]

# CONSTRAINTS
# Read with echo, so that the log shows each command next to any warning that it raised.
puts "SDC READ BEGIN"
foreach sdc $::env(FLOW_CHECK_SDC) {
  read_sdc -echo $sdc
}
puts "SDC READ END"
if {[info exists ::env(FLOW_CHECK_SCOPE)] && $::env(FLOW_CHECK_SCOPE) eq "sdc"} {
  exit 0
}

sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -multiple_clock -no_clock -loops \
  -generated_clocks
set report [sta::redirect_string_end]

# An endpoint that check_setup calls unconstrained passes only if it is a scan pin that stitching has not reached yet
# (no net), or if a set_max_delay bounds it, as for the reset synchronizers' first stages. An input without a delay
# passes only if a set_max_delay bounds its paths.
set unstitched 0
set bounded {}
set open {}
set section ""
foreach line [split $report "\n"] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} {
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {[string match "*unconstrained endpoint*" $section]} {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && $pin ne "" && [$pin net] eq "NULL"} {
      incr unstitched
      continue
    }
    sta::redirect_string_begin
    report_checks -to $pin -path_delay max -format end
    set path [sta::redirect_string_end]
    if {[regexp {\d+\.\d+\s+\S+\s+\(?(MET|VIOLATED)\)?} $path]} {
      lappend bounded $name
      continue
    }
  } elseif {[string match "*missing set_input_delay*" $section]} {
    sta::redirect_string_begin
    report_checks -from [get_ports $name] -path_delay max -format end
    set path [sta::redirect_string_end]
    if {[regexp {\d+\.\d+\s+\S+\s+\(?(MET|VIOLATED)\)?} $path]} {
      lappend bounded $name
      continue
    }
  }
  lappend open "$section: $name"
}
puts "Scan pins awaiting stitching: $unstitched"
puts "Bounded by set_max_delay alone: [join $bounded {, }]"
foreach item $open {
  puts "  $item"
}
check [expr {[llength $open] == 0}] "check_setup: [llength $open] findings beyond unstitched scan pins and bounded asynchronous inputs"

# MACROS
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] ""]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set illegal {}
foreach first $macros {
  set box [$first getBBox]
  set ok [expr {[$first isFixed] && [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 &&
                [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  foreach second $macros {
    set other [$second getBBox]
    if {$first ne $second && [$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
        [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      set ok 0
    }
  }
  if {!$ok} {
    lappend illegal [$first getName]
  }
}
check [expr {[llength $macros] > 0 && [llength $illegal] == 0}] \
  "[llength $macros] macros fixed, on the manufacturing grid, inside the core and apart ([llength $illegal] not: [lrange $illegal 0 2])"

# SUPPLIES
# Every supply pin of every instance is on VDD or VSS. The grid itself must be whole, which check_power_grid judges
# without the standard cells, since they are not yet on their rows after global placement.
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
check [expr {[llength $loose] == 0}] "supply pins on VDD and VSS ([llength $loose] not: [lrange $loose 0 2])"
foreach net {VDD VSS} {
  set failed [catch {check_power_grid -net $net -floorplanning} message]
  check [expr {!$failed}] "check_power_grid -net $net -floorplanning [expr {$failed ? $message : ""}]"
}

puts [expr {$failures ? "FLOW CHECK FAIL ($failures)" : "FLOW CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
