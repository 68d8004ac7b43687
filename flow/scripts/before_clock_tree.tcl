source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# SRAM CLOCK PINS
# The SRAM clock pins leave core_clk before the tree is built and get their own early branch afterwards
# (after_clock_tree.tcl). The SRAMs' input hold at the slow corner exceeds a flop's clock to output by about 0.7 ns.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  if {[[$pin getNet] getName] ne "core_clk"} {
    utl::error FLW 950 "[$inst getName]/A_CLK is on [[$pin getNet] getName], not on core_clk"
  }
  $pin disconnect
  lappend ::sram_clock_pins $pin
}
puts "SRAM clock pins taken off core_clk: [llength $::sram_clock_pins]"

# BAND TAPS
if {$::env(CTS_BAND_TAPS)} {
  source [file join [file dirname [info script]] clock_band_taps.tcl]
}
