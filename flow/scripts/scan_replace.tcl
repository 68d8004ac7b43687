# SCAN REPLACEMENT
# This must come before the power grid, since scan_replace fails on this kit once the grid is built.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

# SCAN ENABLE
# Every scan flop takes scan_en now, so that case analysis on it selects the functional or the shift path in each
# mode. The scan inputs stay open until the chains are stitched.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set enabled 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if {[[$inst getMaster] isSequential] && $pin ne "NULL" && [$pin getNet] eq "NULL"} {
    $pin connect $scan_enable
    incr enabled
  }
}
puts "Scan flops on scan_en: $enabled"
