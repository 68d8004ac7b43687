# CHIP-SIDE READ
# The abstract and the three timing models, read and linked under a one-instance top as a chip session takes them.
read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_OUT)/ah_transform.lef
foreach corner $::env(VIEWS_CORNERS) {
  read_liberty $::env(VIEWS_OUT)/ah_transform.$corner.lib
}

set top $::env(VIEWS_OUT)/work/views_top.v
set handle [open $top w]
puts $handle "module views_top;\n  ah_transform u_block ();\nendmodule"
close $handle
read_verilog $top
link_design views_top

set models [llength [get_lib_cells */ah_transform]]
if {$models != [llength $::env(VIEWS_CORNERS)]} {
  error "$models timing models of ah_transform, one for each corner expected"
}
puts "Linked ah_transform with its abstract and $models timing models"
