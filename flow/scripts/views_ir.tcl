foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
set ::clock_tree_built 1
read_sdc flow/constraints/ah_transform.func.sdc
read_spef $::env(VIEWS_SPEF)

# POWER
# Vectorless: OpenSTA's default activity at the inputs, carried through the logic. On the base it gives several
# times the power of the testbench workload, so the drop here is an upper figure.
report_power -digits 4

# STATIC DROP
# Each rail is fed over its TopMetal1 pins, the top layer of the block grid.
foreach {net voltage} [list VDD $::env(VIEWS_SUPPLY) VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  analyze_power_grid -net $net -source_type FULL -voltage_file $::env(VIEWS_OUT)/reports/ir_drop.$net.csv
}
