# Clock trunk census

source [file join [file dirname [info script]] .. flow scripts track_plan.tcl]

set level $::env(DESIGN_NAME)
set design $::env(ROUTED_DATABASE)

proc fail {message} {
  puts "trunk_census: FAIL $message"
  exit 1
}

proc microns {value} {
  return [format %.2f [ord::dbu_to_microns [expr {round($value)}]]]
}

proc macro_kind {inst} {
  if {[[$inst getMaster] getName] == "qps_slice"} {
    return slice
  }
  return SRAM
}

# Metal of a routed wire as {layer xMin yMin xMax yMax wire|via}, cuts left out
proc wire_boxes {wire} {
  set boxes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] wire]
        continue
      }
      set via [$shape getTechVia]
      if {$via == "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] != "ROUTING"} {
          continue
        }
        lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] via]
      }
    }
  }
  return $boxes
}

# Segments, cuts and patches of a routed wire
# The decoder does not hand a patch's offsets to Tcl, so they are read from
# the wire's own data, where opcode 14 starts a patch of four offsets.
proc wire_pieces {wire} {
  set offsets {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend offsets [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
    }
  }
  set segments {}
  set cuts {}
  set patches {}
  set layer NULL
  set point {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH} {
      set layer [$decoder getLayer]
      set point {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      if {$opcode == $odb::dbWireDecoder_POINT} {
        set next [$decoder getPoint]
      } else {
        set next [lrange [$decoder getPoint_ext] 0 1]
      }
      if {$point != {}} {
        lappend segments [list [$layer getName] {*}$point {*}$next]
      }
      set point $next
    } elseif {($opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA) && $point != {}} {
      if {$opcode == $odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
      } else {
        set via [$decoder getTechVia]
      }
      lappend cuts [list $via {*}$point]
      if {$layer == [$via getBottomLayer]} {
        set layer [$via getTopLayer]
      } else {
        set layer [$via getBottomLayer]
      }
    } elseif {$opcode == $odb::dbWireDecoder_RECT && $point != {} && [llength $patches] < [llength $offsets]} {
      lappend patches [list [$layer getName] {*}$point {*}[lindex $offsets [llength $patches]]]
    } elseif {$opcode ni [list $odb::dbWireDecoder_ITERM $odb::dbWireDecoder_BTERM $odb::dbWireDecoder_RULE]} {
      error "opcode $opcode not read"
    }
  }
  if {[llength $patches] != [llength $offsets]} {
    error "[llength $patches] of [llength $offsets] patches read"
  }
  return [list $segments $cuts $patches]
}

# Metal of a cut on one of its layers, as {xMin yMin xMax yMax}
proc enclosure {via layer x y} {
  set box {}
  foreach shape [$via getBoxes] {
    if {[$shape getTechLayer] != $layer} {
      continue
    }
    set corners [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
    if {$box == {}} {
      set box $corners
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
        [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
    }
  }
  return $box
}

proc contains {box x y} {
  if {$box == {}} {
    return 0
  }
  lassign $box x_min y_min x_max y_max
  return [expr {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max}]
}

proc meet {first second} {
  if {$first == {} || $second == {}} {
    return 0
  }
  lassign $first a_x_min a_y_min a_x_max a_y_max
  lassign $second b_x_min b_y_min b_x_max b_y_max
  return [expr {$a_x_min <= $b_x_max && $b_x_min <= $a_x_max && $a_y_min <= $b_y_max && $b_y_min <= $a_y_max}]
}

# Overlap with a common area, not just a common edge
proc overlap {first second} {
  lassign $first a_x_min a_y_min a_x_max a_y_max
  lassign $second b_x_min b_y_min b_x_max b_y_max
  return [expr {$a_x_min < $b_x_max && $b_x_min < $a_x_max && $a_y_min < $b_y_max && $b_y_min < $a_y_max}]
}

proc value_of {dictionary key} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return 0
}

proc root {index} {
  global parent
  while {$parent($index) != $index} {
    set parent($index) $parent($parent($index))
    set index $parent($index)
  }
  return $index
}

# Read the DEF
if {![file readable $design]} {
  fail "routed design $design not readable"
}
puts "trunk_census: reading $design"
if {[file extension $design] == ".def"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

if {$level == "qps_slice"} {
  set clock_layers {M5 M6}
} else {
  set clock_layers {M6 M7}
}

# Select the trunk nets
set trunks {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set leaf [expr {[$net getSigType] != "CLOCK"}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] && [macro_kind $inst] == "slice"} {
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
if {[llength $trunks] == 0} {
  fail "no trunk net in $design"
}
puts "trunk_census: [llength $trunks] trunk nets, trunk layers [join $clock_layers -]"

# Pieces of off-layer metal
# Every metal element of a trunk net off the trunk layers joins one piece:
# segments, patches, and the metal of each cut on its layers off the trunk
# layers. Two elements on one layer join when their boxes meet, edges
# included, where a segment's box is its centre line, a patch's its
# rectangle and a cut's its metal on that layer. Cuts with both layers off
# the trunk layers thus join their two layers, and a cut up to a trunk layer
# joins nothing above. A piece touches a pin when the metal of one of its
# elements, a segment at its full width or a cut on either of its layers,
# overlaps a shape of the pin with a common area. Landing pads belong to the
# pieces but add no length, so each counted wire lies in exactly one piece.
puts "trunk_census: sorting the off-layer metal into pieces"
set trunk_length 0
set off_count 0
set off_length 0
set off_nets 0
set pieces {}
set net_rows {}
foreach net $trunks {
  set name [$net getName]

  # Span of the pins
  set pins {}
  set span_box {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set shapes {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    if {[$master isBlock]} {
      set role "block clock pin"
    } elseif {[$iterm getIoType] == "OUTPUT"} {
      set role "driver output"
    } else {
      set role "tree cell input"
    }
    lappend pins [list "[$inst getName]/[[$iterm getMTerm] getName]" $role $shapes]
    set box [$iterm getBBox]
    lappend span_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list [$bterm getName] "clock port" $shapes]
    set box [$bterm getBBox]
    lappend span_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set span [expr {[tcl::mathfunc::max {*}[lmap box $span_box {lindex $box 2}]] - [tcl::mathfunc::min {*}[lmap box $span_box {lindex $box 0}]] \
    + [tcl::mathfunc::max {*}[lmap box $span_box {lindex $box 3}]] - [tcl::mathfunc::min {*}[lmap box $span_box {lindex $box 1}]]}]
  if {$span < [ord::microns_to_dbu 5.0]} {
    set span_class "under 5 um"
  } elseif {$span <= [ord::microns_to_dbu 20.0]} {
    set span_class "5 to 20 um"
  } else {
    set span_class "over 20 um"
  }

  if {[$net getWire] == "NULL"} {
    lappend net_rows [list $name $span_class $span 0 0 {joins 0 jogs 0 rest 0} 0]
    continue
  }
  if {[catch {wire_pieces [$net getWire]} decoded]} {
    fail "wire of $name not decoded ($decoded)"
  }
  lassign $decoded segments cuts patches

  # Index each cut's metal by layer and point
  set landings {}
  foreach cut $cuts {
    lassign $cut via x y
    set bottom [$via getBottomLayer]
    set top [$via getTopLayer]
    dict lappend landings "[$bottom getName] $x $y" [list up [enclosure $via $bottom $x $y]]
    dict lappend landings "[$top getName] $x $y" [list down [enclosure $via $top $x $y]]
  }

  # Sort segments into wire and landing pads as the routed check does
  # Each element is {counted length faces metal cut_level x y}.
  set elements {}
  set net_trunk 0
  set net_count 0
  set net_length 0
  foreach segment $segments {
    lassign $segment layer x1 y1 x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    incr net_trunk $length
    if {$layer in $clock_layers} {
      continue
    }
    set first [expr {[dict exists $landings "$layer $x1 $y1"] ? [dict get $landings "$layer $x1 $y1"] : {}}]
    set second [expr {[dict exists $landings "$layer $x2 $y2"] ? [dict get $landings "$layer $x2 $y2"] : {}}]
    set kind wire
    foreach landing [concat $first $second] {
      if {[contains [lindex $landing 1] $x1 $y1] && [contains [lindex $landing 1] $x2 $y2]} {
        set kind enclosure
      }
    }
    foreach start $first {
      foreach end $second {
        if {$kind == "wire" && [lindex $start 0] != [lindex $end 0] && [meet [lindex $start 1] [lindex $end 1]]} {
          set kind joining
        }
      }
    }
    set line [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
    set half [expr {[[$tech findLayer $layer] getWidth] / 2}]
    lassign $line x_min y_min x_max y_max
    set metal [list $layer [expr {$x_min - $half}] [expr {$y_min - $half}] [expr {$x_max + $half}] [expr {$y_max + $half}]]
    set counted [expr {$kind == "wire"}]
    if {$counted} {
      incr net_count
      incr net_length $length
    }
    lappend elements [list $counted [expr {$counted ? $length : 0}] [list [list $layer $line]] [list $metal] {} $x1 $y1]
  }
  foreach patch $patches {
    lassign $patch layer x y left bottom right top
    if {$layer in $clock_layers} {
      continue
    }
    set counted [expr {![dict exists $landings "$layer $x $y"]}]
    set rect [list [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]]
    set length [expr {$counted ? max($right - $left, $top - $bottom) : 0}]
    if {$counted} {
      incr net_count
      incr net_length $length
    }
    lappend elements [list $counted $length [list [list $layer $rect]] [list [list $layer {*}$rect]] {} $x $y]
  }
  foreach cut $cuts {
    lassign $cut via x y
    set faces {}
    set metal {}
    foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
      set box [enclosure $via $layer $x $y]
      lappend metal [list [$layer getName] {*}$box]
      if {[$layer getName] ni $clock_layers} {
        lappend faces [list [$layer getName] $box]
      }
    }
    if {$faces != {}} {
      lappend elements [list 0 0 $faces $metal [[$via getBottomLayer] getRoutingLevel] $x $y]
    }
  }
  set trunk_length [expr {$trunk_length + $net_trunk}]
  incr off_count $net_count
  incr off_length $net_length
  if {$net_count > 0} {
    incr off_nets
  }

  # Join elements whose boxes meet on a layer
  array unset parent
  set by_layer {}
  set index 0
  foreach element $elements {
    set parent($index) $index
    foreach face [lindex $element 2] {
      dict lappend by_layer [lindex $face 0] [list $index [lindex $face 1]]
    }
    incr index
  }
  dict for {layer faces} $by_layer {
    set count [llength $faces]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $faces $i] first first_box
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $faces $j] second second_box
        if {[meet $first_box $second_box]} {
          set parent([root $first]) [root $second]
        }
      }
    }
  }
  set groups {}
  for {set i 0} {$i < [llength $elements]} {incr i} {
    dict lappend groups [root $i] $i
  }

  # Sort each piece by the pins it touches
  set split {joins 0 jogs 0 rest 0}
  set net_off 0
  dict for {group members} $groups {
    set length 0
    set wires 0
    set up_cuts {}
    set layers {}
    foreach member $members {
      lassign [lindex $elements $member] counted element_length faces metal cut_level x y
      if {$counted} {
        incr wires
        incr length $element_length
        dict incr layers [lindex $faces 0 0] $element_length
      }
      if {[llength $metal] == 2 && [llength $faces] == 1} {
        lappend up_cuts [list $x $y]
      }
    }
    if {$wires == 0} {
      continue
    }
    set touched {}
    foreach pin $pins {
      lassign $pin pin_name role shapes
      set access {}
      set access_level 99
      foreach member $members {
        lassign [lindex $elements $member] counted element_length faces metal cut_level x y
        foreach piece_metal $metal {
          foreach shape $shapes {
            if {[lindex $piece_metal 0] != [lindex $shape 0] || ![overlap [lrange $piece_metal 1 4] [lrange $shape 1 4]]} {
              continue
            }
            if {$cut_level != {} && $cut_level < $access_level} {
              set access [list $x $y cut]
              set access_level $cut_level
            } elseif {$access == {}} {
              lassign [lrange $piece_metal 1 4] a_x_min a_y_min a_x_max a_y_max
              lassign [lrange $shape 1 4] b_x_min b_y_min b_x_max b_y_max
              set access [list [expr {(max($a_x_min, $b_x_min) + min($a_x_max, $b_x_max)) / 2}] \
                [expr {(max($a_y_min, $b_y_min) + min($a_y_max, $b_y_max)) / 2}] wire]
            }
          }
        }
      }
      if {$access != {}} {
        lappend touched [list $pin_name $role $access]
      }
    }
    if {[llength $touched] >= 2} {
      set kind joins
    } elseif {[llength $touched] == 1} {
      set kind jogs
    } else {
      set kind rest
    }
    dict incr split $kind $length
    incr net_off $length
    lappend pieces [list $name $kind $length $wires $layers $up_cuts [lindex $touched 0]]
  }
  lappend net_rows [list $name $span_class $span $net_trunk $net_off $split $net_count]
}
set net_rows [lsort -integer -decreasing -index 4 $net_rows]

# Check the split against the off-layer total
set split_total 0
set split_count 0
foreach piece $pieces {
  incr split_total [lindex $piece 2]
  incr split_count [lindex $piece 3]
}
if {$split_total != $off_length || $split_count != $off_count} {
  fail "joins, jogs and rest add to $split_count wires and [microns $split_total] um, not the off-layer total of $off_count wires and [microns $off_length] um"
}
puts "trunk_census: $off_count trunk wires ([microns $off_length] um of [microns $trunk_length] um) off [join $clock_layers -] in $off_nets nets, [llength $pieces] pieces"

# Span classes
set span_classes {"under 5 um" "5 to 20 um" "over 20 um"}
puts ""
puts "Trunk nets by span of their pins"
puts [format "  %-12s %5s %8s %9s %8s %6s %8s %6s %8s %6s %8s" span nets "off nets" "trunk um" "off um" joins um jogs um rest um]
set sums {}
foreach row $net_rows {
  lassign $row name span_class span net_trunk net_off split net_count
  foreach group [list $span_class all] {
    dict incr sums "$group nets"
    dict incr sums "$group trunk" $net_trunk
    if {$net_count > 0} {
      dict incr sums "$group off_nets"
      dict incr sums "$group off" $net_off
    }
  }
}
foreach piece $pieces {
  lassign $piece name kind length
  set span_class [lindex $net_rows [lsearch -exact -index 0 $net_rows $name] 1]
  foreach group [list $span_class all] {
    dict incr sums "$group $kind count"
    dict incr sums "$group $kind" $length
  }
}
foreach group [concat $span_classes all] {
  set figures [lmap key {nets off_nets trunk off "joins count" joins "jogs count" jogs "rest count" rest} {value_of $sums "$group $key"}]
  lassign $figures nets class_off_nets trunk off joins_count joins jogs_count jogs rest_count rest
  puts [format "  %-12s %5d %8d %9s %8s %6d %8s %6d %8s %6d %8s" $group $nets $class_off_nets [microns $trunk] [microns $off] \
    $joins_count [microns $joins] $jogs_count [microns $jogs] $rest_count [microns $rest]]
}
puts "  (joins, jogs and rest give the pieces and their wire in um)"

# Off-layer wire by layer
set layer_sums {}
foreach piece $pieces {
  lassign $piece name kind length wires layers
  dict for {layer value} $layers {
    dict incr layer_sums "$kind $layer" $value
    dict incr layer_sums "all $layer" $value
  }
}
set off_layers [lsort -unique [lmap key [dict keys $layer_sums] {lindex $key 1}]]
puts ""
puts "Off-layer wire by layer, um"
puts [format "  %-6s%s" piece [join [lmap layer $off_layers {format %9s $layer}] ""]]
foreach kind {joins jogs rest all} {
  puts [format "  %-6s%s" $kind [join [lmap layer $off_layers {format %9s [microns [value_of $layer_sums "$kind $layer"]]}] ""]]
}

# Rest pieces by their cuts up to the trunk layers
set rest_shapes {}
foreach piece $pieces {
  lassign $piece name kind length wires layers up_cuts
  if {$kind != "rest"} {
    continue
  }
  if {[llength $up_cuts] >= 2} {
    set shape "dip, two or more cuts up"
  } elseif {[llength $up_cuts] == 1} {
    set shape "stub, one cut up"
  } else {
    set shape "no cut up"
  }
  dict incr rest_shapes "$shape count"
  dict incr rest_shapes $shape $length
}
puts ""
puts "Rest pieces by cuts up to [lindex $clock_layers 0]"
puts [format "  %-26s %6s %8s" shape pieces um]
foreach shape {"dip, two or more cuts up" "stub, one cut up" "no cut up"} {
  set count [value_of $rest_shapes "$shape count"]
  set length [value_of $rest_shapes $shape]
  puts [format "  %-26s %6d %8s" $shape $count [microns $length]]
}

# Access jogs by length and by pin
set jogs [lsearch -all -inline -exact -index 1 $pieces jogs]
set bands {}
set roles {}
set by_wire 0
foreach piece $jogs {
  lassign $piece name kind length wires layers up_cuts touched
  if {$length < 100} {
    set band "under 0.1 um"
  } elseif {$length < 300} {
    set band "0.1 to 0.3 um"
  } elseif {$length < 1000} {
    set band "0.3 to 1 um"
  } elseif {$length <= 3000} {
    set band "1 to 3 um"
  } else {
    set band "over 3 um"
  }
  dict incr bands "$band count"
  dict incr bands $band $length
  set role [lindex $touched 1]
  dict incr roles "$role count"
  dict incr roles $role $length
  if {[lindex $touched 2 2] == "wire"} {
    incr by_wire
  }
}
puts ""
puts "Access jogs by length"
puts [format "  %-16s %6s %8s" length jogs um]
foreach band {"under 0.1 um" "0.1 to 0.3 um" "0.3 to 1 um" "1 to 3 um" "over 3 um"} {
  set count [value_of $bands "$band count"]
  set length [value_of $bands $band]
  puts [format "  %-16s %6d %8s" $band $count [microns $length]]
}
puts ""
puts "Access jogs by pin"
puts [format "  %-16s %6s %8s" pin jogs um]
foreach role {"driver output" "tree cell input" "block clock pin" "clock port"} {
  if {![dict exists $roles "$role count"]} {
    continue
  }
  puts [format "  %-16s %6d %8s" $role [dict get $roles "$role count"] [microns [dict get $roles $role]]]
}
if {$by_wire > 0} {
  puts "  note  $by_wire jogs reach their pin by a segment, not a cut, and are tested at the overlap's centre"
}

# Windows at the access points
# Each layer from M2 to the first trunk layer is tested in a square as wide
# as the layer's minimum width with its minimum spacing added on every
# side, centred on the point where the jog's lowest cut lands on the pin.
# Only metal that overlaps the square with a common area counts, so a wire
# on the next track does not.
set first_level [[$tech findLayer [lindex $clock_layers 0]] getRoutingLevel]
set column_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] == "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= $first_level} {
    lappend column_layers [$layer getName]
  }
}
puts ""
puts "trunk_census: testing [llength $jogs] access points on [join $column_layers {, }]"
set bin 1000
set windows {}
set layer_windows {}
set index 0
foreach piece $jogs {
  lassign $piece name kind length wires layers up_cuts touched
  lassign [lindex $touched 2] x y
  foreach layer_name $column_layers {
    set layer [$tech findLayer $layer_name]
    set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set box [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
    set window [llength $windows]
    lappend windows [list $index $layer_name $name [lindex $touched 0] $box]
    dict lappend layer_windows $layer_name $window
    for {set bin_x [expr {[lindex $box 0] / $bin}]} {$bin_x <= [lindex $box 2] / $bin} {incr bin_x} {
      for {set bin_y [expr {[lindex $box 1] / $bin}]} {$bin_y <= [lindex $box 3] / $bin} {incr bin_y} {
        lappend window_bins($layer_name,$bin_x,$bin_y) $window
      }
    }
  }
  set found($index) {}
  incr index
}

# Note a blocker in every window that a box overlaps
# The owner is a net name for metal and a pin name for pin shapes, and a
# window's own net or pin is no blocker.
proc mark {layer box owner class} {
  global window_bins windows layer_windows found bin
  if {![dict exists $layer_windows $layer]} {
    return
  }
  lassign $box x_min y_min x_max y_max
  set bins [expr {($x_max / $bin - $x_min / $bin + 1) * ($y_max / $bin - $y_min / $bin + 1)}]
  if {$bins > [llength [dict get $layer_windows $layer]]} {
    set candidates [dict get $layer_windows $layer]
  } else {
    set candidates {}
    for {set bin_x [expr {$x_min / $bin}]} {$bin_x <= $x_max / $bin} {incr bin_x} {
      for {set bin_y [expr {$y_min / $bin}]} {$bin_y <= $y_max / $bin} {incr bin_y} {
        if {[info exists window_bins($layer,$bin_x,$bin_y)]} {
          lappend candidates {*}$window_bins($layer,$bin_x,$bin_y)
        }
      }
    }
  }
  foreach window [lsort -unique -integer $candidates] {
    lassign [lindex $windows $window] jog window_layer net pin window_box
    if {($class == "pin" && $owner == $pin) || ($class != "pin" && $owner == $net)} {
      continue
    }
    if {[overlap $box $window_box]} {
      lappend found($jog) [list $class $layer]
    }
  }
}

# Supply metal
# Supply wires and vias on M5 are the strap pairs and on M6 the supply
# slots. On other layers they are rails and via stacks, which count as
# another net's metal.
puts "trunk_census: supply metal"
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via == "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      foreach layer $layers {
        if {$layer == "M5"} {
          set class strap
        } elseif {$layer == "M6"} {
          set class slot
        } else {
          set class other
        }
        mark $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$net getName] $class
      }
    }
  }
}

# Mark the supply tracks of the M6 track plan
if {"M6" in $column_layers} {
  set layer [$tech findLayer M6]
  set half [expr {[$layer getWidth] / 2}]
  set core [$block getCoreArea]
  set track 0
  foreach centre [track_coordinates M6] {
    if {[track_role $track] in {VDD VSS}} {
      if {[$layer getDirection] == "HORIZONTAL"} {
        set box [list [$core xMin] [expr {$centre - $half}] [$core xMax] [expr {$centre + $half}]]
      } else {
        set box [list [expr {$centre - $half}] [$core yMin] [expr {$centre + $half}] [$core yMax]]
      }
      mark M6 $box "" slot
    }
    incr track
  }
}

# Signal wires of every net
puts "trunk_census: signal wires"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] == "NULL"} {
    continue
  }
  set name [$net getName]
  foreach box [wire_boxes [$net getWire]] {
    lassign $box layer x_min y_min x_max y_max
    if {$layer in $column_layers} {
      mark $layer [list $x_min $y_min $x_max $y_max] $name other
    }
  }
}

# Macro obstructions and pins
# The instance transform cannot be applied to a box from Tcl, so the four
# orientations that the floorplans use are mapped here.
puts "trunk_census: macro obstructions and pin shapes"
set pin_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $pin_masters [$master getName]]} {
    set on_column 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] != "NULL" && [[$shape getTechLayer] getName] in $column_layers} {
            set on_column 1
          }
        }
      }
    }
    dict set pin_masters [$master getName] $on_column
  }
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY MX R180}} {
      fail "[$inst getName] has orientation $orient"
    }
    foreach obstruction [$master getObstructions] {
      set layer [[$obstruction getTechLayer] getName]
      if {$layer ni $column_layers} {
        continue
      }
      set x_min [$obstruction xMin]
      set x_max [$obstruction xMax]
      set y_min [$obstruction yMin]
      set y_max [$obstruction yMax]
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x_max}] [expr {$width - $x_min}]] x_min x_max
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y_max}] [expr {$height - $y_min}]] y_min y_max
      }
      mark $layer [list [expr {[$box xMin] + $x_min}] [expr {[$box yMin] + $y_min}] [expr {[$box xMin] + $x_max}] [expr {[$box yMin] + $y_max}]] "" other
    }
  }
  if {![dict get $pin_masters [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] in $column_layers} {
        mark [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] $pin_name pin
      }
    }
  }
}

# Blockers in their order of priority
# A jog also counts as moved across when its nearest cut up to the trunk
# lies a track pitch or more from the pin across the first trunk layer's
# direction, because no straight stack reaches a trunk that does not pass
# over the pin.
set first_layer [$tech findLayer [lindex $clock_layers 0]]
set pitch [$first_layer getPitch]
set across_index [expr {[$first_layer getDirection] == "VERTICAL" ? 0 : 1}]
set blocker_names {strap "M5 strap pair" slot "M6 supply slot" other "another net's metal" pin "neighbouring pin" none "none found"}
set blockers {}
set index 0
foreach piece $jogs {
  lassign $piece name kind length wires layers up_cuts touched
  set access [lindex $touched 2 $across_index]
  set offsets [lmap point $up_cuts {expr {abs([lindex $point $across_index] - $access)}}]
  set blocker none
  set blocker_layer {}
  foreach class {strap slot other pin} {
    set hits [lsearch -all -inline -exact -index 0 $found($index) $class]
    if {$hits != {}} {
      set blocker $class
      set hit_layers [lmap hit $hits {lindex $hit 1}]
      set blocker_layer [lindex [lmap layer $column_layers {
        if {$layer ni $hit_layers} continue
        set layer
      }] 0]
      break
    }
  }
  dict incr blockers "$blocker count"
  dict incr blockers $blocker $length
  if {$offsets != {} && [tcl::mathfunc::min {*}$offsets] >= $pitch} {
    dict incr blockers "$blocker across"
  }
  if {$blocker_layer != {}} {
    dict incr blockers "$blocker $blocker_layer"
  }
  incr index
}
puts ""
puts "Access jogs by the first blocker of a straight stack from the pin to [lindex $clock_layers 0]"
puts [format "  %-20s %6s %8s %7s  %s" blocker jogs um across "lowest layer of the blocker"]
foreach {class label} $blocker_names {
  set count [value_of $blockers "$class count"]
  set length [value_of $blockers $class]
  set across [value_of $blockers "$class across"]
  set layers [join [lmap layer $column_layers {
    if {![dict exists $blockers "$class $layer"]} continue
    format "%s %d" $layer [dict get $blockers "$class $layer"]
  }] ", "]
  puts [format "  %-20s %6d %8s %7d  %s" $label $count [microns $length] $across $layers]
}
puts "  (across: the nearest cut up to [lindex $clock_layers 0] lies [format %.3f [ord::dbu_to_microns $pitch]] um or more from the pin across [lindex $clock_layers 0])"

# Largest nets
puts ""
puts "Five largest trunk nets by off-layer wire"
puts [format "  %-12s %8s %8s %8s %8s %8s  %s" span "span um" "off um" joins jogs rest net]
foreach row [lrange $net_rows 0 4] {
  lassign $row name span_class span net_trunk net_off split
  puts [format "  %-12s %8s %8s %8s %8s %8s  %s" $span_class [microns $span] [microns $net_off] \
    [microns [dict get $split joins]] [microns [dict get $split jogs]] [microns [dict get $split rest]] $name]
}
# Trunk nets by what made them
# A net's origin is the step of the flow that placed its driver, told by
# the driver's name and by whether a clock gate stands above it: the clock
# port, the top's delay buffers between the port and the roots and its
# H-tree to the slices, the tree builder's levels (above or below a clock
# gate) and delay buffers, the clock gates' outputs, the balance buffers in
# front of clock gates and the SRAM clock lines' repeaters. The depth is
# the number of cells between the clock port and the net's driver output.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc net_origin {net} {
  set driver [driver_of $net]
  if {$driver == "NULL"} {
    return [list "clock port" 0]
  }
  set name [[$driver getInst] getName]
  set master [[[$driver getInst] getMaster] getName]
  # Walk up to the port
  set depth 0
  set gated 0
  set inst [$driver getInst]
  while {1} {
    incr depth
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "CLOCK"} {
        set input [$iterm getNet]
      }
    }
    if {$input == "NULL" || $depth > 40} {
      break
    }
    set up [driver_of $input]
    if {$up == "NULL"} {
      break
    }
    set inst [$up getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated 1
    }
  }
  if {[string match ICG* $master]} {
    set origin "clock gate output"
  } elseif {[string match clock_trunk_delay_* $name]} {
    set origin "port-to-root delay buffers"
  } elseif {[string match block_clock_* $name]} {
    set origin "H-tree to the slices"
  } elseif {[string match *clock_balance_* $name]} {
    set origin "balance buffers before gates"
  } elseif {[string match sram_clock_* $name]} {
    set origin "SRAM line repeaters"
  } elseif {[string match *delaybuf_* $name]} {
    set origin "builder's delay buffers"
  } elseif {$gated} {
    set origin "builder's levels below a gate"
  } else {
    set origin "builder's levels, free tree"
  }
  return [list $origin $depth]
}

# Nets left to the router by a pre-route trial, one per line as the
# pre-route printed them, when TRUNK_LEFT names such a list
set left {}
if {[info exists ::env(TRUNK_LEFT)] && $::env(TRUNK_LEFT) != ""} {
  set stream [open $::env(TRUNK_LEFT)]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {left to the router: (\S+) \((.*)\)$} $line -> left_net reason]} {
      dict set left $left_net $reason
    } elseif {[string trim $line] != "" && ![string match "#*" $line]} {
      close $stream
      fail "unparsed line in $::env(TRUNK_LEFT): $line"
    }
  }
  close $stream
  if {[dict size $left] == 0} {
    fail "no net in $::env(TRUNK_LEFT)"
  }
  foreach left_net [dict keys $left] {
    if {[$block findNet $left_net] == "NULL"} {
      fail "net $left_net of $::env(TRUNK_LEFT) is not in $design"
    }
  }
}

set origin_sums {}
set depth_sums {}
set origin_order {}
foreach row $net_rows {
  lassign $row name span_class span net_trunk net_off split net_count
  lassign [net_origin [$block findNet $name]] origin depth
  if {$origin ni $origin_order} {
    lappend origin_order $origin
  }
  foreach key [list "o $origin" "d $depth"] {
    dict incr origin_sums "$key nets"
    dict incr origin_sums "$key trunk" $net_trunk
    dict incr origin_sums "$key off" $net_off
    if {$span_class == "under 5 um"} {
      dict incr origin_sums "$key short"
      dict incr origin_sums "$key short_off" $net_off
    }
    if {$net_count > 0} {
      dict incr origin_sums "$key off_nets"
    }
    if {[dict exists $left $name]} {
      dict incr origin_sums "$key left"
      dict incr origin_sums "$key left_off" $net_off
    }
  }
}
set origin_order [lsort $origin_order]
puts ""
puts "Trunk nets by what made them"
puts [format "  %-30s %5s %8s %9s %8s %6s %8s %6s %8s" origin nets "off nets" "trunk um" "off um" "<5 um" "off um" left "off um"]
foreach origin [concat $origin_order [list all]] {
  if {$origin == "all"} {
    set figures [lmap key {nets off_nets trunk off short short_off left left_off} {
      set sum 0
      foreach other $origin_order {
        incr sum [value_of $origin_sums "o $other $key"]
      }
      set sum
    }]
  } else {
    set figures [lmap key {nets off_nets trunk off short short_off left left_off} {value_of $origin_sums "o $origin $key"}]
  }
  lassign $figures nets class_off_nets trunk off short short_off left_count left_off
  puts [format "  %-30s %5d %8d %9s %8s %6d %8s %6s %8s" $origin $nets $class_off_nets [microns $trunk] [microns $off] \
    $short [microns $short_off] {*}[expr {[dict size $left] > 0 ? [list $left_count [microns $left_off]] : {- -}}]]
}
puts "  (<5 um: nets whose pins span under 5 um, with their wire off the trunk layers; left: nets that the listed pre-route left to the router)"
puts ""
puts "Trunk nets by depth, cells from the clock port to the driver"
puts [format "  %-6s %5s %8s %9s %8s %6s %8s" depth nets "off nets" "trunk um" "off um" "<5 um" "off um"]
set depths [lsort -integer -unique [lmap key [dict keys $origin_sums "d * nets"] {lindex $key 1}]]
foreach depth $depths {
  set figures [lmap key {nets off_nets trunk off short short_off} {value_of $origin_sums "d $depth $key"}]
  lassign $figures nets class_off_nets trunk off short short_off
  puts [format "  %-6d %5d %8d %9s %8s %6d %8s" $depth $nets $class_off_nets [microns $trunk] [microns $off] $short [microns $short_off]]
}

# Leaf nets made leaves by clock gates or SRAMs
# A net whose loads are tree buffers and inverters, save for clock gates or
# SRAM clock pins, leaves the count by the definition above while part of
# the tree still hangs below it. With two or more gates or SRAMs, each of
# them is tapped from a net that reaches other gates; with one, that gate
# alone makes the net a leaf.
set alone 0
set shared 0
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK"} {
    continue
  }
  set buffers 0
  set gates 0
  set others 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] && [macro_kind [$iterm getInst]] == "slice"} {
      incr buffers
    } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
      incr buffers
    } elseif {[string match ICG* [$master getName]] || [$master isBlock]} {
      incr gates
    } else {
      incr others
    }
  }
  if {$buffers > 0 && $gates > 0 && $others == 0} {
    if {$gates == 1} {
      incr alone
      set kind "one gate or SRAM alone"
    } else {
      incr shared
      set kind "$gates gates or SRAMs"
    }
    puts "  leaf by $kind: [$net getName] ($buffers buffer loads)"
  }
}
puts "trunk_census: $alone clock nets with tree buffers are leaves by one clock gate or SRAM alone, $shared by two or more"
puts ""
puts "trunk_census: done"
