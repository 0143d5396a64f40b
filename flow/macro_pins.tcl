# Signal nets whose routed wire does not reach one of their macro pins
#
# Sourced by flow/reconnect.tcl. A pin counts as reached when a wire segment
# or via of its net on the pin's layer touches the pin's box. This picks the
# nets that the reconnect stage routes again; it is no sign-off check, which
# stays with signoff's routing and lvs groups.

# Boxes {layer xmin ymin xmax ymax} of an instance pin, in the block's units
proc mvv_iterm_boxes {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] left bottom
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    error "mvv reconnect: [$inst getName] has orientation $orient, not read here"
  }
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      set x1 [$box xMin]; set x2 [$box xMax]; set y1 [$box yMin]; set y2 [$box yMax]
      if {$orient in {MY R180}} { lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2 }
      if {$orient in {MX R180}} { lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2 }
      lappend boxes [list [$layer getName] [expr {$left + $x1}] [expr {$bottom + $y1}] \
        [expr {$left + $x2}] [expr {$bottom + $y2}]]
    }
  }
  return $boxes
}

# Segments {layer x1 y1 x2 y2} of a net's wire; a via is a point on both of
# its layers. The router's small patches (RECT) are not read.
proc mvv_wire_segments {wire} {
  set segments {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last {}
  while 1 {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last] == 2} {
        lappend segments [list $layer {*}$last {*}$point]
      } else {
        lappend segments [list $layer {*}$point {*}$point]
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set below $layer
      set layer [[$decoder getLayer] getName]
      if {[llength $last] == 2} {
        lappend segments [list $below {*}$last {*}$last]
        lappend segments [list $layer {*}$last {*}$last]
      }
    }
  }
  return $segments
}

proc mvv_touches {segment box} {
  lassign $segment slayer x1 y1 x2 y2
  lassign $box blayer bx1 by1 bx2 by2
  if {$slayer ne $blayer} { return 0 }
  return [expr {min($x1, $x2) <= $bx2 && max($x1, $x2) >= $bx1 && min($y1, $y2) <= $by2 && max($y1, $y2) >= $by1}]
}

# {net {inst/pin ...}} for every signal net with a macro pin that its wire
# does not reach
proc mvv_open_macro_pins {block} {
  set found [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      set boxes [mvv_iterm_boxes $iterm]
      set wire [$net getWire]
      set reached 0
      if {$wire ne "NULL"} {
        foreach segment [mvv_wire_segments $wire] {
          foreach box $boxes {
            if {[mvv_touches $segment $box]} { set reached 1; break }
          }
          if {$reached} break
        }
      }
      if {!$reached} {
        dict lappend found [$net getName] "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $found
}
