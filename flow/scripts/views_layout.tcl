set out $::env(VIEWS_OUT)
read_db $::env(VIEWS_ODB)

# ABSTRACT
# Each layer that the block uses is blocked over the block, apart from the pins. TopMetal2 is left open.
write_abstract_lef -bloat_occupied_layers $out/ah_transform.lef

# NETLISTS
# Fill cells hold no devices, so both netlists leave them out. Antenna diodes hold no logic but are devices, so only
# the netlist with supply pins, the one for chip-level LVS, keeps them.
set fill_cells {}
set diode_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    switch [$master getType] {
      CORE_SPACER { lappend fill_cells [$master getName] }
      CORE_ANTENNACELL { lappend diode_cells [$master getName] }
    }
  }
}
write_verilog -remove_cells [concat $fill_cells $diode_cells] $out/ah_transform.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $out/ah_transform.pg.v
