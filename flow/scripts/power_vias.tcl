# Power vias to minimum-width wires

# pdngen builds no via where a minimum-width wire crosses a strap, because it
# looks for the cut's enclosure inside the crossing alone. Place the kit's
# routing via at each crossing of two supply shapes of one net instead, on a
# pattern that keeps the cuts apart:
#   shift  moves each cut along the wide strap, by the given distance in um
#          and in the direction set by the narrow wire's track parity
#   sparse keeps only crossings where both wires are on even tracks
# Supply pins of the named macros count as wires of the lower layer.
proc supply_shapes {net layer_name macro_master} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] == $layer_name} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] != $macro_master} {
      continue
    }

    # Map the pin shapes from the master into the die, for the upright and
    # mirrored orientations that macros take here
    set bbox [$inst getBBox]
    set flip_x [expr {[$inst getOrient] in {MY R180}}]
    set flip_y [expr {[$inst getOrient] in {MX R180}}]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] != $net} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] == "NULL" || [[$box getTechLayer] getName] != $layer_name} {
            continue
          }
          set x0 [expr {$flip_x ? $width - [$box xMax] : [$box xMin]}]
          set x1 [expr {$flip_x ? $width - [$box xMin] : [$box xMax]}]
          set y0 [expr {$flip_y ? $height - [$box yMax] : [$box yMin]}]
          set y1 [expr {$flip_y ? $height - [$box yMin] : [$box yMax]}]
          lappend shapes [list [expr {[$bbox xMin] + $x0}] [expr {[$bbox yMin] + $y0}] [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMin] + $y1}]]
        }
      }
    }
  }
  return $shapes
}

# Index of the track nearest a coordinate
proc track_index {tracks coordinate} {
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  return [expr {round(double($coordinate - [lindex $tracks 0]) / $pitch)}]
}

# Whether a via's metal on one layer lies inside a shape
proc via_inside {via x y layer_name shape} {
  lassign $shape x0 y0 x1 y1
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] == "NULL" || [[$box getTechLayer] getName] != $layer_name} {
      continue
    }
    if {$x + [$box xMin] < $x0 || $x + [$box xMax] > $x1 || $y + [$box yMin] < $y0 || $y + [$box yMax] > $y1} {
      return 0
    }
  }
  return 1
}

proc add_crossing_vias {lower_name upper_name via_name pattern {shift_microns 0} {macro_master ""}} {
  set block [ord::get_db_block]
  set via [[ord::get_db_tech] findVia $via_name]
  set lower_tracks [track_coordinates $lower_name]
  set upper_tracks [track_coordinates $upper_name]
  set shift [ord::microns_to_dbu $shift_microns]
  set count 0
  set skipped 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set lower [supply_shapes $net $lower_name $macro_master]
    set upper [supply_shapes $net $upper_name ""]
    set swire [lindex [$net getSWires] 0]
    foreach low $lower {
      lassign $low low_x0 low_y0 low_x1 low_y1
      set low_vertical [expr {$low_y1 - $low_y0 > $low_x1 - $low_x0}]
      foreach high $upper {
        lassign $high high_x0 high_y0 high_x1 high_y1
        set x0 [expr {max($low_x0, $high_x0)}]
        set x1 [expr {min($low_x1, $high_x1)}]
        set y0 [expr {max($low_y0, $high_y0)}]
        set y1 [expr {min($low_y1, $high_y1)}]
        if {$x0 >= $x1 || $y0 >= $y1} {
          continue
        }
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        if {$low_vertical} {
          set low_index [track_index $lower_tracks $x]
          set high_index [track_index $upper_tracks $y]
        } else {
          set low_index [track_index $lower_tracks $y]
          set high_index [track_index $upper_tracks $x]
        }
        if {$pattern == "sparse"} {
          if {$low_index % 2 || $high_index % 2} {
            continue
          }
        } else {
          set narrow_index [expr {$x1 - $x0 < $y1 - $y0 ? ($low_vertical ? $low_index : $high_index) : ($low_vertical ? $high_index : $low_index)}]
          set offset [expr {$narrow_index % 2 ? $shift : -$shift}]
          if {$x1 - $x0 > $y1 - $y0} {
            set x [expr {$x + $offset}]
          } else {
            set y [expr {$y + $offset}]
          }
        }

        # Skip a via whose metal would stick out past the end of either
        # shape, because that leaves a bend in the strap (M5.AUX.3)
        if {![via_inside $via $x $y $lower_name $low] || ![via_inside $via $x $y $upper_name $high]} {
          incr skipped
          continue
        }
        odb::dbSBox_create $swire $via $x $y STRIPE
        incr count
      }
    }
  }
  puts "Placed $count $via_name vias between $lower_name and $upper_name supply shapes, skipped $skipped at shape ends"
}
