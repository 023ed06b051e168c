# Clock trunk wire: the procedures that find and write fixed trunk wire
#
# Sourced by trunk_place.tcl (the clock tree stage) and trunk_preroute.tcl
# (ahead of the detailed route). A trunk net runs on the two clock layers
# from straight via stacks at its pins: every cut sits on a track of its
# upper metal within half a pitch of the cut below, so that the metal
# between two cuts is a landing pad, and the stack tops are joined by legs
# on the lower trunk layer and a spine on the upper one, or by a maze route
# over both layers' tracks. Each new shape keeps each layer's spacing to
# the shapes of other nets: the side spacing across the layer's direction,
# a pitch at line ends below the trunk layers, the kit's corner spacing
# between convex corners (0.02 um on M2 and M3, 0.04 um on M4 to M7), the
# wide-wire spacing to supply straps, and on the trunk layers, for a net
# with the clock_trunk rule, one free track each side. Metal short of the
# minimum area gets a patch.
#
# The procedures below read global names, so this file is sourced at global
# scope (trunk_place.tcl and trunk_preroute.tcl see to it).
if {[info level] > 0} {
  error "trunk_wire.tcl: source it at global scope"
}

set script_dir [file dirname [info script]]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set lower [$tech findLayer $::env(MIN_CLK_ROUTING_LAYER)]
set upper [$tech findLayer $::env(MAX_CLK_ROUTING_LAYER)]
set lower_level [$lower getRoutingLevel]
set upper_level [$upper getRoutingLevel]
set lower_vertical [expr {[$lower getDirection] == "VERTICAL"}]
set dbu [$block getDbUnitsPerMicron]
set bin_size [expr {2 * $dbu}]

proc layer_at {level} {
  return [$::tech findRoutingLayer $level]
}

proc via_between {bottom top} {
  foreach via [$::tech getVias] {
    if {[$via getBottomLayer] == $bottom && [$via getTopLayer] == $top && [llength [$via getBoxes]] == 3} {
      return $via
    }
  }
  error "trunk_wire: no via from [$bottom getName] to [$top getName]"
}

# Layer rules by routing level
# A net with the clock_trunk rule keeps one free track each side on the
# trunk layers, so the router never has to move a signal off a fixed
# trunk; other nets keep the layer's own spacing. Line ends keep a pitch
# below the trunk layers.
foreach level {2 3 4 5 6 7} {
  set layer [layer_at $level]
  set width [$layer getWidth]
  set pitch [$layer getPitch]
  set rule(width,$level) $width
  set rule(vertical,$level) [expr {[$layer getDirection] == "VERTICAL"}]
  set rule(area,$level) [expr {[$layer getArea] * $dbu * $dbu}]
  set rule(spacing,$level) [expr {$pitch - $width}]
  set rule(end,$level) $pitch
  # The line-end keep-out of M4 to M7 reaches a quarter nanometre past the
  # side spacing, so a shape on the next track keeps a line end's distance
  # along it. Along a track it reached past a gap of one pitch and 2 nm in
  # sign-off's rule check (two M4 pads of different nets 50 nm apart end to
  # end, slice trial C2), so line ends there keep two pitches.
  if {$level >= 4} {
    incr rule(spacing,$level)
    set rule(end,$level) [expr {2 * $pitch}]
  }
  set rule(double,$level) [expr {$level >= $lower_level ? 2 * ($pitch - $width) : $rule(spacing,$level)}]
  set rule(corner,$level) [expr {$level <= 3 ? 20 * $dbu / 1000 : 40 * $dbu / 1000}]
  set grid [$block findTrackGrid $layer]
  if {$rule(vertical,$level)} {
    set rule(tracks,$level) [lsort -integer -unique [$grid getGridX]]
  } else {
    set rule(tracks,$level) [lsort -integer -unique [$grid getGridY]]
  }
}
set ndr_nets {}
for {set level 1} {$level < $upper_level} {incr level} {
  set cut_via($level) [via_between [layer_at $level] [layer_at [expr {$level + 1}]]]
  foreach box [$cut_via($level) getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] == "ROUTING"} {
      set pad($level,[$layer getRoutingLevel]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Tracks of a level within reach of a coordinate, nearest first
proc tracks_near {level coordinate reach} {
  set tracks $::rule(tracks,$level)
  set index [lsearch -integer -sorted -bisect $tracks [expr {$coordinate - $reach}]]
  set found {}
  for {set index [expr {max($index, 0)}]} {$index < [llength $tracks]} {incr index} {
    set track [lindex $tracks $index]
    if {$track > $coordinate + $reach} {
      break
    }
    if {abs($track - $coordinate) <= $reach} {
      lappend found [list [expr {abs($track - $coordinate)}] $track]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Shape index
# Shapes are kept per level in bins of 2 um, each with its owner: a net
# name, or an empty owner for blockages and obstructions.
proc add_shape {level x_min y_min x_max y_max owner} {
  if {$level < 2 || $level > $::upper_level} {
    return
  }
  set shape [list $x_min $y_min $x_max $y_max $owner]
  for {set bx [expr {$x_min / $::bin_size}]} {$bx <= $x_max / $::bin_size} {incr bx} {
    for {set by [expr {$y_min / $::bin_size}]} {$by <= $y_max / $::bin_size} {incr by} {
      lappend ::shapes($level,$bx,$by) $shape
      lappend ::shape_journal "$level,$bx,$by"
    }
  }
}

# Marks in the index, so that shapes added on trial can be taken out again
# in the reverse order
set shape_journal {}
proc shape_mark {} {
  return [llength $::shape_journal]
}
proc shape_undo {mark} {
  for {set index [expr {[llength $::shape_journal] - 1}]} {$index >= $mark} {incr index -1} {
    set key [lindex $::shape_journal $index]
    set ::shapes($key) [lreplace $::shapes($key) end end]
  }
  set ::shape_journal [lrange $::shape_journal 0 [expr {$mark - 1}]]
}

# Whether a box keeps its spacing to every shape of another owner
# A stack's owner is its net's name with the pin's index after a '#', so
# two stacks of one net keep their spacing as two nets do, while the net's
# trunk wire may touch them. Shapes whose extents overlap along one axis
# keep the side or line-end spacing across the other, and two shapes apart
# on both axes keep the corner spacing on at least one. On the trunk
# layers the side spacing doubles where either net has the clock_trunk
# rule, except to supply metal. On M4 to M7, supply wires wider than the
# minimum take the spacing of the wide class (72 nm, held at 80) on every
# side.
proc owner_net {owner} {
  set mark [string first "#" $owner]
  return [expr {$mark < 0 ? $owner : [string range $owner 0 [expr {$mark - 1}]]}]
}

proc clear {level x_min y_min x_max y_max owner} {
  if {$level < 2} {
    return 1
  }
  set single $::rule(spacing,$level)
  set double $::rule(double,$level)
  set end $::rule(end,$level)
  set corner $::rule(corner,$level)
  set vertical $::rule(vertical,$level)
  set own_net [owner_net $owner]
  set own_rule [dict exists $::ndr_nets $own_net]
  set reach [expr {max($double, $end, $::wide_spacing, $corner)}]
  set prefix "$owner#"
  set prefix_length [string length $prefix]
  for {set bx [expr {($x_min - $reach) / $::bin_size}]} {$bx <= ($x_max + $reach) / $::bin_size} {incr bx} {
    for {set by [expr {($y_min - $reach) / $::bin_size}]} {$by <= ($y_max + $reach) / $::bin_size} {incr by} {
      if {![info exists ::shapes($level,$bx,$by)]} {
        continue
      }
      foreach shape $::shapes($level,$bx,$by) {
        lassign $shape a_x_min a_y_min a_x_max a_y_max a_owner
        if {$a_owner ne "" && ($a_owner eq $owner || $a_owner eq $own_net || [string equal -length $prefix_length $prefix $a_owner])} {
          continue
        }
        if {$::supply_only && $a_owner ni {VDD VSS}} {
          continue
        }
        # Gaps between the boxes, negative where their extents overlap
        set gap_x [expr {max($a_x_min - $x_max, $x_min - $a_x_max)}]
        set gap_y [expr {max($a_y_min - $y_max, $y_min - $a_y_max)}]
        if {$a_owner in {VDD VSS} && $level >= 4 && min($a_x_max - $a_x_min, $a_y_max - $a_y_min) > $::rule(width,$level)} {
          set close [expr {$gap_x < $::wide_spacing && $gap_y < $::wide_spacing}]
        } elseif {$a_owner in {VDD VSS}} {
          set need_x [expr {$vertical ? $single : $end}]
          set need_y [expr {$vertical ? $end : $single}]
          set close [expr {($gap_x < $need_x && $gap_y < $need_y) || ($gap_x >= 0 && $gap_y >= 0 && $gap_x < $corner && $gap_y < $corner)}]
        } else {
          set side [expr {$own_rule || ($a_owner ne "" && [dict exists $::ndr_nets [owner_net $a_owner]]) ? $double : $single}]
          set need_x [expr {$vertical ? $side : $end}]
          set need_y [expr {$vertical ? $end : $side}]
          set close [expr {($gap_x < $need_x && $gap_y < $need_y) || ($gap_x >= 0 && $gap_y >= 0 && $gap_x < $corner && $gap_y < $corner)}]
        }
        if {$close} {
          set ::blocker "[[layer_at $level] getName] [expr {$a_owner eq "" ? "obstruction" : $a_owner}]"
          return 0
        }
      }
    }
  }
  return 1
}

# Whether the cuts of one tree keep their spacing: two cuts on one level
# either coincide or lie two pitches of the lower trunk layer apart
proc cuts_apart {cuts} {
  set distance [expr {2 * [[layer_at $::lower_level] getPitch]}]
  set count [llength $cuts]
  for {set first 0} {$first < $count} {incr first} {
    lassign [lindex $cuts $first] level x y
    for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
      lassign [lindex $cuts $second] other_level other_x other_y
      if {$level == $other_level && ($x != $other_x || $y != $other_y)
          && abs($x - $other_x) < $distance && abs($y - $other_y) < $distance} {
        set ::blocker "cuts of one net too close: $level $x $y and $other_level $other_x $other_y"
        return 0
      }
    }
  }
  return 1
}

# Routing-layer boxes of a placed via
proc via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] == "ROUTING"} {
      lappend boxes [list [$layer getRoutingLevel] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $boxes
}

# Box of a master's shape in an instance
proc placed_box {inst box} {
  return [placed_rect $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc placed_rect {inst x_min y_min x_max y_max} {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set width [$master getWidth]
  set height [$master getHeight]
  switch [$inst getOrient] {
    R0 {}
    MX {lassign [list [expr {$height - $y_max}] [expr {$height - $y_min}]] y_min y_max}
    MY {lassign [list [expr {$width - $x_max}] [expr {$width - $x_min}]] x_min x_max}
    R180 {
      lassign [list [expr {$width - $x_max}] [expr {$width - $x_min}]] x_min x_max
      lassign [list [expr {$height - $y_max}] [expr {$height - $y_min}]] y_min y_max
    }
    default {error "trunk_wire: orientation [$inst getOrient] of [$inst getName]"}
  }
  return [list [expr {$x + $x_min}] [expr {$y + $y_min}] [expr {$x + $x_max}] [expr {$y + $y_max}]]
}

set supply_only 0
set want_top {}
set stack_bounds {}
set stack_accept {}
set straight_only 0
set maze_limit 20000
# The maze's estimate of the distance left counts a tenth over, so that
# among paths of equal length the search follows the one nearest its goal:
# with the bare distance every node in the box between a pin and its goal
# scores the same. With the estimate to the tree's bounding box, two
# 48-49 um nets of slice trial D's global-routed database took 13,119 and
# 23,739 steps at a tenth over against 30,897 and 34,465 at none. The path
# found is at most a tenth longer than the shortest.
set maze_weight 1.1
set net_tops {}
set wide_spacing 80

# Index supply wiring
puts "trunk_wire: indexing supply wiring, obstructions and macros"
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via == "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach entry [via_boxes $via $x $y] {
          add_shape {*}$entry [$net getName]
        }
      } elseif {[$box getTechLayer] != "NULL" && [[$box getTechLayer] getType] == "ROUTING"} {
        add_shape [[$box getTechLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]
      }
    }
  }
}

# Index obstructions
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] != "NULL" && [[$box getTechLayer] getType] == "ROUTING"} {
    add_shape [[$box getTechLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax] ""
  }
}

# Index macro obstructions and pins
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] != "NULL" && [[$box getTechLayer] getType] == "ROUTING"} {
      add_shape [[$box getTechLayer] getRoutingLevel] {*}[placed_box $inst $box] ""
    }
  }
  foreach iterm [$inst getITerms] {
    set owner [expr {[$iterm getNet] == "NULL" ? "" : [[$iterm getNet] getName]}]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] != "NULL" && [[$box getTechLayer] getType] == "ROUTING"} {
          add_shape [[$box getTechLayer] getRoutingLevel] {*}[placed_box $inst $box] $owner
        }
      }
    }
  }
}

# Index block pins
foreach bterm [$block getBTerms] {
  set owner [expr {[$bterm getNet] == "NULL" ? "" : [[$bterm getNet] getName]}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      add_shape [[$box getTechLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $owner
    }
  }
}

# Find the trunk nets
# A trunk net is a clock net whose sinks are all tree buffers, inverters or
# a hardened block's clock pin.
set trunks {}
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK" || [$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] && [$master getName] == "qps_slice"} {
      continue
    }
    if {[$iterm isInputSignal] && ![string match {BUF*} [$master getName]] && ![string match {INV*} [$master getName]]} {
      set leaf 1
    }
  }
  if {!$leaf} {
    lappend trunks $net
  }
}
puts "trunk_wire: [llength $trunks] trunk nets on [$lower getName]-[$upper getName]"

# Access points of a pin
# A standard cell's pin is reached on its M1 shapes: an upright shape at its
# middle across, wherever a track of M2 crosses it with room for the cut's
# pad, nearest the middle first; a bar along M2 on each track of M1 along
# it where a track of M2 meets it. Where some of these points lie on the
# tracks of M1, only those count, as the detailed router's pin access then
# gives none off them (a BUFx12f output, whose bars have such
# points, got none on its upright shape in the classes where that lies
# between two tracks). A block's or macro's pin is reached from the middle
# of its lowest shape. Returns the pin's level and its points.
proc terminal {term} {
  if {[string match *dbITerm* $term] && ![[[$term getInst] getMaster] isBlock]} {
    set inst [$term getInst]
    set found {}
    lassign $::pad(1,1) pad_x_min pad_y_min pad_x_max margin
    foreach mpin [[$term getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] == "NULL" || [[$box getTechLayer] getRoutingLevel] != 1} {
          continue
        }
        lassign [placed_box $inst $box] x_min y_min x_max y_max
        if {$y_max - $y_min >= $x_max - $x_min} {
          # An upright shape, at its middle across
          set x [expr {($x_min + $x_max) / 2}]
          set middle [expr {($y_min + $y_max) / 2}]
          foreach track [tracks_near 2 $middle [expr {($y_max - $y_min) / 2}]] {
            if {$track - $margin >= $y_min && $track + $margin <= $y_max} {
              lappend found [list [expr {abs($track - $middle)}] $x $track]
            }
          }
        } else {
          # A bar along M2's direction, on the tracks of M1 along it and
          # where a track of M2 meets it
          set middle [expr {($x_min + $x_max) / 2}]
          foreach row [tracks_near 2 [expr {($y_min + $y_max) / 2}] [expr {($y_max - $y_min) / 2}]] {
            foreach x [m1_tracks_within [expr {$x_min + $pad_x_max}] [expr {$x_max - $pad_x_max}]] {
              lappend found [list [expr {100000 + abs($x - $middle)}] $x $row]
            }
          }
        }
      }
    }
    # The cut's pad on M1 keeps M1's side and corner spacing (18 nm) to the
    # cell's other shapes (bar points broke both beside a clock gate's other
    # pins in slice trial D)
    set others {}
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getName] eq [[$term getMTerm] getName]} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] != "NULL" && [[$box getTechLayer] getRoutingLevel] == 1} {
            lappend others [placed_box $inst $box]
          }
        }
      }
    }
    foreach box [[$inst getMaster] getObstructions] {
      if {[$box getTechLayer] != "NULL" && [[$box getTechLayer] getType] == "ROUTING" && [[$box getTechLayer] getRoutingLevel] == 1} {
        lappend others [placed_box $inst $box]
      }
    }
    set kept {}
    foreach entry $found {
      lassign $entry cost x y
      set pad [list [expr {$x + $pad_x_min}] [expr {$y + $pad_y_min}] [expr {$x + $pad_x_max}] [expr {$y + $margin}]]
      set fits 1
      foreach other $others {
        lassign $other a b c d
        set gap_x [expr {max($a - [lindex $pad 2], [lindex $pad 0] - $c)}]
        set gap_y [expr {max($b - [lindex $pad 3], [lindex $pad 1] - $d)}]
        if {$gap_x < $::m1_spacing && $gap_y < $::m1_spacing} {
          set fits 0
          break
        }
      }
      if {$fits} {
        lappend kept $entry
      }
    }
    set found $kept
    set points [lmap entry [lsort -integer -index 0 $found] {lrange $entry 1 2}]
    # The router finds every point on the tracks of M1 and M2 that a cut
    # can reach; points off M1's tracks only where a pin has none on them
    set on_track [lmap point $points {expr {[on_m1_track [lindex $point 0]] ? $point : [continue]}}]
    if {$on_track != {}} {
      set points $on_track
    }
    if {$::access_filter ne ""} {
      set points [access_filtered $term $points]
    }
    if {$points == {}} {
      return {}
    }
    return [list 1 $points]
  }
  set best {}
  if {[string match *dbITerm* $term]} {
    set inst [$term getInst]
    foreach mpin [[$term getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] != "NULL" && [[$box getTechLayer] getType] == "ROUTING"} {
          lappend best [list [[$box getTechLayer] getRoutingLevel] {*}[placed_box $inst $box]]
        }
      }
    }
  } else {
    foreach bpin [$term getBPins] {
      foreach box [$bpin getBoxes] {
        lappend best [list [[$box getTechLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {$best == {}} {
    return {}
  }
  lassign [lindex [lsort -integer -index 0 $best] 0] level x_min y_min x_max y_max
  set x [expr {($x_min + $x_max) / 2}]
  set y [expr {($y_min + $y_max) / 2}]
  if {$::rule(vertical,$level)} {
    set near [tracks_near $level $x [expr {($x_max - $x_min) / 2}]]
    if {$near != {}} {
      set x [lindex $near 0]
    }
  } else {
    set near [tracks_near $level $y [expr {($y_max - $y_min) / 2}]]
    if {$near != {}} {
      set y [lindex $near 0]
    }
  }
  # A macro's pin is reached at the router's own access point where the
  # middle lies in another gcell
  if {$::access_filter eq "gcell" && [string match *dbITerm* $term] && $level < $::lower_level} {
    set aps [pref_points $term]
    if {$aps == {}} {
      return {}
    }
    if {[gcell_of $x $y] ni [lmap ap $aps {gcell_of {*}[lrange $ap 1 2]}]} {
      lassign [lindex $aps 0] level x y
    }
  }
  return [list $level [list [list $x $y]]]
}

# The router's access points
# The detailed router takes a pin into a worker's region through its access
# points alone: where a pre-routed cut lands on the pin in the region and
# none of the pin's access points lies there, the router stops (DRT-1231, on
# a BUFx12f output whose stack stood 0.6 um from its access points, across a
# worker's edge). Workers are made of whole gcells, so a stack whose first
# cut shares a gcell with one of the pin's access points is safe. With
# access_filter set, a pin's points come from its access points (see
# access_filtered); gcell_x and gcell_y hold the global route's grid.
set access_filter ""
set gcell_x {}
set gcell_y {}
proc gcell_of {x y} {
  set i [lsearch -integer -sorted -bisect $::gcell_x $x]
  set j [lsearch -integer -sorted -bisect $::gcell_y $y]
  return "$i,$j"
}

# A point of a master's pin, placed with an instance
proc placed_point {inst px py} {
  set box [$inst getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  switch [$inst getOrient] {
    R0 {return [list [expr {[$box xMin] + $px}] [expr {[$box yMin] + $py}]]}
    MX {return [list [expr {[$box xMin] + $px}] [expr {[$box yMin] + $height - $py}]]}
    MY {return [list [expr {[$box xMin] + $width - $px}] [expr {[$box yMin] + $py}]]}
    R180 {return [list [expr {[$box xMin] + $width - $px}] [expr {[$box yMin] + $height - $py}]]}
  }
  error "trunk_wire: [$inst getName] has orientation [$inst getOrient]"
}

# M1's side and corner spacing, in database units
set m1_spacing [expr {18 * $dbu / 1000}]

# Tracks of M1, across the rows
set m1_grid [$block findTrackGrid [layer_at 1]]
set m1_tracks [lsort -integer -unique [$m1_grid getGridX]]
proc on_m1_track {x} {
  return [expr {[lsearch -sorted -integer -exact $::m1_tracks $x] >= 0}]
}
proc m1_tracks_within {low high} {
  set index [lsearch -integer -sorted -bisect $::m1_tracks $low]
  set found {}
  for {set index [expr {max($index, 0)}]} {$index < [llength $::m1_tracks]} {incr index} {
    set track [lindex $::m1_tracks $index]
    if {$track > $high} {
      break
    }
    if {$track >= $low} {
      lappend found $track
    }
  }
  return $found
}

# Whether the router sees an access point beside a stack's first cut
# pin_access gives every pin of a class the points that it finds first:
# all points on the tracks of M1 and M2 that a cut reaches, and where a pin
# has none, points off M1's tracks. A first cut on a standard cell's pin
# must be one of the model's points (whose pad keeps M1's spacing in the
# cell), or the pin's preferred access point, the one point of the pin's
# class that the block keeps where Tcl reads it; a model's point on M1's
# tracks is one of the router's, and any other must share a gcell with the
# preferred point, as must a first cut on a macro's pin.
proc pref_points {iterm} {
  set points {}
  foreach ap [$iterm getPrefAccessPoints] {
    lappend points [list [[$ap getLayer] getRoutingLevel] {*}[placed_point [$iterm getInst] {*}[$ap getPoint]]]
  }
  return $points
}
proc cut_accessed {iterm level x y} {
  set prefs [pref_points $iterm]
  if {[list $level $x $y] in $prefs} {
    return 1
  }
  set in_gcell [expr {[gcell_of $x $y] in [lmap pref $prefs {gcell_of {*}[lrange $pref 1 2]}]}]
  if {$level != 1 || [[[$iterm getInst] getMaster] isBlock]} {
    return $in_gcell
  }
  # One of the model's points, whose pad keeps M1's spacing in the cell
  set filter $::access_filter
  set ::access_filter ""
  set model [terminal $iterm]
  set ::access_filter $filter
  if {[list $x $y] ni [lindex $model 1]} {
    return 0
  }
  return [expr {[on_m1_track $x] || $in_gcell}]
}

# A cell pin's points ahead of the detailed route (access_filter gcell): the
# model's points that cut_accessed takes, then the preferred access points
# on M1
proc access_filtered {iterm points} {
  set kept {}
  foreach point $points {
    if {[cut_accessed $iterm 1 {*}$point]} {
      lappend kept $point
    }
  }
  foreach pref [pref_points $iterm] {
    if {[lindex $pref 0] == 1 && [lrange $pref 1 2] ni $kept} {
      lappend kept [lrange $pref 1 2]
    }
  }
  return $kept
}

# Patch that brings a piece of metal up to its layer's minimum area
# A patch lies centred on its cut, or reaches out to one side of it.
set patch_side 0
proc area_patch {level x y length} {
  set width $::rule(width,$level)
  if {$length * $width >= $::rule(area,$level)} {
    return {}
  }
  set half [expr {int(ceil($::rule(area,$level) / $width / 2.0)) + 1}]
  set side [expr {$width / 2}]
  set low [expr {-$half + $::patch_side * ($half - $side)}]
  set high [expr {$half + $::patch_side * ($half - $side)}]
  if {$::rule(vertical,$level)} {
    return [list $level $x $y [expr {-$side}] $low $side $high]
  }
  return [list $level $x $y $low [expr {-$side}] $high $side]
}

proc patch_box {patch} {
  lassign $patch level x y left bottom right top
  return [list $level [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]]
}

# Box of a wire
proc wire_box {level x1 y1 x2 y2} {
  set half [expr {$::rule(width,$level) / 2}]
  return [list $level [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
}

# Metal of a stack of cuts, each given as {level x y} with the level of its
# bottom metal: the cuts' pads, the wires that join them, and patches on the
# metal between two cuts that falls short of the minimum area
proc stack_shapes {cuts} {
  set boxes {}
  set patches {}
  set previous {}
  foreach cut $cuts {
    lassign $cut level x y
    set extent {}
    foreach box [via_boxes $::cut_via($level) $x $y] {
      lappend boxes $box
      if {[lindex $box 0] == $level} {
        set extent [lrange $box 1 end]
      }
    }
    if {$previous != {}} {
      lassign $previous below_level below_x below_y
      foreach box [via_boxes $::cut_via($below_level) $below_x $below_y] {
        if {[lindex $box 0] == $level} {
          lassign [lrange $box 1 end] a b c d
          lassign $extent e f g h
          set extent [list [expr {min($a, $e)}] [expr {min($b, $f)}] [expr {max($c, $g)}] [expr {max($d, $h)}]]
        }
      }
      if {$below_x != $x || $below_y != $y} {
        lappend boxes [wire_box $level $below_x $below_y $x $y]
      }
      lassign $extent x_min y_min x_max y_max
      set length [expr {$::rule(vertical,$level) ? $y_max - $y_min : $x_max - $x_min}]
      set patch [area_patch $level $below_x $below_y $length]
      if {$patch != {}} {
        lappend patches $patch
        lappend boxes [patch_box $patch]
      }
    }
    set previous $cut
  }
  return [list $boxes $patches]
}

# Stack from a pin up to the lower trunk layer
# Each cut sits on a track of its upper metal within half a pitch of the
# cut below, so that the pads of two cuts meet and the metal between them
# is a landing pad, not wire. The stacks of one net end on one track of the
# lower trunk layer or two tracks apart, so that their cuts up to the upper
# trunk layer keep their spacing.
proc find_stack {level points owner} {
  set candidates [lmap point $points {list [list $level {*}$point]}]
  for {set metal [expr {$level + 1}]} {$metal < $::lower_level} {incr metal} {
    set above [expr {$metal + 1}]
    set reach [expr {[[layer_at $above] getPitch] / 2}]
    set grown {}
    foreach cuts $candidates {
      lassign [lindex $cuts end] below x y
      if {$::rule(vertical,$above)} {
        foreach track [tracks_near $above $x $reach] {
          lappend grown [concat $cuts [list [list $metal $track $y]]]
        }
      } else {
        foreach track [tracks_near $above $y $reach] {
          lappend grown [concat $cuts [list [list $metal $x $track]]]
        }
      }
    }
    set candidates $grown
  }
  set pitch [[layer_at $::lower_level] getPitch]
  foreach cuts $candidates {
    lassign [lindex $cuts end] top_level top_x top_y
    set across [expr {$::lower_vertical ? $top_x : $top_y}]
    if {$::want_top != {} && $across != $::want_top} {
      set ::blocker "no stack top on the track of the net's other stacks"
      continue
    }
    set apart 1
    foreach other $::net_tops {
      if {$other != $across && abs($other - $across) < 2 * $pitch} {
        set apart 0
      }
    }
    if {!$apart} {
      set ::blocker "a stack top of the same net one track away"
      continue
    }
    foreach side {0 -1 1} {
      set ::patch_side $side
      lassign [stack_shapes $cuts] boxes patches
      set ::patch_side 0
      set fits 1
      foreach box $boxes {
        if {$::stack_bounds != {} && [lindex $box 0] == 2
            && ([lindex $box 1] < [lindex $::stack_bounds 0] || [lindex $box 3] > [lindex $::stack_bounds 1])} {
          set ::blocker "M2 past the cell's edge"
          set fits 0
          break
        }
        if {![clear {*}$box $owner]} {
          set fits 0
          break
        }
      }
      if {$fits && $::stack_accept != {} && ![$::stack_accept $cuts $owner]} {
        set fits 0
        break
      }
      if {$fits} {
        return [list $cuts $boxes $patches]
      }
    }
  }
  return {}
}

# Legs on the lower trunk layer and a spine on the upper one
# Every stack top runs along its track on the lower layer to the spine, a
# wire on one track of the upper layer. The spine's track is the one with
# the least leg wire whose legs, cuts and spine are all clear.
proc find_spine {tops fixed_spine owner} {
  set lower $::lower_level
  set upper $::upper_level
  set along {}
  set across {}
  foreach top $tops {
    lassign $top level x y
    lappend along [expr {$::lower_vertical ? $y : $x}]
    lappend across [expr {$::lower_vertical ? $x : $y}]
  }
  set first [tcl::mathfunc::min {*}$along]
  set last [tcl::mathfunc::max {*}$along]
  set low [tcl::mathfunc::min {*}$across]
  set high [tcl::mathfunc::max {*}$across]
  set leg_length [expr {int(ceil($::rule(area,$lower) / $::rule(width,$lower)))}]

  # Join stacks that share one track of the lower layer there
  if {$fixed_spine == {} && $low == $high} {
    set wire [expr {$::lower_vertical ? [list $lower $low $first $low $last] : [list $lower $first $low $last $low]}]
    set boxes [list [wire_box {*}$wire]]
    set patches {}
    set patch [area_patch $lower {*}[lrange $wire 1 2] [expr {$last - $first}]]
    if {$patch != {}} {
      lappend patches $patch
      lappend boxes [patch_box $patch]
    }
    set fits 1
    foreach box $boxes {
      if {![clear {*}$box $owner]} {
        set fits 0
      }
    }
    if {$fits} {
      return [list $boxes {} [list $wire] $patches]
    }
  }

  if {$::straight_only} {
    return {}
  }

  # Order the spine's tracks by leg wire
  if {$fixed_spine != {}} {
    set choices [list $fixed_spine]
  } else {
    set reach [expr {20 * $::dbu}]
    set choices {}
    foreach track $::rule(tracks,$upper) {
      if {$track < $first - $reach || $track > $last + $reach} {
        continue
      }
      set cost 0
      foreach coordinate $along {
        incr cost [expr {abs($track - $coordinate)}]
      }
      lappend choices [list $cost $track]
    }
    set choices [lmap entry [lsort -integer -index 0 $choices] {lindex $entry 1}]
  }

  set tried 0
  foreach spine $choices {
    if {[incr tried] > 400} {
      break
    }
    set spine_wire [expr {$::lower_vertical ? [list $upper $low $spine $high $spine] : [list $upper $spine $low $spine $high]}]
    set boxes {}
    set wires {}
    set patches {}
    if {$high > $low} {
      lappend wires $spine_wire
      lappend boxes [wire_box {*}$spine_wire]
    }
    set patch [area_patch $upper {*}[lrange $spine_wire 1 2] [expr {$high - $low + $::rule(width,$upper)}]]
    if {$patch != {}} {
      lappend patches $patch
      lappend boxes [patch_box $patch]
    }
    set cuts {}
    foreach top $tops {
      lassign $top level x y
      if {$level == $upper} {
        continue
      }
      set end [expr {$::lower_vertical ? [list $x $spine] : [list $spine $y]}]
      set distance [expr {abs([lindex $end 0] - $x) + abs([lindex $end 1] - $y)}]
      if {$distance > 0} {
        set wire [list $lower $x $y {*}$end]
        lappend wires $wire
        lappend boxes [wire_box {*}$wire]
      }
      set patch [area_patch $lower $x $y [expr {$distance + $::rule(width,$lower)}]]
      if {$patch != {}} {
        lappend patches $patch
        lappend boxes [patch_box $patch]
      }
      lappend cuts [list $lower {*}$end]
      foreach box [via_boxes $::cut_via($lower) {*}$end] {
        lappend boxes $box
      }
    }
    set cuts [lsort -unique $cuts]
    set fits [cuts_apart $cuts]
    foreach box $boxes {
      if {$fits && ![clear {*}$box $owner]} {
        set fits 0
        break
      }
    }
    if {$fits} {
      return [list $boxes $cuts $wires $patches]
    }
  }
  return {}
}

# Binary heap of {cost key} pairs
proc heap_push {name cost key} {
  upvar 1 $name heap
  lappend heap [list $cost $key]
  set child [expr {[llength $heap] - 1}]
  while {$child > 0} {
    set parent [expr {($child - 1) / 2}]
    if {[lindex $heap $parent 0] <= $cost} {
      break
    }
    set item [lindex $heap $parent]
    lset heap $parent [lindex $heap $child]
    lset heap $child $item
    set child $parent
  }
}

proc heap_pop {name} {
  upvar 1 $name heap
  set top [lindex $heap 0]
  set last [lindex $heap end]
  set heap [lreplace $heap end end]
  set size [llength $heap]
  if {$size == 0} {
    return $top
  }
  lset heap 0 $last
  set parent 0
  while {1} {
    set left [expr {2 * $parent + 1}]
    if {$left >= $size} {
      break
    }
    set child $left
    set right [expr {$left + 1}]
    if {$right < $size && [lindex $heap $right 0] < [lindex $heap $left 0]} {
      set child $right
    }
    if {[lindex $heap $child 0] >= [lindex $heap $parent 0]} {
      break
    }
    set item [lindex $heap $parent]
    lset heap $parent [lindex $heap $child]
    lset heap $child $item
    set child_index $child
    set parent $child_index
  }
  return $top
}

# Point of a node on the trunk layers
# A node is {layer v u}: v is the coordinate across the lower trunk layer,
# u the coordinate along it.
proc node_xy {v u} {
  if {$::lower_vertical} {
    return [list $v $u]
  }
  return [list $u $v]
}

# Whether a wire between two nodes on one layer, or a cut at a node, is clear
proc edge_clear {from to owner} {
  if {[info exists ::edge_cache($from,$to)]} {
    return $::edge_cache($from,$to)
  }
  lassign $from layer v1 u1
  lassign $to next_layer v2 u2
  if {$layer != $next_layer} {
    set fits 1
    foreach box [via_boxes $::cut_via($::lower_level) {*}[node_xy $v1 $u1]] {
      if {![clear {*}$box $owner]} {
        set fits 0
        break
      }
    }
  } else {
    set fits [clear {*}[wire_box $layer {*}[node_xy $v1 $u1] {*}[node_xy $v2 $u2]] $owner]
  }
  set ::edge_cache($from,$to) $fits
  set ::edge_cache($to,$from) $fits
  return $fits
}

# Route the stack tops of a net on the two trunk layers
# Each top in turn is joined to the tree built so far by the cheapest path
# over the tracks of both layers within a window round the net. Every wire
# runs along its layer's direction, and a cut costs two pitches of wire.
proc find_tree {tops fixed_spine owner} {
  set spine [find_spine $tops $fixed_spine $owner]
  if {$spine != {} || $::straight_only} {
    return $spine
  }
  set lower $::lower_level
  set upper $::upper_level
  array unset ::edge_cache
  set nodes {}
  foreach top $tops {
    lassign $top level x y
    set v [expr {$::lower_vertical ? $x : $y}]
    set u [expr {$::lower_vertical ? $y : $x}]
    lappend nodes [list $level $v $u]
  }
  set v_values [lmap node $nodes {lindex $node 1}]
  set u_values [lmap node $nodes {lindex $node 2}]
  set cut_cost [expr {2 * [[layer_at $upper] getPitch]}]

  set margins [list [expr {2 * $::dbu}] [expr {5 * $::dbu}]]
  set span [expr {[tcl::mathfunc::max {*}$v_values] - [tcl::mathfunc::min {*}$v_values] + [tcl::mathfunc::max {*}$u_values] - [tcl::mathfunc::min {*}$u_values]}]
  if {$span > 20 * $::dbu} {
    lappend margins [expr {10 * $::dbu}]
  }
  foreach margin $margins {
    set v_low [expr {[tcl::mathfunc::min {*}$v_values] - $margin}]
    set v_high [expr {[tcl::mathfunc::max {*}$v_values] + $margin}]
    set u_low [expr {[tcl::mathfunc::min {*}$u_values] - $margin}]
    set u_high [expr {[tcl::mathfunc::max {*}$u_values] + $margin}]
    set lower_tracks [lmap track $::rule(tracks,$lower) {expr {$track >= $v_low && $track <= $v_high ? $track : [continue]}}]
    set upper_tracks [lmap track $::rule(tracks,$upper) {expr {$track >= $u_low && $track <= $u_high ? $track : [continue]}}]

    # Stops along each track: the other layer's tracks and the pins on it
    array unset along
    foreach v $lower_tracks {
      set along(1,$v) $upper_tracks
    }
    foreach u $upper_tracks {
      set along(2,$u) $lower_tracks
    }
    foreach node $nodes {
      lassign $node level v u
      if {$level == $lower} {
        lappend along(1,$v) $u
      } else {
        lappend along(2,$u) $v
      }
    }
    foreach key [array names along] {
      set along($key) [lsort -integer -unique $along($key)]
    }

    # Join the pins one by one
    set tree [dict create]
    set first [lindex $nodes 0]
    lassign $first level v u
    set start [expr {$level == $lower ? [list 1 $v $u] : [list 2 $u $v]}]
    dict set tree $start 1
    set edges {}
    set tree_cuts {}
    set routed 1
    # The pins join in turn, the one nearest the tree first, and each
    # search heads for the tree's node nearest its pin; any node of the
    # tree ends it. With the pins in their own order and the distance to
    # the tree's bounding box as the estimate, the search flooded the box
    # of a large net, where that estimate is zero (a 16-pin net of slice
    # trial D stopped at 30,000 steps 2.3 um from its tree).
    set waiting [lrange $nodes 1 end]
    while {[llength $waiting] > 0} {
      set best_index 0
      set nearest -1
      set index 0
      foreach node $waiting {
        lassign $node level v u
        foreach tree_node [dict keys $tree] {
          lassign [node_on_layer $tree_node] tree_layer tree_v tree_u
          set distance [expr {abs($tree_v - $v) + abs($tree_u - $u)}]
          if {$nearest < 0 || $distance < $nearest} {
            set nearest $distance
            set best_index $index
            set target_v $tree_v
            set target_u $tree_u
          }
        }
        incr index
      }
      set node [lindex $waiting $best_index]
      set waiting [lreplace $waiting $best_index $best_index]
      lassign $node level v u
      set source [expr {$level == $lower ? [list 1 $v $u] : [list 2 $u $v]}]
      if {[dict exists $tree $source]} {
        continue
      }
      set heap {}
      array unset cost
      array unset came
      array unset closed
      set cost($source) 0
      heap_push heap 0 $source
      set reached {}
      while {[llength $heap] > 0} {
        lassign [heap_pop heap] here_estimate here
        if {[info exists closed($here)]} {
          continue
        }
        set closed($here) 1
        if {[array size closed] > $::maze_limit} {
          break
        }
        set here_cost $cost($here)
        if {[dict exists $tree $here]} {
          set reached $here
          break
        }
        lassign $here side track position
        set stops $along($side,$track)
        set index [lsearch -sorted -integer -exact $stops $position]
        set moves {}
        foreach step {-1 1} {
          set next_index [expr {$index + $step}]
          if {$next_index >= 0 && $next_index < [llength $stops]} {
            set next_position [lindex $stops $next_index]
            lappend moves [list [list $side $track $next_position] [expr {abs($next_position - $position)}]]
          }
        }
        if {$side == 1 && [info exists along(2,$position)] && [lsearch -sorted -integer -exact $along(2,$position) $track] >= 0} {
          lappend moves [list [list 2 $position $track] $cut_cost]
        }
        if {$side == 2 && [info exists along(1,$position)] && [lsearch -sorted -integer -exact $along(1,$position) $track] >= 0} {
          lappend moves [list [list 1 $position $track] $cut_cost]
        }
        foreach move $moves {
          lassign $move next step_cost
          if {[lindex $next 0] != $side && (![cut_room $tree_cuts {*}[node_xy {*}[lrange [node_on_layer $here] 1 2]]]
              || ![cut_room [path_cuts came $here] {*}[node_xy {*}[lrange [node_on_layer $here] 1 2]]])} {
            continue
          }
          set next_cost [expr {$here_cost + $step_cost}]
          if {[info exists cost($next)] && $cost($next) <= $next_cost} {
            continue
          }
          if {![edge_clear [node_on_layer $here] [node_on_layer $next] $owner]} {
            continue
          }
          set cost($next) $next_cost
          set came($next) $here
          lassign [node_on_layer $next] next_layer next_v next_u
          set remaining [expr {abs($target_v - $next_v) + abs($target_u - $next_u)}]
          heap_push heap [expr {$next_cost + $::maze_weight * $remaining}] $next
        }
      }
      if {$reached == {}} {
        set routed 0
        break
      }
      set here $reached
      while {$here != $source} {
        set previous $came($here)
        lappend edges [list $previous $here]
        if {[lindex $previous 0] != [lindex $here 0]} {
          lappend tree_cuts [node_xy {*}[lrange [node_on_layer $here] 1 2]]
        }
        dict set tree $previous 1
        set here $previous
      }
      dict set tree $source 1
    }
    if {$routed} {
      set metal [tree_metal $edges $nodes $owner]
      set fits [cuts_apart [lindex $metal 1]]
      foreach patch [lindex $metal 3] {
        if {![clear {*}[patch_box $patch] $owner]} {
          set fits 0
        }
      }
      if {$fits} {
        return $metal
      }
    }
  }
  return {}
}

# Whether a cut at a point keeps its spacing to the tree's other cuts
proc cut_room {cuts x y} {
  set distance [expr {2 * [[layer_at $::lower_level] getPitch]}]
  foreach cut $cuts {
    lassign $cut other_x other_y
    if {($x != $other_x || $y != $other_y) && abs($x - $other_x) < $distance && abs($y - $other_y) < $distance} {
      return 0
    }
  }
  return 1
}

# Cuts of the path that the maze took to a node, back as far as one could
# lie within two pitches of the node (four pitches of path): a path that
# changed layer twice within that kept no room between its own cuts, and
# the tree failed its last check for it ("cuts of one net too close": 7 of
# the 34 nets left at the clock tree stage of top trial D, 3 of 24 in slice
# trial D)
proc path_cuts {came_name node} {
  upvar 1 $came_name came
  set pitch [[layer_at $::lower_level] getPitch]
  lassign [node_on_layer $node] layer x0 y0
  set cuts {}
  set walked 0
  while {[info exists came($node)] && $walked < 4 * 2 * $pitch} {
    set previous $came($node)
    lassign [node_on_layer $previous] previous_layer v1 u1
    lassign [node_on_layer $node] node_layer v2 u2
    if {$previous_layer != $node_layer} {
      lappend cuts [node_xy $v2 $u2]
    } else {
      incr walked [expr {abs($v2 - $v1) + abs($u2 - $u1)}]
    }
    set node $previous
  }
  return $cuts
}

# Node in {layer v u} form, from a search node {side track position}
proc node_on_layer {node} {
  lassign $node side track position
  if {$side == 1} {
    return [list $::lower_level $track $position]
  }
  return [list $::upper_level $position $track]
}

# Wires, cuts, patches and boxes of a routed tree
proc tree_metal {edges nodes owner} {
  set runs {}
  set cuts {}
  foreach edge $edges {
    lassign $edge from to
    lassign [node_on_layer $from] layer v1 u1
    lassign [node_on_layer $to] next_layer v2 u2
    if {$layer != $next_layer} {
      lappend cuts [list $::lower_level {*}[node_xy $v1 $u1]]
      continue
    }
    if {$layer == $::lower_level} {
      dict lappend runs "$layer $v1" [list [expr {min($u1, $u2)}] [expr {max($u1, $u2)}]]
    } else {
      dict lappend runs "$layer $u1" [list [expr {min($v1, $v2)}] [expr {max($v1, $v2)}]]
    }
  }

  # Merge the pieces on each track into runs
  set wires {}
  set boxes {}
  set patches {}
  dict for {key pieces} $runs {
    lassign $key layer track
    set merged {}
    foreach piece [lsort -integer -index 0 $pieces] {
      lassign $piece low high
      if {$merged != {} && $low <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
      } else {
        lappend merged $piece
      }
    }
    foreach piece $merged {
      lassign $piece low high
      if {$layer == $::lower_level} {
        set wire [list $layer {*}[node_xy $track $low] {*}[node_xy $track $high]]
      } else {
        set wire [list $layer {*}[node_xy $low $track] {*}[node_xy $high $track]]
      }
      lappend wires $wire
      lappend boxes [wire_box {*}$wire]
      set patch [area_patch $layer {*}[lrange $wire 1 2] [expr {$high - $low + $::rule(width,$layer)}]]
      if {$patch != {}} {
        lappend patches $patch
        lappend boxes [patch_box $patch]
      }
    }
  }

  # Patch the stack tops and cuts that no run reaches far enough
  set points {}
  foreach node $nodes {
    lassign $node level v u
    lappend points [list $level {*}[node_xy $v $u]]
  }
  foreach cut $cuts {
    lassign $cut level x y
    lappend points [list $::lower_level $x $y] [list $::upper_level $x $y]
    foreach box [via_boxes $::cut_via($::lower_level) $x $y] {
      lappend boxes $box
    }
  }
  foreach point $points {
    lassign $point layer x y
    set length 0
    foreach wire $wires {
      lassign $wire wire_layer x1 y1 x2 y2
      if {$wire_layer == $layer && min($x1, $x2) <= $x && $x <= max($x1, $x2) && min($y1, $y2) <= $y && $y <= max($y1, $y2)} {
        set length [expr {max($length, abs($x2 - $x1) + abs($y2 - $y1))}]
      }
    }
    set patch [area_patch $layer $x $y [expr {$length + $::rule(width,$layer)}]]
    if {$patch != {}} {
      lappend patches $patch
      lappend boxes [patch_box $patch]
    }
  }
  return [list $boxes [lsort -unique $cuts] $wires $patches]
}


# Write a net's wire as fixed: its stacks, then the wires, cuts and patches
# of its tree. Returns the length of the trunk-layer wire written.
proc write_trunk_wire {net stacks tree} {
  lassign $tree tree_boxes tree_cuts tree_wires tree_patches
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set patches $tree_patches
  foreach stack $stacks {
    lassign $stack cuts boxes stack_patches
    lassign [lindex $cuts 0] level x y
    $encoder newPath [layer_at $level] FIXED
    $encoder addPoint $x $y
    foreach cut $cuts {
      lassign $cut level next_x next_y
      if {$next_x != $x || $next_y != $y} {
        $encoder addPoint $next_x $next_y
        set x $next_x
        set y $next_y
      }
      $encoder addTechVia $::cut_via($level)
    }
    lappend patches {*}$stack_patches
  }
  set length 0
  foreach wire $tree_wires {
    lassign $wire level x1 y1 x2 y2
    $encoder newPath [layer_at $level] FIXED
    $encoder addPoint $x1 $y1
    $encoder addPoint $x2 $y2
    incr length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  foreach cut $tree_cuts {
    lassign $cut level x y
    $encoder newPath [layer_at $level] FIXED
    $encoder addPoint $x $y
    $encoder addTechVia $::cut_via($level)
  }
  foreach patch $patches {
    lassign $patch level x y left bottom right top
    $encoder newPath [layer_at $level] FIXED
    $encoder addPoint $x $y
    $encoder addRect $left $bottom $right $top
  }
  $encoder end
  return $length
}

# Metal of a wire, as {level x_min y_min x_max y_max}
proc wire_metal {wire} {
  set metal {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        lassign [$shape getViaXY] x y
        foreach box [via_boxes $via $x $y] {
          lappend metal $box
        }
      } else {
        lappend metal [list [[$shape getTechLayer] getRoutingLevel] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $metal
}

# Whether a net's wire reaches every pin: some cut or wire of the wire on a
# pin's layer overlaps one of its shapes
proc wire_reaches_pins {net} {
  set wire [$net getWire]
  if {$wire == "NULL"} {
    return 0
  }
  set metal [wire_metal $wire]
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set shapes {}
    if {[string match *dbITerm* $term]} {
      foreach geometry [$term getGeometries] {
        lassign $geometry layer rect
        if {[$layer getType] == "ROUTING"} {
          lappend shapes [list [$layer getRoutingLevel] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    } else {
      foreach bpin [$term getBPins] {
        foreach box [$bpin getBoxes] {
          lappend shapes [list [[$box getTechLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set reached 0
    foreach box $metal {
      lassign $box level x_min y_min x_max y_max
      foreach shape $shapes {
        lassign $shape pin_level a b c d
        if {$pin_level == $level && $x_min < $c && $x_max > $a && $y_min < $d && $y_max > $b} {
          set reached 1
          break
        }
      }
      if {$reached} {
        break
      }
    }
    if {!$reached} {
      return 0
    }
  }
  return 1
}

# The nets that carry the clock_trunk rule keep one free track each side
foreach net $trunks {
  set net_rule [$net getNonDefaultRule]
  if {$net_rule != "NULL" && [$net_rule getName] == "clock_trunk"} {
    dict set ndr_nets [$net getName] 1
  }
}
puts "trunk_wire: [dict size $ndr_nets] of [llength $trunks] trunk nets carry the clock_trunk rule"

# The cells on the trunk nets
set trunk_names {}
foreach net $trunks {
  dict set trunk_names [$net getName] $net
}
proc trunk_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [dict exists $::trunk_names [$net getName]] && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Span of a net: the width and height of its pins' box
proc net_span {net} {
  set x_min 1e12
  set y_min 1e12
  set x_max -1e12
  set y_max -1e12
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
  return [expr {int($x_max - $x_min + $y_max - $y_min)}]
}
set spans {}
foreach net $trunks {
  dict set spans [$net getName] [net_span $net]
}

# A cell's own metal above M1 (the clock gates' CLK pin and obstruction on
# M2), at its place, and a keep-out on M2 over each of its signal pins,
# owned by the pin's net. The detailed router needs an access point on every
# pin, a pre-routed one too, and a stack of another net next to a pin left
# it without one (DRT-1231 on a BUFx12f output beside its input's stack).
proc index_cell_metal {inst} {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] != "NULL" && [[$box getTechLayer] getRoutingLevel] == 1} {
          lassign [placed_box $inst $box] x_min y_min x_max y_max
          add_shape 2 [expr {$x_min - 20}] $y_min [expr {$x_max + 20}] $y_max [$net getName]
        }
      }
    }
  }
  foreach mterm [$master getMTerms] {
    set iterm [$inst findITerm [$mterm getName]]
    set owner [expr {$iterm == "NULL" || [$iterm getNet] == "NULL" ? "" : [[$iterm getNet] getName]}]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] != "NULL" && [[$box getTechLayer] getType] == "ROUTING" && [[$box getTechLayer] getRoutingLevel] >= 2} {
          add_shape [[$box getTechLayer] getRoutingLevel] {*}[placed_box $inst $box] $owner
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] != "NULL" && [[$box getTechLayer] getType] == "ROUTING" && [[$box getTechLayer] getRoutingLevel] >= 2} {
      add_shape [[$box getTechLayer] getRoutingLevel] {*}[placed_box $inst $box] ""
    }
  }
}

# Stack or top of one pin
# Returns {stack top} with an empty stack for a pin on a clock layer, or
# an empty list with the cause in ::blocker.
proc pin_stack {term owner net_name} {
  set access [terminal $term]
  if {$access == {}} {
    set ::blocker "no access point at [$term getName]"
    return {}
  }
  lassign $access level points
  lassign [lindex $points 0] x y
  if {$level > $::upper_level} {
    set ::blocker "pin above the trunk layers"
    return {}
  }
  if {$level >= $::lower_level} {
    return [list {} [list $level $x $y]]
  }
  set ::net_tops [lmap top [dict get $::trunk_plans $net_name tops] {
    lassign $top top_level top_x top_y
    expr {$::lower_vertical ? $top_x : $top_y}
  }]
  # M2 of a cell's stack stays over the cell, so that a neighbour's own M2
  # keeps its spacing wherever the legalizer puts it
  set ::stack_bounds {}
  if {[string match *dbITerm* $term] && ![[[$term getInst] getMaster] isBlock]} {
    set box [[$term getInst] getBBox]
    set ::stack_bounds [list [$box xMin] [$box xMax]]
  }
  if {[dict get $::spans $net_name] <= 20 * $::dbu && [dict get $::trunk_plans $net_name spine] == {} && $::want_top == {}} {
    set ::stack_accept spine_access
  }
  set stack [find_stack $level $points $owner]
  set ::stack_accept {}
  set ::stack_bounds {}
  if {$stack == {}} {
    return {}
  }
  lassign [lindex [lindex $stack 0] end] top_level x y
  return [list $stack [list $::lower_level $x $y]]
}

# Whether a stack top of a short net can reach a spine: a leg along the
# lower trunk layer to a clear track of the upper one within 1.2 um, a cut
# there and a short piece of spine. A site whose stacks cannot left the
# dense nets behind the clock gates without a tree.
proc spine_access {cuts owner} {
  lassign [lindex $cuts end] level x y
  set net [owner_net $owner]
  set v [expr {$::lower_vertical ? $x : $y}]
  set u [expr {$::lower_vertical ? $y : $x}]
  set reach [expr {12 * $::dbu / 10}]
  foreach track [tracks_near $::upper_level $u $reach] {
    set leg [wire_box $::lower_level {*}[node_xy $v $u] {*}[node_xy $v $track]]
    if {![clear {*}$leg $net]} {
      continue
    }
    set fits 1
    foreach box [via_boxes $::cut_via($::lower_level) {*}[node_xy $v $track]] {
      if {![clear {*}$box $net]} {
        set fits 0
        break
      }
    }
    set stub [wire_box $::upper_level {*}[node_xy [expr {$v - 100}] $track] {*}[node_xy [expr {$v + 100}] $track]]
    if {$fits && [clear {*}$stub $net]} {
      return 1
    }
  }
  set ::blocker "no spine within reach of the stack top"
  return 0
}

# Add a pin's stack to its net's plan and to the index
proc add_pin_stack {net_name found} {
  lassign $found stack top
  set plan [dict get $::trunk_plans $net_name]
  set owner "$net_name#[llength [dict get $plan stacks]]"
  if {$stack != {}} {
    foreach box [lindex $stack 1] {
      add_shape {*}$box $owner
    }
    dict lappend plan stacks $stack
  }
  lassign $top level x y
  if {$level == $::upper_level} {
    set spine [expr {$::lower_vertical ? $y : $x}]
    if {[dict get $plan spine] != {} && [dict get $plan spine] != $spine} {
      set ::blocker "two pins on the upper trunk layer off one track"
      return 0
    }
    dict set plan spine $spine
  }
  dict lappend plan tops $top
  dict set ::trunk_plans $net_name $plan
  return 1
}

# Take a net's shapes out of the index, within a box round them
proc remove_net_shapes {name x_min y_min x_max y_max} {
  for {set level 2} {$level <= $::upper_level} {incr level} {
    for {set bx [expr {$x_min / $::bin_size}]} {$bx <= $x_max / $::bin_size} {incr bx} {
      for {set by [expr {$y_min / $::bin_size}]} {$by <= $y_max / $::bin_size} {incr by} {
        if {[info exists ::shapes($level,$bx,$by)]} {
          set ::shapes($level,$bx,$by) [lmap shape $::shapes($level,$bx,$by) {
            expr {[owner_net [lindex $shape 4]] eq $name ? [continue] : $shape}
          }]
        }
      }
    }
  }
  # Marks taken before no longer hold
  set ::shape_journal {}
}

# Stacks that a plan keeps, by net and pin, and the stack and top of one
# from its cuts and patches
set kept_stacks {}
proc kept_stack {stack} {
  lassign $stack cuts unused patches
  set boxes {}
  foreach side {0 -1 1} {
    set ::patch_side $side
    lassign [stack_shapes $cuts] boxes side_patches
    set ::patch_side 0
    if {$side_patches == $patches} {
      break
    }
  }
  lassign [lindex $cuts end] level x y
  return [list [list $cuts $boxes $patches] [list $::lower_level $x $y]]
}

# Plan a net whose cells stand where they are: a stack at each pin, ports
# and macro pins first, then the tree. Returns an empty string, with the
# plan in trunk_plans and its metal in the index, or the cause.
proc plan_net {net} {
  set name [$net getName]
  dict set ::trunk_plans $name {stacks {} tops {} spine {}}
  set terms [$net getBTerms]
  set cell_terms {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend terms $iterm
    } else {
      lappend cell_terms $iterm
    }
  }
  set mark [shape_mark]
  foreach term [concat $terms $cell_terms] {
    set owner "$name#[llength [dict get $::trunk_plans $name stacks]]"
    set pin [expr {[string match *dbITerm* $term] ? "[[$term getInst] getName]/[[$term getMTerm] getName]" : [$term getName]}]
    if {[dict exists $::kept_stacks $name $pin]} {
      set found [kept_stack [dict get $::kept_stacks $name $pin]]
    } else {
      set found [pin_stack $term $owner $name]
    }
    if {$found == {} || ![add_pin_stack $name $found]} {
      shape_undo $mark
      set pin [expr {[string match *dbITerm* $term] ? "[[$term getInst] getName]/[[$term getMTerm] getName]" : [$term getName]}]
      return "no clear stack at $pin, blocked on $::blocker"
    }
  }
  set plan [dict get $::trunk_plans $name]
  set ::maze_limit [expr {[dict get $::spans $name] > 20 * $::dbu ? 30000 : 4000}]
  set tree [find_tree [dict get $plan tops] [dict get $plan spine] $name]
  set ::maze_limit 20000
  if {$tree == {}} {
    shape_undo $mark
    return "no clear tree, blocked on $::blocker"
  }
  foreach box [lindex $tree 0] {
    add_shape {*}$box $name
  }
  dict set ::trunk_plans $name tree $tree
  return ""
}
