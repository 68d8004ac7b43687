# LAYER PARASITICS
# The platform's values, with the wire capacitance fitted to the third pass's routed block and scaled for each corner
# as sign-off scales its extraction (1.12 at slow, 0.88 at fast). The platform gives Metal5 0.086 fF/um, and the
# extraction of the routed block 0.197 fF/um, so the long nets that run on Metal5 over the SRAMs were read 1.45 times
# too light at global route (runs/route_fourth.rst). Cut resistance is the technology LEF's.
source $::env(PLATFORM_DIR)/setRC.tcl

foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach {layer resistance capacitance} {
    Metal2 2.53519E-03 0.155E-03
    Metal3 1.54329E-03 0.178E-03
    Metal4 6.31424E-04 0.179E-03
    Metal5 6.84051E-04 0.197E-03
  } {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.80E-04 * $scale}]
  set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $corner -via $via -resistance 20.0E-3
  }
}
