# ------------------------------------------------------------------------
# pin_contacts_lib.tcl  Wire ends on a cell pin apart from its access point
# ------------------------------------------------------------------------

# Sourced by scripts/pin_contacts.tcl (the report) and by the ECO routes
# (flow/env_floor_eco.tcl and flow/eco.tcl with ERNE_FLOOR_GUARD or
# ERNE_ECO_GUARD). A pin is listed where a signal net's routed wire touches
# the pin's shapes (a path point or via on the pin's layer, inside one of
# its rectangles) at a point that a global-routing grid line separates from
# every preferred access point of that pin stored in the database. The
# detailed router's workers are whole grid cells; in an incremental route
# a worker whose box holds such a wire end but none of the pin's access
# points stops with DRT-1231 ("Pin ... does not have access point").
#
# Only the preferred access points are stored where a script can read them,
# so a pin reached by a via at another access point of its class is listed
# too. A listed pin whose separated contacts include one on M2 is marked:
# the router ends M2 wires anywhere on the scan flops' long M2 shapes of
# SE, SI and D, and each pin that stopped a route of this project was one.

# Points where a net's wire can touch a pin: each path point (a segment's
# end) on its layer, and each via's origin on its two metal layers.
proc erne_contact_points {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points {}
  set layer ""
  while 1 {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION ||
        $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      lappend points [list $layer $x $y]
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      lassign [$decoder getPoint] x y
      set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      lappend points [list [[$via getBottomLayer] getName] $x $y]
      set layer [[$via getTopLayer] getName]
      lappend points [list $layer $x $y]
    }
  }
  $decoder -delete
  return $points
}

# A pin's rectangles on the die. Access points are stored relative to the
# cell's lower-left corner in its placed orientation, so the rectangles are
# turned the same way.
proc erne_pin_shapes {iterm} {
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  set box    [$inst getBBox]
  set left   [$box xMin]
  set bottom [$box yMin]
  set width  [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer [$geometry getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      set x0 [$geometry xMin]
      set x1 [$geometry xMax]
      set y0 [$geometry yMin]
      set y1 [$geometry yMax]
      switch -- $orient {
        R0 { }
        MX { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
        MY { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
        R180 {
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        }
        default {
          error "orientation $orient of [$inst getName] is not handled"
        }
      }
      lappend shapes [list [$layer getName] [expr {$left + $x0}] [expr {$bottom + $y0}] \
        [expr {$left + $x1}] [expr {$bottom + $y1}]]
    }
  }
  return $shapes
}

# True when a grid line lies between a contact and an access point on one
# axis, on the contact's side of the point or through the contact: a
# worker box can then hold the contact and not the point.
proc erne_separated {contact point lines} {
  set low  [expr {min($contact, $point)}]
  set high [expr {max($contact, $point)}]
  if {$low == $high} {
    return 0
  }
  foreach line $lines {
    if {$line > $high} {
      break
    }
    if {$line >= $low && $line != $point} {
      return 1
    }
  }
  return 0
}

# Every listed pin of the block: a list of {net pin master access contacts
# apart on_m2}, and the count of pins touched by their nets' wires.
proc erne_contact_pins {block} {
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "the database has no global-routing grid"
  }
  set grid_x [lsort -integer -unique [$grid getGridX]]
  set grid_y [lsort -integer -unique [$grid getGridY]]
  set listed {}
  set touched 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set points [erne_contact_points $wire]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      set shapes [erne_pin_shapes $iterm]
      set on {}
      foreach point $points {
        lassign $point layer x y
        foreach shape $shapes {
          lassign $shape shape_layer x0 y0 x1 y1
          if {$shape_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            lappend on $point
            break
          }
        }
      }
      if {[llength $on] == 0} {
        continue
      }
      incr touched
      set box [$inst getBBox]
      set access {}
      foreach ap [$iterm getPrefAccessPoints] {
        lassign [$ap getPoint] x y
        lappend access [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}]]
      }
      set apart {}
      foreach contact $on {
        lassign $contact layer cx cy
        set reached 0
        foreach point $access {
          lassign $point ax ay
          if {![erne_separated $cx $ax $grid_x] && ![erne_separated $cy $ay $grid_y]} {
            set reached 1
            break
          }
        }
        if {!$reached} {
          lappend apart $contact
        }
      }
      if {[llength $apart] == 0} {
        continue
      }
      set on_m2 [expr {[lsearch -index 0 $apart M2] >= 0}]
      lappend listed [list [$net getName] "[$inst getName]/[[$iterm getMTerm] getName]" \
        [[$inst getMaster] getName] $access [lsort -unique $on] [lsort -unique $apart] $on_m2]
    }
  }
  return [list $listed $touched]
}
