# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# BLOCK GRID
# Metal1 rails under the rows and TopMetal1 stripes north to south, which also carry the block's pins. TopMetal2 is
# the chip's and stays empty.
define_pdn_grid -name block_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid block_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid block_grid -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_connect -grid block_grid -layers {Metal1 TopMetal1}

# MACRO GRID
# Metal5 stripes east to west cross the macros' upright Metal4 pins. Metal5 is the only signal layer over a macro, so
# the pairs take a quarter of it there: 2 um of VDD and 2 um of VSS in every 16 um.
define_pdn_grid -name sram_grid -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -voltage_domains CORE \
  -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.00 -spacing 6.00 -pitch 16.00 -offset 4.00
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
