set root  [file normalize [file join [file dirname [info script]] .. ..]]
set build [file join $root build reg_tb]
set lib   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set files [list ah_reg_port.sv ah_reg_cdc.sv ah_sync.sv ah_clock_gate.sv]

foreach top {ah_reg_port ah_reg_cdc} {
  yosys design -reset
  yosys read_liberty -lib $lib
  yosys read_slang --top $top {*}[lmap file $files {file join $root rtl $file}]
  yosys synth -top $top -flatten
  yosys tee -q -o [file join $build $top.generic.stat] stat

  # Kit cells, for a count comparable with the plan's budget
  yosys dfflibmap -liberty $lib
  yosys abc -liberty $lib
  yosys opt_clean
  yosys tee -q -o [file join $build $top.mapped.stat] stat -liberty $lib
}
