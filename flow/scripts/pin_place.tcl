# BANDS FROM THE MACROS
# Band B lies between the copy-buffer rows and band C between the packet-buffer rows. The spine lies between the
# west and east macro columns.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc macro_box {block pattern} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  utl::error FLW 910 "No macro matches $pattern"
}

set band_b_bottom [[macro_box $block "u_copy_buffer?u_ram_b0_lo?u_macro"] yMax]
set band_b_top [[macro_box $block "u_copy_buffer?u_ram_b1_lo?u_macro"] yMin]
set band_c_bottom [[macro_box $block "u_packet_buffer?u_ram_b0_lo?u_macro"] yMax]
set band_c_top [[macro_box $block "u_packet_buffer?u_ram_b1_lo?u_macro"] yMin]
set spine_left [[macro_box $block "u_key_store?u_ram_k1_lo?u_macro"] xMax]
set spine_right [[macro_box $block "u_key_store?u_ram_k1_hi?u_macro"] xMin]

# PIN LISTS
# Buses go in bit order so that byte lanes stay together. The south edge runs register port, clocks and resets,
# then scan, west to east, with core_clk near the middle of the spine.
proc port_names {block patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

set west_pins [port_names $block {in_valid in_ready in_sop in_eop in_last_bytes* in_sa_index* in_egress in_l3_offset*
                                  in_esn in_seq_high* in_data*}]
set east_pins [port_names $block {out_valid out_ready out_sop out_eop out_last_bytes* out_status* out_data*}]
set south_pins [port_names $block {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata* ctrl_rst_n ctrl_clk
                                   core_clk core_rst_n scan_en scan_mode scan_in* scan_out*}]

set placed [expr {[llength $west_pins] + [llength $east_pins] + [llength $south_pins]}]
if {$placed != [llength [$block getBTerms]]} {
  utl::error FLW 911 "Pin lists hold $placed of [llength [$block getBTerms]] ports"
}

# PLACEMENT
# Pins are spread evenly over the middle 80% of their band or of the spine, each on a routing track. Edge pins use
# Metal3 and south pins Metal2, the layers that run across each edge.
proc spread_pins {names edge low high die dbu} {
  set count [llength $names]
  set first [expr {$low + 0.1 * ($high - $low)}]
  set step [expr {0.8 * ($high - $low) / $count}]
  set index 0
  foreach name $names {
    set along [expr {($first + ($index + 0.5) * $step) / double($dbu)}]
    if {$edge eq "south"} {
      set x [expr {round($along / 0.48) * 0.48}]
      place_pin -pin_name $name -layer Metal2 -location [list $x 0] -pin_size {0.30 1.44} -force_to_die_boundary
    } else {
      set y [expr {round($along / 0.42) * 0.42}]
      set x [expr {$edge eq "west" ? 0 : double([$die xMax]) / $dbu}]
      place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size {1.44 0.30} -force_to_die_boundary
    }
    incr index
  }
}

spread_pins $west_pins west $band_b_bottom $band_b_top $die $dbu
spread_pins $east_pins east $band_c_bottom $band_c_top $die $dbu
spread_pins $south_pins south $spine_left $spine_right $die $dbu
puts "Pins placed: [llength $west_pins] west, [llength $east_pins] east, [llength $south_pins] south"
