foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)

# The router takes the clock nets from the constraints, as it did in the flow.
set ::clock_tree_built 1
read_sdc flow/constraints/ah_transform.flow.sdc

# GLOBAL ROUTE OF THE FINAL NETLIST
# The global router takes a net with wires as routed and leaves it out, so the detailed wiring is taken off in this
# session (nothing is written back) and every net is routed again with the flow's settings.
set removed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "Detailed wiring taken off $removed nets"

source flow/scripts/before_global_route.tcl
global_route -congestion_iterations 50 -congestion_report_file $::env(VIEWS_OUT)/reports/congestion_overflow.rpt \
  -allow_congestion -verbose
