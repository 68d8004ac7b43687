# FIXED WIRES for an ECO's detailed route, sourced by eco/eco_size_paths.tcl.
#
# The detailed router rips up and routes again every net in the regions where the ECO's new wires break a rule, so
# that nets which the ECO did not touch come out with new wires: on the revision, the path sizing step touched 89 nets
# and 484 nets differed after its route, nine aligner nets among them detoured by 0.05 to 0.34 pF
# (runs/eco_revision_eleventh.rst, runs/eco_revision_twelfth.rst). The router takes a net whose wire is encoded as
# FIXED as an obstacle, and with any such net it runs every iteration in its incremental rip-up mode. fix_wires
# encodes the wires of the nets that the ECO does not route again as FIXED before the route, and release_wires
# encodes them as ROUTED again before the database is written.
#
# A wire is encoded again path by path from its decoded form; afterwards its data and operation codes are compared
# with the old ones, the wire type bits of the codes aside, and any difference stops the run. The decoder's Tcl binding does not
# return a patch rectangle's offsets, so they are read from the wire's entries (an operation code 14 and three operands,
# in the order of the decoded rectangles), which the comparison checks too. Nets whose wires hold a non-default rule,
# a short or virtual path, or colours, keep their type and are counted.

# Operation codes of dbWireDecoder::next.
array set ::wire_op {
  0 PATH 1 JUNCTION 2 SHORT 3 VWIRE 4 POINT 5 POINT_EXT 6 VIA 7 TECH_VIA 8 RECT 9 ITERM 10 BTERM 11 RULE 12 END
  13 COLOR 14 VIA_COLOR
}

# The wire's raw form: each entry's data and operation code without its wire type bits (the low five bits).
proc wire_raw {wire} {
  set raw {}
  set n [$wire length]
  for {set i 0} {$i < $n} {incr i} {
    lappend raw [$wire getData $i] [expr {[$wire getOpcode $i] & 0x1f}]
  }
  return $raw
}

# Encodes the wire of net again with every path of type type (FIXED or ROUTED). Returns 1, or 0 where the wire holds
# something that this does not encode again (it is then left as it was).
proc encode_wire_type {net type} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set before [wire_raw $wire]
  # Patch rectangles' offsets, in the wire's order.
  set rects {}
  set n [$wire length]
  for {set i 0} {$i < $n} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 14} {
      if {$i + 3 >= $n} {
        utl::error FLW 984 "Fixed wires: a patch rectangle of [$net getName] ends its wire"
      }
      set rect {}
      for {set j 0} {$j < 4} {incr j} {
        if {$j > 0 && ([$wire getOpcode [expr {$i + $j}]] & 0x1f) != 11} {
          utl::error FLW 985 "Fixed wires: a patch rectangle of [$net getName] has no operand $j"
        }
        lappend rect [$wire getData [expr {$i + $j}]]
      }
      lappend rects $rect
    }
  }
  set rect_index 0
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while 1 {
    set op $::wire_op([$decoder next])
    switch -- $op {
      END {
        break
      }
      PATH {
        lappend ops [list PATH [$decoder getLayer]]
      }
      JUNCTION {
        lappend ops [list JUNCTION [$decoder getJunctionValue]]
      }
      POINT {
        lappend ops [list POINT [$decoder getJunctionId] {*}[$decoder getPoint]]
      }
      POINT_EXT {
        lappend ops [list POINT_EXT [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      }
      VIA {
        lappend ops [list VIA [$decoder getJunctionId] [$decoder getVia]]
      }
      TECH_VIA {
        lappend ops [list TECH_VIA [$decoder getJunctionId] [$decoder getTechVia]]
      }
      RECT {
        if {$rect_index >= [llength $rects]} {
          utl::error FLW 986 "Fixed wires: [$net getName] decodes more patch rectangles than its wire holds"
        }
        lappend ops [list RECT {*}[lindex $rects $rect_index]]
        incr rect_index
      }
      ITERM {
        lappend ops [list ITERM [$decoder getITerm]]
      }
      BTERM {
        lappend ops [list BTERM [$decoder getBTerm]]
      }
      default {
        return 0
      }
    }
  }
  # A junction names an entry of the old wire; the new wire's entries are mapped as they are written.
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set ids [dict create]
  foreach entry $ops {
    set args [lassign $entry op]
    switch -- $op {
      PATH {
        $encoder newPath [lindex $args 0] $type
      }
      JUNCTION {
        $encoder newPath [dict get $ids [lindex $args 0]] $type
      }
      POINT {
        lassign $args old x y
        dict set ids $old [$encoder addPoint $x $y]
      }
      POINT_EXT {
        lassign $args old x y ext
        dict set ids $old [$encoder addPoint $x $y $ext]
      }
      VIA {
        lassign $args old via
        dict set ids $old [$encoder addVia $via]
      }
      TECH_VIA {
        lassign $args old via
        dict set ids $old [$encoder addTechVia $via]
      }
      RECT {
        $encoder addRect {*}$args
      }
      ITERM {
        $encoder addITerm [lindex $args 0]
      }
      BTERM {
        $encoder addBTerm [lindex $args 0]
      }
    }
  }
  $encoder end
  if {[wire_raw [$net getWire]] ne $before} {
    utl::error FLW 980 "Fixed wires: the wire of [$net getName] changed when encoded as $type"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  $decoder next
  if {[$decoder getWireType] ne $type} {
    utl::error FLW 981 "Fixed wires: the wire of [$net getName] reads [$decoder getWireType], not $type"
  }
  return 1
}

# Every signal net with a wire that is not in the dict skip is encoded as FIXED. Returns the names fixed.
proc fix_wires {block skip} {
  set fixed {}
  set kept 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $skip [$net getName]]} {
      continue
    }
    if {[encode_wire_type $net FIXED]} {
      lappend fixed [$net getName]
    } else {
      incr kept
    }
  }
  puts "Fixed wires: [llength $fixed] nets fixed for the route, $kept left as routed (rules, shorts or colours)"
  return $fixed
}

# The nets that fix_wires fixed, encoded as ROUTED again.
proc release_wires {block names} {
  set released 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      utl::error FLW 982 "Fixed wires: net $name has no wire to release"
    }
    if {![encode_wire_type $net ROUTED]} {
      utl::error FLW 983 "Fixed wires: net $name could not be encoded as routed again"
    }
    incr released
  }
  puts "Fixed wires: $released nets released"
}
