# Floorplan check

# Holds a placed level and the flow's settings to the floorplan targets of
# the specification. Run it through the flow's make run target, so that the
# flow's settings are in the environment, with FLOORPLAN_DATABASE naming the
# placed database. FLOORPLAN_DAMAGE may name a script that edits the design
# first, to show that the check fails.
source [file join [file dirname [info script]] .. flow scripts track_plan.tcl]

set level $::env(DESIGN_NAME)
read_db $::env(FLOORPLAN_DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
set checks 0

proc check {condition message} {
  global failures checks
  incr checks
  if {[uplevel 1 [list expr $condition]]} {
    puts "  pass  $message"
  } else {
    puts "  FAIL  $message"
    incr failures
  }
}

proc microns {value} {
  return [format %.2f [ord::dbu_to_microns [expr {round($value)}]]]
}

# Edge of the die that a pin touches, or none
proc pin_edge {bterm} {
  global die
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} {lappend edges west}
      if {[$box xMax] >= [$die xMax]} {lappend edges east}
      if {[$box yMin] <= [$die yMin]} {lappend edges south}
      if {[$box yMax] >= [$die yMax]} {lappend edges north}
    }
  }
  return [lsort -unique $edges]
}

proc pin_layers {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] == $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# Gap between two boxes, 0 where they touch or overlap
proc box_gap {a b} {
  set dx [expr {max(0, max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax]))}]
  set dy [expr {max(0, max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax]))}]
  return [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
}

if {[info exists ::env(FLOORPLAN_DAMAGE)] && $::env(FLOORPLAN_DAMAGE) != ""} {
  puts "Applying $::env(FLOORPLAN_DAMAGE)"
  source $::env(FLOORPLAN_DAMAGE)
}

puts "Checking the floorplan of $level in $::env(FLOORPLAN_DATABASE)"

# Targets of the specification
if {$level == "qps_slice"} {
  set target_utilization 53
  set target_aspect 1.3
  set top_layer M6
  set clock_layers {M5 M6}
} else {
  set target_utilization 52
  set target_aspect [expr {1 / 1.5}]
  set top_layer M7
  set clock_layers {M6 M7}
}

# Utilization
# The starting figure counts the synthesized cells, with flops turned into
# scan flops as the floorplan stage does, and the macros over the core,
# where a hardened slice counts as a macro. The placed figure adds what
# placement and repair inserted, without taps.
puts "Utilization"
set core_area [expr {double([$core dx]) * [$core dy]}]
set macro_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set placed_area [expr {$placed_area + $area}]
  }
}
set synthesized [odb::dbDatabase_create]
odb::read_db $synthesized $::env(RESULTS_DIR)/1_synth.odb
set synthesized_area 0.0
foreach inst [[[$synthesized getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[regexp {^DFF([HL])QNx([1-4])_ASAP7_75t_(L|R|SL)$} $name -> edge drive flavour]} {
    set master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_${flavour}]
  }
  set synthesized_area [expr {$synthesized_area + double([$master getWidth]) * [$master getHeight]}]
}
set starting [expr {100.0 * ($synthesized_area + $macro_area) / $core_area}]
set placed [expr {100.0 * ($placed_area + $macro_area) / $core_area}]
if {$level == "qps_slice"} {
  set frozen_die {100.518 130.349}
  set die_size [list [format %.3f [ord::dbu_to_microns [$die dx]]] [format %.3f [ord::dbu_to_microns [$die dy]]]]
  check {[info exists ::env(DIE_AREA)] && $die_size == $frozen_die} "die $die_size um is the outline frozen at RTL freeze ($frozen_die um)"
} else {
  check {$::env(CORE_UTILIZATION) == $target_utilization} "flow sets CORE_UTILIZATION $::env(CORE_UTILIZATION) (target $target_utilization)"
}
check {abs($starting - $target_utilization) <= 1.0} "starting utilization [format %.1f $starting]% within 1 point of $target_utilization%"
check {$placed <= 75.0} "placed utilization [format %.1f $placed]% leaves room for the tree and routing (at most 75%)"

# Outline
set aspect [expr {double([$die dy]) / [$die dx]}]
check {abs($aspect / $target_aspect - 1) <= 0.02} "die [microns [$die dx]] x [microns [$die dy]] um, height over width [format %.3f $aspect] within 2% of [format %.3f $target_aspect]"

# Routing layers
puts "Routing layers"
check {$::env(MAX_ROUTING_LAYER) == $top_layer} "signals route up to $::env(MAX_ROUTING_LAYER) (target $top_layer)"
check {[list $::env(MIN_CLK_ROUTING_LAYER) $::env(MAX_CLK_ROUTING_LAYER)] == $clock_layers} "clock trunks on $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER) (target [join $clock_layers -])"
check {$::env(RESERVED_LAYER) == $top_layer} "feed-through layer $::env(RESERVED_LAYER) (target $top_layer)"

# Feed-through tracks
# Every free track of the top signal layer carries a routing obstruction,
# and no supply wire or pin lies on one.
set reserved_layer [$tech findLayer $top_layer]
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] == $reserved_layer} {
    if {[$reserved_layer getDirection] == "HORIZONTAL"} {
      lappend obstructed [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      lappend obstructed [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
set free_tracks {}
set index 0
foreach centre [track_coordinates $top_layer] {
  if {[track_role $index] == "free"} {
    lappend free_tracks $centre
  }
  incr index
}
set unobstructed [llength [lmap centre $free_tracks {if {$centre in $obstructed} continue; set centre}]]
check {[llength $free_tracks] > 0 && $unobstructed == 0} "[llength $free_tracks] free $top_layer tracks, $unobstructed without an obstruction"
set blocked_wires 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] != $reserved_layer} {
        continue
      }
      foreach centre $free_tracks {
        if {[$reserved_layer getDirection] == "HORIZONTAL"} {
          set hit [expr {$centre > [$box yMin] - [$reserved_layer getWidth] && $centre < [$box yMax] + [$reserved_layer getWidth]}]
        } else {
          set hit [expr {$centre > [$box xMin] - [$reserved_layer getWidth] && $centre < [$box xMax] + [$reserved_layer getWidth]}]
        }
        if {$hit} {
          incr blocked_wires
        }
      }
    }
  }
}
check {$blocked_wires == 0} "$blocked_wires supply wires on or beside a free $top_layer track"

# Macros
puts "Macros"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match fakeram* [$master getName]]} {
    check {[$inst getOrient] in {R0 MY}} "[$inst getName] placed [$inst getOrient] (R0 or MY keeps its M4 pins upright)"
  }
}

# SRAM pin columns
# A supply wire on M5 over an SRAM's M4 pins blocks the vias up from them,
# and the router then cannot reach the pins. Keep every M5 supply wire
# 0.3 um clear of each SRAM's pin column.
set pin_columns {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set low {}
  set high {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] != "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set low [expr {$low == {} ? [$box xMin] : min($low, [$box xMin])}]
    set high [expr {$high == {} ? [$box xMax] : max($high, [$box xMax])}]
  }
  set box [$inst getBBox]
  lappend pin_columns [list [$inst getName] $low $high [$box yMin] [$box yMax]]
}
set clearance 300
set blocked {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] == "NULL" || [[$wire getTechLayer] getName] != "M5"} {
        continue
      }
      foreach column $pin_columns {
        lassign $column name low high bottom top
        if {[$wire xMax] > $low - $clearance && [$wire xMin] < $high + $clearance && [$wire yMax] > $bottom && [$wire yMin] < $top} {
          lappend blocked "$name under [$net getName] at [microns [$wire xMin]]"
        }
      }
    }
  }
}
set blocked [lsort -unique $blocked]
check {[llength $blocked] == 0} "M5 supply wires clear of [llength $pin_columns] SRAM pin columns by [microns $clearance] um[expr {[llength $blocked] ? ", blocked: [lrange $blocked 0 3]" : ""}]"

# SRAM pins on the routing tracks
# Every signal pin centre of an SRAM lies on an M4 track counted from the
# track grid's origin, and the pin column lies between two M3 tracks and
# between two M5 tracks. A column under an M5 track draws a via from every
# pin onto that one track, and the router cannot finish the column.
set m4_tracks [lsort -integer [track_coordinates M4]]
set column_tracks [dict create M3 [lsort -integer [track_coordinates M3]] M5 [lsort -integer [track_coordinates M5]]]
set srams [lsort -dictionary -index 0 [lmap inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  list [$inst getName] $inst
}]]
check {[llength $srams] > 0} "[llength $srams] SRAMs to hold to the M3, M4 and M5 tracks"
foreach entry $srams {
  set inst [lindex $entry 1]
  set count 0
  set off_track {}
  set low {}
  set high {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] != "SIGNAL"} {
      continue
    }
    incr count
    set box [$iterm getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[lsearch -sorted -integer $m4_tracks $centre] < 0} {
      lappend off_track "[[$iterm getMTerm] getName] at y [format %.3f [ord::dbu_to_microns $centre]] um"
    }
    set low [expr {$low == {} ? [$box xMin] : min($low, [$box xMin])}]
    set high [expr {$high == {} ? [$box xMax] : max($high, [$box xMax])}]
  }
  if {$count == 0} {
    check 0 "[$inst getName]: no signal pins found"
    continue
  }
  set column_findings {}
  dict for {layer tracks} $column_tracks {
    set below [lsearch -sorted -integer -bisect $tracks $high]
    if {$below < 0} {
      lappend column_findings "no $layer track left of it"
    } elseif {[lindex $tracks $below] >= $low} {
      lappend column_findings "an $layer track in it at [format %.3f [ord::dbu_to_microns [lindex $tracks $below]]] um"
    } elseif {$below + 1 >= [llength $tracks]} {
      lappend column_findings "no $layer track right of it"
    }
  }
  set column "pin column from [format %.3f [ord::dbu_to_microns $low]] to [format %.3f [ord::dbu_to_microns $high]] um"
  if {[llength $column_findings] > 0} {
    append column " with [join $column_findings { and }]"
  } else {
    append column " between M3 tracks and between M5 tracks"
  }
  check {[llength $off_track] == 0 && [llength $column_findings] == 0} "[$inst getName]: [llength $off_track] of $count signal pins off the M4 tracks[expr {[llength $off_track] ? " (such as [join [lrange $off_track 0 2] {, }])" : ""}], $column"
}

if {$level == "qps_slice"} {
  lassign [instances_of fakeram_256x64] bank0 bank1 bank2 bank3
  set hold [lindex [instances_of fakeram7_128x64] 0]
  set corners {}
  foreach {name inst expected_x expected_y orientation} [list \
      "bank 0" $bank0 west north MY \
      "bank 1" $bank1 west south MY \
      "bank 2" $bank2 east north R0 \
      "bank 3" $bank3 east south R0] {
    set box [$inst getBBox]
    set near_x [expr {[$box xMin] - [$core xMin] < [$core xMax] - [$box xMax] ? "west" : "east"}]
    set near_y [expr {[$box yMin] - [$core yMin] < [$core yMax] - [$box yMax] ? "south" : "north"}]
    set flush [expr {min([$box xMin] - [$core xMin], [$core xMax] - [$box xMax]) < 1000 && min([$box yMin] - [$core yMin], [$core yMax] - [$box yMax]) < 1000}]
    check {$near_x == $expected_x && $near_y == $expected_y && $flush && [$inst getOrient] == $orientation} "$name in the $near_y-$near_x corner, [$inst getOrient] (target $expected_y-$expected_x, $orientation)"
  }
  set box [$hold getBBox]
  check {[$box xMin] - [$core xMin] < 1000 && [$box yMin] >= [[$bank1 getBBox] yMax] && [$box yMax] <= [[$bank0 getBBox] yMin] && [$hold getOrient] == "MY"} "hold buffer on the west edge between banks 0 and 1, [$hold getOrient]"

  # Pins
  # Every signal pin lies on the pin edge (east), in the band between
  # banks 2 and 3, clk_core on M6 and the others on M4 or on unreserved M6
  # tracks.
  puts "Pins"
  set band_bottom [[$bank3 getBBox] yMax]
  set band_top [[$bank2 getBBox] yMin]
  set m6_tracks [track_coordinates M6]
  set misplaced {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set name [$bterm getName]
    set box [$bterm getBBox]
    set layers [pin_layers $bterm]
    set ok [expr {[pin_edge $bterm] == "east" && [$box yMin] >= $band_bottom && [$box yMax] <= $band_top}]
    if {$name == "clk_core"} {
      set ok [expr {$ok && $layers == "M6"}]
    } else {
      set ok [expr {$ok && [llength $layers] == 1 && $layers in {M4 M6}}]
    }
    if {$ok && $layers == "M6"} {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      set index [lsearch -exact -integer $m6_tracks $centre]
      set ok [expr {$index >= 0 && [track_role $index] ni {free VDD VSS}}]
    }
    if {!$ok} {
      lappend misplaced "$name ([pin_edge $bterm] [join $layers ,] at [microns [$box yMin]])"
    }
  }
  check {[llength $misplaced] == 0} "$count signal pins on the east band from [microns $band_bottom] to [microns $band_top] um[expr {[llength $misplaced] ? ", misplaced: [lrange $misplaced 0 4]" : ""}]"
  foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    check {$bterm != "NULL" && [pin_layers $bterm] == "M6"} "$net_name pins on M6"
  }
} else {
  set slices [instances_of qps_slice]
  check {[llength $slices] == 4} "[llength $slices] slices"
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set columns {west {} east {}}
  foreach slice $slices {
    set box [$slice getBBox]
    set side [expr {([$box xMin] + [$box xMax]) / 2 < $centre_x ? "west" : "east"}]
    dict lappend columns $side $slice
  }
  foreach side {west east} {
    set column [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [dict get $columns $side]]
    check {[llength $column] == 2} "two slices in the $side column"
    if {[llength $column] != 2} {
      continue
    }
    lassign $column south north
    set south_box [$south getBBox]
    set north_box [$north getBBox]
    set channel [expr {[$north_box yMin] - [$south_box yMax]}]
    check {$channel > 0 && $channel <= [ord::microns_to_dbu 12.0]} "$side channel [microns $channel] um (at most 12)"
    set above [expr {[$core yMax] - [$north_box yMax]}]
    set below [expr {[$south_box yMin] - [$core yMin]}]
    # The rows move only in steps that keep every slice's M6 signal pins on
    # signal tracks, so the column is centred within one period of the track
    # plan (40 M6 tracks, 2.56 um)
    set period [expr {$::track_plan(free_every) * $::track_plan(power_slots) * [[[ord::get_db_tech] findLayer M6] getPitch]}]
    check {abs($above - $below) <= $period} "$side column centred within [microns $period] um, [microns $below] um below and [microns $above] um above"
    if {$side == "west"} {
      set flush [expr {[$south_box xMin] - [$core xMin] < 1000 && [$north_box xMin] - [$core xMin] < 1000}]
      set expected {R0 R0}
    } else {
      set flush [expr {[$core xMax] - [$south_box xMax] < 1000 && [$core xMax] - [$north_box xMax] < 1000}]
      set expected {MY MY}
    }
    check {$flush} "$side slices at the $side core edge, pin edges facing the spine"
    check {[list [$south getOrient] [$north getOrient]] == $expected} "$side slices placed [$south getOrient] (south) and [$north getOrient] (north), target [join $expected { and }]"
  }

  # Slice pins on the top's signal tracks
  # Every slice keeps the master's y direction, so each M6 signal pin must
  # lie on a top M6 track that is neither a VDD or VSS track, where the top's
  # strap starts half a micron from the slice, nor a reserved one, and each
  # M4 signal pin on a top M4 track.
  set m6_tracks [track_coordinates M6]
  set m4_tracks [track_coordinates M4]
  foreach slice $slices {
    set off_track {}
    set count 0
    set m4_count 0
    set m4_off {}
    foreach iterm [$slice getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set layers {}
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] != "NULL"} {
            lappend layers [[$geometry getTechLayer] getName]
          }
        }
      }
      set box [$iterm getBBox]
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      if {"M4" in $layers} {
        incr m4_count
        set first [lindex $m4_tracks 0]
        set pitch [expr {[lindex $m4_tracks 1] - $first}]
        if {($centre - $first) % $pitch != 0} {
          lappend m4_off "[[$iterm getMTerm] getName] at [microns $centre]"
        }
      }
      if {"M6" ni $layers} {
        continue
      }
      incr count
      set first [lindex $m6_tracks 0]
      set pitch [expr {[lindex $m6_tracks 1] - $first}]
      if {($centre - $first) % $pitch != 0 || [track_role [expr {($centre - $first) / $pitch}]] ne "signal"} {
        lappend off_track "[[$iterm getMTerm] getName] at [microns $centre]"
      }
    }
    check {$count > 0 && [llength $off_track] == 0} "[$slice getName]: $count M6 signal pins on the top's M6 signal tracks[expr {[llength $off_track] ? ", [llength $off_track] not, such as [lrange $off_track 0 2]" : ""}]"
    check {$m4_count > 0 && [llength $m4_off] == 0} "[$slice getName]: $m4_count M4 signal pins on the top's M4 tracks[expr {[llength $m4_off] ? ", [llength $m4_off] not, such as [lrange $m4_off 0 2]" : ""}]"
  }

  # Spine SRAMs keep 25 um from every slice edge
  foreach {master half} {fakeram7_2048x39 west fakeram7_256x256 east} {
    foreach sram [instances_of $master] {
      set box [$sram getBBox]
      set side [expr {([$box xMin] + [$box xMax]) / 2 < $centre_x ? "west" : "east"}]
      set nearest {}
      foreach slice $slices {
        lappend nearest [box_gap $box [$slice getBBox]]
      }
      set nearest [tcl::mathfunc::min {*}$nearest]
      check {$side == $half} "$master in the $side half of the spine (target $half)"
      check {$nearest >= [ord::microns_to_dbu 25.0]} "$master [microns $nearest] um from the nearest slice edge (at least 25)"
    }
  }

  # Pins by interface
  puts "Pins"
  foreach {pattern edge layers} {
    in_* west {M4 M6}
    qm_* east {M4 M6}
    reg_* north {M5}
    clk_reg north {M5}
    rst_reg_n north {M5}
    rst_core_n north {M5}
    clk_core north {M7}
    scan_* south {M5}
    test_mode south {M5}
  } {
    set misplaced {}
    set count 0
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} {
        continue
      }
      incr count
      set pin_layer [pin_layers $bterm]
      if {[pin_edge $bterm] != $edge || [llength $pin_layer] != 1 || $pin_layer ni $layers} {
        lappend misplaced [$bterm getName]
      }
    }
    check {$count > 0 && [llength $misplaced] == 0} "$count $pattern pins on the $edge edge on [join $layers {, }][expr {[llength $misplaced] ? ", misplaced: [lrange $misplaced 0 4]" : ""}]"
  }
  set clock [[$block findBTerm clk_core] getBBox]
  set offset [expr {abs(([$clock xMin] + [$clock xMax]) / 2 - $centre_x)}]
  check {$offset <= [ord::microns_to_dbu 2.0]} "clk_core [microns $offset] um from the spine's centre (at most 2)"
}

puts "Floorplan check of $level: [expr {$checks - $failures}] passed, $failures failed"
if {$failures} {
  exit 1
}
