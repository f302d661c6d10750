# Edits of one routed net's wire, for mends of single router markers (flow/amo_bank/route_fix.tcl).
# A wire is read path by path with the database's decoder and written again with its encoder. The
# decoder returns no patch rectangles in Tcl, so these are read from the wire's raw entries, in order.
# Anything that the rewrite does not carry (junctions, shorts, virtual wires, block vias, extended
# points, bus terms, colors) stops it; the wire rewritten unchanged must give back its raw entries, and
# the edited wire is read back and compared with the one intended.
namespace eval wire_edit {}

# markers of a router report as "type srcs layer bbox" strings
proc wire_edit::read_markers {file} {
  set text [read [set channel [open $file]]]
  close $channel
  set markers {}
  foreach {all type srcs bbox layer} [regexp -all -inline \
      {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*) on Layer (\S+)} $text] {
    lappend markers [string trim "$type | [string trim $srcs] | $layer | [string trim $bbox]"]
  }
  if {[llength $markers] != [regexp -all {violation type} $text]} {
    utl::error FLW 999 "unparsed markers in $file"
  }
  return $markers
}

# the raw entries of a wire, opcode and datum each
proc wire_edit::raw_entries {wire} {
  set entries {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend entries "[$wire getOpcode $i]/[$wire getData $i]"
  }
  return $entries
}

# patch rectangles of a wire from its raw entries (opcode 14 and three operands), in order; a wire
# with mask colors stops the rewrite
proc wire_edit::raw_rects {wire} {
  set rects {}
  set count [$wire length]
  for {set i 0} {$i < $count} {incr i} {
    set code [expr {[$wire getOpcode $i] & 0x1f}]
    # mask colors (16) and via colors (17) other than none are not carried
    if {($code == 16 || $code == 17) && [$wire getData $i] != 0} {
      utl::error FLW 982 "colored wire entries in [[$wire getNet] getName] are not carried"
    }
    if {$code == 14} {
      lappend rects [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
        [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
      incr i 3
    }
  }
  return $rects
}

# a wire as a list of paths {layer type rule items}, each item {point x y}, {via name} or {rect ...}
proc wire_edit::read_wire {wire} {
  set rects [raw_rects $wire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $op \
      $odb::dbWireDecoder_PATH {
        if {$path ne ""} {
          lappend paths $path
        }
        set path [list [[$decoder getLayer] getName] [$decoder getWireType] NULL {}]
      } \
      $odb::dbWireDecoder_RULE {
        lset path 2 [[[$decoder getRule] getNonDefaultRule] getName]
      } \
      $odb::dbWireDecoder_POINT {
        lassign [$decoder getPoint] x y
        set items [lindex $path 3]
        lappend items [list point $x $y]
        lset path 3 $items
      } \
      $odb::dbWireDecoder_TECH_VIA {
        set items [lindex $path 3]
        lappend items [list via [[$decoder getTechVia] getName]]
        lset path 3 $items
      } \
      $odb::dbWireDecoder_RECT {
        if {[llength $rects] == 0} {
          utl::error FLW 980 "more patch rectangles decoded than stored in [[$wire getNet] getName]"
        }
        set items [lindex $path 3]
        lappend items [list rect {*}[lindex $rects 0]]
        lset path 3 $items
        set rects [lrange $rects 1 end]
      } \
      $odb::dbWireDecoder_ITERM {
        set items [lindex $path 3]
        lappend items [list iterm [[$decoder getITerm] getId]]
        lset path 3 $items
      } \
      default {
        utl::error FLW 981 "wire entry $op of [[$wire getNet] getName] is not carried by the rewrite"
      }
  }
  if {$path ne ""} {
    lappend paths $path
  }

  if {[llength $rects] != 0} {
    utl::error FLW 983 "patch rectangles left over in [[$wire getNet] getName]"
  }
  return $paths
}

# writes a wire anew from a list of paths
proc wire_edit::write_wire {net paths} {
  set tech [[ord::get_db] getTech]
  set block [ord::get_db_block]
  set wire [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach path $paths {
    lassign $path layer_name type rule_name items
    set layer [$tech findLayer $layer_name]
    if {$rule_name eq "NULL"} {
      $encoder newPath $layer $type
    } else {
      set rule [$block findNonDefaultRule $rule_name]
      if {$rule eq "NULL"} {
        set rule [$tech findNonDefaultRule $rule_name]
      }
      if {$rule eq "NULL"} {
        utl::error FLW 984 "rule $rule_name not found"
      }
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL"} {
        utl::error FLW 985 "rule $rule_name has no rule on $layer_name"
      }
      $encoder newPath $layer $type $layer_rule
    }
    foreach item $items {
      switch -- [lindex $item 0] {
        point { $encoder addPoint [lindex $item 1] [lindex $item 2] }
        via { $encoder addTechVia [$tech findVia [lindex $item 1]] }
        rect { $encoder addRect {*}[lrange $item 1 4] }
        iterm { $encoder addITerm [odb::dbITerm_getITerm $block [lindex $item 1]] }
      }
    }
  }
  $encoder end

}

# moves every point {x y} of a net's wire listed in moves ({x y x' y'} each) and writes it again;
# returns the number of points moved, and stops unless each listed point was found
proc wire_edit::move_points {net moves} {
  set paths [read_wire [$net getWire]]
  # the rewrite of the wire as it is must give back its raw entries unchanged
  set before [raw_entries [$net getWire]]
  write_wire $net $paths
  if {[raw_entries [$net getWire]] ne $before} {
    utl::error FLW 979 "the unchanged rewrite of [$net getName] differs from its stored wire"
  }
  set count 0
  foreach move $moves {
    lassign $move x y nx ny
    set found 0
    set edited {}
    foreach path $paths {
      set items {}
      foreach item [lindex $path 3] {
        if {[lindex $item 0] eq "point" && [lindex $item 1] == $x && [lindex $item 2] == $y} {
          set item [list point $nx $ny]
          incr found
        }
        lappend items $item
      }
      lset path 3 $items
      lappend edited $path
    }
    if {$found == 0} {
      utl::error FLW 986 "point $x $y not in the wire of [$net getName]"
    }
    incr count $found
    set paths $edited
  }
  write_wire $net $paths
  set written [read_wire [$net getWire]]
  if {$written ne $paths} {
    utl::error FLW 987 "the wire of [$net getName] reads back otherwise than written"
  }
  return $count
}
