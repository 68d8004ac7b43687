# SRAM PIN TIMING
# Worst setup and hold slack at every SRAM input pin, and on the read paths from A_DOUT, for one corner per session
# (SRAM_CORNER = slow or fast), on the final database with the flow's extracted parasitics at sign-off's scale for the
# corner (FINAL_SPEF).
set corner $::env(SRAM_CORNER)
set corner_files [dict create \
  slow [list sg13g2_stdcell_slow_1p08V_125C.lib RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib] \
  fast [list sg13g2_stdcell_fast_1p32V_m40C.lib RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib]]
lassign [dict get $corner_files $corner] cell_lib sram_lib
read_liberty $::env(PLATFORM_DIR)/lib/$cell_lib
read_liberty $::env(SRAM_LIB_DIR)/$sram_lib
read_db $::env(FINAL_ODB)
set ::clock_tree_built 1
read_sdc $::env(FINAL_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FINAL_SPEF)

# INPUT PINS
set inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist"] \
  -filter "direction == input"]
set groups [dict create]
foreach pin $inputs {
  set name [get_full_name $pin]
  if {[string match */A_CLK $name] || ![regexp {/(A_[A-Z]+)(\[[0-9]+\])?$} $name -> kind]} {
    continue
  }
  foreach check {max min} {
    set path [find_timing_paths -to $pin -path_delay $check]
    if {$path eq ""} {
      continue
    }
    set slack [get_property $path slack]
    set key "$kind $check"
    if {![dict exists $groups $key] || [dict get $groups $key] > $slack} {
      dict set groups $key $slack
    }
  }
}
puts "SRAM input pins at the $corner corner: [llength $inputs] pins"
foreach key [lsort [dict keys $groups]] {
  lassign $key kind check
  puts [format "  %-8s %-5s worst slack %7.3f ns" $kind [expr {$check eq "max" ? "setup" : "hold"}] [dict get $groups $key]]
}

# READ PATHS
foreach check {max min} {
  set path [find_timing_paths -through [get_pins -hierarchical */A_DOUT*] -path_delay $check]
  puts [format "  A_DOUT   %-5s worst slack %7.3f ns" [expr {$check eq "max" ? "setup" : "hold"}] [get_property $path slack]]
}
