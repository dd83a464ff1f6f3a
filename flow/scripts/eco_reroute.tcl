# Nets that a routed repair round routes again beside its changes
#
# A round that routes only its changed nets keeps every other wire, and the
# kept wires leave the rerouted nets little room at their pins. The nets
# returned here are the ones whose wires on M1 up to the layer
# eco_top_level (M2 in route_eco.tcl), or whose vias up to it, come within
# margin of a pin of a changed net or of a new, moved or resized cell. In
# run 027 this did not remove the DRT-1231 stop (a scan flop's SI pin with
# no access point) that runs 025 and 026 met on the same pin.

# Boxes in database units, on a grid of cells bin wide, as a dict from
# "column,row" to the boxes that reach into that grid cell
proc eco_box_grid {boxes bin} {
  set grid [dict create]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set c [expr {$x0 / $bin}]} {$c <= $x1 / $bin} {incr c} {
      for {set r [expr {$y0 / $bin}]} {$r <= $y1 / $bin} {incr r} {
        dict lappend grid $c,$r $box
      }
    }
  }
  return $grid
}

# Whether the rectangle x0 y0 x1 y1 meets a box of the grid
proc eco_hits_grid {grid bin x0 y0 x1 y1} {
  for {set c [expr {$x0 / $bin}]} {$c <= $x1 / $bin} {incr c} {
    for {set r [expr {$y0 / $bin}]} {$r <= $y1 / $bin} {incr r} {
      if {![dict exists $grid $c,$r]} continue
      foreach box [dict get $grid $c,$r] {
        lassign $box bx0 by0 bx1 by1
        if {$x1 >= $bx0 && $x0 <= $bx1 && $y1 >= $by0 && $y0 <= $by1} {
          return 1
        }
      }
    }
  }
  return 0
}

# Whether a net's detailed wire has a segment on M1 to M3, or a via whose
# upper layer is M3 or lower, that meets a box of the grid
proc eco_wire_hits {wire grid bin} {
  global eco_decoder
  if {![info exists eco_decoder]} {
    set eco_decoder [odb::dbWireDecoder]
  }
  set decoder $eco_decoder
  $decoder begin $wire
  set previous {}
  set level 0
  set hit 0
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_JUNCTION]} {
      set previous {}
      set level [[$decoder getLayer] getRoutingLevel]
      continue
    }
    if {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set level [[$decoder getLayer] getRoutingLevel]
      if {$level <= $::eco_top_level && [llength $previous]} {
        lassign $previous x y
        if {[eco_hits_grid $grid $bin $x $y $x $y]} {
          set hit 1
          break
        }
      }
      continue
    }
    if {$op ni [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} continue
    set point [lrange [$decoder getPoint] 0 1]
    if {$level >= 1 && $level <= $::eco_top_level} {
      lassign $point x y
      if {[llength $previous]} {
        lassign $previous px py
      } else {
        lassign $point px py
      }
      if {[eco_hits_grid $grid $bin [expr {min($x, $px)}] [expr {min($y, $py)}] [expr {max($x, $px)}] [expr {max($y, $py)}]]} {
        set hit 1
        break
      }
    }
    set previous $point
  }
  return $hit
}

# Names of the nets to route again besides the changed nets: changed_nets
# and touched_cells are lists of dbNet and dbInst, margin is in microns
proc eco_neighbour_nets {block changed_nets touched_cells margin} {
  set m [ord::microns_to_dbu $margin]
  set boxes {}
  foreach net $changed_nets {
    foreach iterm [$net getITerms] {
      set b [$iterm getBBox]
      lappend boxes [list [expr {[$b xMin] - $m}] [expr {[$b yMin] - $m}] [expr {[$b xMax] + $m}] [expr {[$b yMax] + $m}]]
    }
  }
  foreach inst $touched_cells {
    set b [$inst getBBox]
    lappend boxes [list [expr {[$b xMin] - $m}] [expr {[$b yMin] - $m}] [expr {[$b xMax] + $m}] [expr {[$b yMax] + $m}]]
  }
  set bin [ord::microns_to_dbu 2.0]
  set grid [eco_box_grid $boxes $bin]
  set changed_names [lmap net $changed_nets {$net getName}]
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getName] in $changed_names} continue
    if {[eco_wire_hits $wire $grid $bin]} {
      lappend names [$net getName]
    }
  }
  return $names
}
