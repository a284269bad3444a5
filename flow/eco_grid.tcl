# Supply grid ECO procedures

set ::eco_straps {}
set ::eco_shapes {}

# Convert microns to database units
proc eco_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Convert database units to microns
proc eco_microns {units} {
  return [expr {double($units) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# List the stripes of a supply net on one layer
proc eco_stripes {net_name layer_name} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# Add a strap, in database units
proc eco_add_strap {net_name layer_name x_min y_min x_max y_max} {
  set net [[ord::get_db_block] findNet $net_name]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbSBox_create [lindex [$net getSWires] 0] $layer $x_min $y_min $x_max $y_max STRIPE
  lappend ::eco_straps [list $net_name $layer_name $x_min $y_min $x_max $y_max]
  lappend ::eco_shapes [list $layer_name $x_min $y_min $x_max $y_max]
}

# Check that one box lies inside another
proc eco_inside {inner outer} {
  lassign $inner x0 y0 x1 y1
  lassign $outer u0 v0 u1 v1
  return [expr {$x0 >= $u0 && $y0 >= $v0 && $x1 <= $u1 && $y1 <= $v1}]
}

# Choose the grid via for a crossing
# Among the block's vias between the two layers, take the one with the most cuts whose metal fits inside both straps.
proc eco_crossing_via {lower_name lower_box upper_name upper_box x y} {
  set best ""
  set best_cuts 0
  foreach via [[ord::get_db_block] getVias] {
    if {[[$via getBottomLayer] getName] ne $lower_name || [[$via getTopLayer] getName] ne $upper_name} {
      continue
    }
    set fits 1
    set cuts 0
    foreach box [$via getBoxes] {
      set shape [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] \
        [expr {$y + [$box yMax]}]]
      set layer [[$box getTechLayer] getName]
      if {$layer eq $lower_name} {
        set fits [expr {$fits && [eco_inside $shape $lower_box]}]
      } elseif {$layer eq $upper_name} {
        set fits [expr {$fits && [eco_inside $shape $upper_box]}]
      } else {
        incr cuts
      }
    }
    if {$fits && $cuts > $best_cuts} {
      set best $via
      set best_cuts $cuts
    }
  }
  return $best
}

# Connect the new straps
# Each new strap gets a via wherever a strap of its own net on the layer below or above crosses its whole width. The
# via's metal lies inside the two straps, so only its cuts join the new shapes.
proc eco_connect_straps {} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set placed [dict create]
  set count 0
  foreach strap $::eco_straps {
    lassign $strap net_name layer_name x0 y0 x1 y1
    set level [[$tech findLayer $layer_name] getRoutingLevel]
    set horizontal [expr {$x1 - $x0 > $y1 - $y0}]
    foreach other_level [list [expr {$level - 1}] [expr {$level + 1}]] {
      set other_layer [$tech findRoutingLayer $other_level]
      if {$other_layer eq "NULL"} {
        continue
      }
      set other_name [$other_layer getName]
      foreach other [eco_stripes $net_name $other_name] {
        lassign $other u0 v0 u1 v1
        if {$horizontal} {
          set crossing [expr {$v0 <= $y0 && $v1 >= $y1 && $u0 >= $x0 && $u1 <= $x1}]
          set x [expr {($u0 + $u1) / 2}]
          set y [expr {($y0 + $y1) / 2}]
        } else {
          set crossing [expr {$u0 <= $x0 && $u1 >= $x1 && $v0 >= $y0 && $v1 <= $y1}]
          set x [expr {($x0 + $x1) / 2}]
          set y [expr {($v0 + $v1) / 2}]
        }
        if {!$crossing} {
          continue
        }
        set box [list $x0 $y0 $x1 $y1]
        if {$other_level < $level} {
          set pair [list $other_name $other $layer_name $box]
        } else {
          set pair [list $layer_name $box $other_name $other]
        }
        set key "$net_name $x $y [lindex $pair 0]"
        if {[dict exists $placed $key]} {
          continue
        }
        set via [eco_crossing_via {*}$pair $x $y]
        if {$via eq ""} {
          error "IR ECO: no via of the grid fits the crossing of $net_name at ($x, $y) on [lindex $pair 0]"
        }
        odb::dbSBox_create [lindex [[$block findNet $net_name] getSWires] 0] $via $x $y STRIPE
        foreach via_box [$via getBoxes] {
          set via_layer [$via_box getTechLayer]
          if {[$via_layer getType] eq "CUT"} {
            lappend ::eco_shapes [list [$via_layer getName] [expr {$x + [$via_box xMin]}] \
              [expr {$y + [$via_box yMin]}] [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
          }
        }
        dict set placed $key 1
        incr count
      }
    }
  }
  return $count
}

# List the shapes of a signal wire as {layer xMin yMin xMax yMax}
proc eco_wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# List the signal wires and vias that reach into a box, as {net layer xMin yMin xMax yMax}
proc eco_signal_shapes {box} {
  lassign $box x0 y0 x1 y1
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    foreach shape [eco_wire_shapes [$net getWire]] {
      lassign $shape layer u0 v0 u1 v1
      if {$u0 < $x1 && $u1 > $x0 && $v0 < $y1 && $v1 > $y0} {
        lappend found [list $net {*}$shape]
      }
    }
  }
  return $found
}

# Keep the new shapes on the signal layers, M7 and below, and their cuts
proc eco_signal_level {shapes} {
  set kept {}
  foreach shape $shapes {
    set layer [[ord::get_db_tech] findLayer [lindex $shape 0]]
    if {[$layer getType] eq "CUT"} {
      set layer [$layer getUpperLayer]
    }
    if {[$layer getRoutingLevel] <= 7} {
      lappend kept $shape
    }
  }
  return $kept
}

# Find the box around some shapes, widened by a margin
proc eco_bounds {shapes margin} {
  set bounds [lrange [lindex $shapes 0] 1 end]
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    lassign $bounds u0 v0 u1 v1
    set bounds [list [expr {min($u0, $x0)}] [expr {min($v0, $y0)}] [expr {max($u1, $x1)}] [expr {max($v1, $y1)}]]
  }
  lassign $bounds u0 v0 u1 v1
  return [list [expr {$u0 - $margin}] [expr {$v0 - $margin}] [expr {$u1 + $margin}] [expr {$v1 + $margin}]]
}

# Find the signal nets that new supply shapes displace
# A net is displaced when one of its wires or vias lies within the margin of a new shape on the same layer. The
# margin is wider than every spacing rule of M2 to M7 and their cuts, wide wires and line ends included.
proc eco_displaced_nets {shapes margin signal_shapes} {
  set displaced [dict create]
  foreach shape [eco_signal_level $shapes] {
    lassign $shape layer x0 y0 x1 y1
    foreach signal $signal_shapes {
      lassign $signal net other u0 v0 u1 v1
      if {$layer eq $other && $u0 < $x1 + $margin && $u1 > $x0 - $margin && $v0 < $y1 + $margin &&
          $v1 > $y0 - $margin} {
        dict set displaced $net 1
      }
    }
  }
  return [dict keys $displaced]
}

# Take the wires off some nets
# Route the displaced nets again, by the shared ECO routing (flow/eco_route.tcl)
source [file join [file dirname [info script]] eco_route.tcl]

# Start the incremental global route
# The global router sees only the nets that change after this: a net created or connected before it gets no guides,
# and the detailed router then leaves it without wires (run R11, the two port nets of the IR ECO's port buffers).
proc eco_start_global_route {} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -start_incremental
}

proc eco_route_nets {nets report {started 0}} {
  set block [ord::get_db_block]
  set reroute [dict create]
  foreach net $nets {
    dict set reroute [$net getName] $net
  }
  if {!$started} {
    eco_start_global_route
  }
  eco_destroy_wires $nets
  global_route -end_incremental

  lassign [eco_detailed_route $reroute $report "IR ECO"] reroute attempt added
  return [dict size $reroute]
}
