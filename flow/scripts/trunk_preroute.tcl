# Clock trunk wire ahead of the detailed route
#
# The clock tree stage placed the trunk cells and planned each trunk net
# that it could as fixed wire, kept on the net as its trunk_wire property
# (trunk_place.tcl). This step, the level's PRE_DETAIL_ROUTE_TCL, writes
# that wire once the global route has given every net its guides and the
# global route stage's repairs are done, plans again each net with a stack
# where the router may find no access point beside it (and each net left
# without a plan), and checks the wire: a trunk net counts
# as pre-routed where its wire is all fixed and reaches every pin. The wire
# of any other trunk net is taken off, so that the router routes it whole
# from its guides, and each such net is listed.

# The flow sources this file inside a procedure, whose local names (such as
# "block") would clash with the global names of trunk_wire.tcl, so it runs
# again at global scope.
if {[info level] > 0} {
  uplevel #0 [list source [info script]]
  return
}

# The trunk nets, by the rule report's definition, come from the library
source [file join [file dirname [info script]] trunk_wire.tcl]

# Whether every path of a wire is fixed
proc wire_fixed {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      incr paths
      if {[$decoder getWireType] != "FIXED"} {
        return 0
      }
    }
  }
  return [expr {$paths > 0}]
}

# Write the planned wire
set written 0
set length 0
set access_arguments {}
append_env_var access_arguments dbProcessNode -db_process_node 1
append_env_var access_arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
set plans {}
foreach net $trunks {
  set property [odb::dbStringProperty_find $net trunk_wire]
  if {$property == "NULL"} {
    continue
  }
  lassign [$property getValue] stacks tree
  incr length [write_trunk_wire $net $stacks $tree]
  dict set plans [$net getName] $stacks
  odb::dbProperty_destroy $property
  incr written
}
puts [format "trunk_preroute: fixed wire written for %d of %d trunk nets, %.2f um on %s-%s" $written [llength $trunks] \
  [expr {double($length) / $dbu}] [$lower getName] [$upper getName]]

# Stacks at the router's access points
# The clock tree stage planned each stack from a model of the pin's access
# points, since the router's come later. The router must see an access
# point beside each stack's first cut (trunk_wire.tcl, cut_accessed); a net
# with a stack where it may not is planned again with the access points
# that pin_access gives, its cells where they stand, and so is each net
# that the clock tree stage left without a plan.
pin_access {*}$access_arguments
set grid [$block getGCellGrid]
if {$grid == "NULL"} {
  error "trunk_preroute: the block has no gcell grid"
}
set gcell_x [lsort -integer -unique [$grid getGridX]]
set gcell_y [lsort -integer -unique [$grid getGridY]]
set trunk_cells {}
foreach net $trunks {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && ![dict exists $trunk_cells [$inst getName]]} {
      dict set trunk_cells [$inst getName] 1
      index_cell_metal $inst
    }
  }
  if {[$net getWire] != "NULL"} {
    foreach box [wire_metal [$net getWire]] {
      add_shape {*}$box [$net getName]
    }
  }
}

# The pin under a stack's first cut
proc stack_term {net cut} {
  lassign $cut level x y
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set shapes {}
    if {[string match *dbITerm* $term]} {
      foreach geometry [$term getGeometries] {
        lassign $geometry layer rect
        if {[$layer getType] == "ROUTING" && [$layer getRoutingLevel] == $level} {
          lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    } else {
      foreach bpin [$term getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getRoutingLevel] == $level} {
            lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    foreach shape $shapes {
      lassign $shape x_min y_min x_max y_max
      if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
        return $term
      }
    }
  }
  return {}
}

# A net planned again keeps the stacks that pass the check, so that only
# the stacks that fail are found anew: planned again whole, with its cells'
# neighbours legalized, a net lost stacks that had passed (three 16-pin
# trees of slice trial F, each left to the router by a stack other than the
# one that failed)
set replan {}
set stacks_checked 0
dict for {name stacks} $plans {
  set net [$block findNet $name]
  set passed {}
  foreach stack $stacks {
    set cut [lindex $stack 0 0]
    incr stacks_checked
    set term [stack_term $net $cut]
    if {$term == {}} {
      dict set replan $name "a stack starts on no pin at [lrange $cut 1 2]"
      continue
    }
    if {![string match *dbITerm* $term]} {
      dict set replan $name "a stack starts on the port [$term getName], whose access the router decides"
      continue
    }
    set pin "[[$term getInst] getName]/[[$term getMTerm] getName]"
    if {![cut_accessed $term {*}$cut]} {
      if {![dict exists $replan $name]} {
        dict set replan $name "the stack at $pin starts in another gcell than its access points"
      }
      continue
    }
    dict set passed $pin $stack
  }
  if {[dict exists $replan $name]} {
    dict set kept_stacks $name $passed
  }
}
puts "trunk_preroute: $stacks_checked stacks checked against the access points, [dict size $replan] nets with a stack off them"
dict for {name cause} $replan {
  puts "trunk_preroute: planned again: $name ($cause)"
}
set unplanned {}
foreach net $trunks {
  if {![dict exists $plans [$net getName]]} {
    lappend unplanned $net
  }
}

# Long nets first, as in the clock tree stage
set ranked {}
foreach net $trunks {
  if {[dict exists $replan [$net getName]] || $net in $unplanned} {
    lappend ranked [list [dict get $spans [$net getName]] $net]
  }
}
set access_filter gcell
set trunk_plans {}
set replanned 0
set access_left {}
set start [clock seconds]
foreach entry [lsort -integer -decreasing -index 0 $ranked] {
  set net [lindex $entry 1]
  set name [$net getName]
  set wire [$net getWire]
  set box [$net getTermBBox]
  set x_min [$box xMin]
  set y_min [$box yMin]
  set x_max [$box xMax]
  set y_max [$box yMax]
  if {$wire != "NULL"} {
    foreach shape [wire_metal $wire] {
      lassign $shape level a b c d
      set x_min [expr {min($x_min, $a)}]
      set y_min [expr {min($y_min, $b)}]
      set x_max [expr {max($x_max, $c)}]
      set y_max [expr {max($y_max, $d)}]
    }
    odb::dbWire_destroy $wire
  }
  set margin [expr {$dbu}]
  remove_net_shapes $name [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] [expr {$y_max + $margin}]
  set cause [plan_net $net]
  if {$cause != ""} {
    dict set access_left $name $cause
    continue
  }
  set plan [dict get $trunk_plans $name]
  write_trunk_wire $net [dict get $plan stacks] [dict get $plan tree]
  foreach shape [wire_metal [$net getWire]] {
    add_shape {*}$shape $name
  }
  incr replanned
}
set access_filter ""
puts "trunk_preroute: [llength $ranked] nets planned again from the access points, $replanned of them with a plan, in [expr {[clock seconds] - $start}] s"

set pre_routed 0
set left {}
foreach net $trunks {
  set wire [$net getWire]
  if {$wire == "NULL" && [dict exists $access_left [$net getName]]} {
    dict set left [$net getName] [dict get $access_left [$net getName]]
  } elseif {$wire == "NULL"} {
    dict set left [$net getName] "no plan"
  } elseif {![wire_fixed $wire]} {
    dict set left [$net getName] "wire not all fixed"
  } elseif {![wire_reaches_pins $net]} {
    dict set left [$net getName] "wire misses a pin"
  } else {
    incr pre_routed
    continue
  }
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# Keep an access point on every pin
# The detailed router needs one on each pin, a pre-routed one too, and a
# stack next to a pin can leave it without one (DRT-1231), so the
# pre-routed nets with metal within 0.3 um of it are handed to the router.
proc pins_without_access {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock] && [llength [$iterm getPrefAccessPoints]] == 0} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}
for {set round 1} {$round <= 3} {incr round} {
  pin_access {*}$access_arguments
  set blocked [pins_without_access]
  puts "trunk_preroute: [llength $blocked] pins without an access point"
  if {[llength $blocked] == 0} {
    break
  }
  set stripped 0
  foreach iterm $blocked {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set box [$iterm getBBox]
    set reach 300
    foreach net $trunks {
      if {[$net getWire] == "NULL"} {
        continue
      }
      if {![info exists trunk_metal([$net getName])]} {
        set trunk_metal([$net getName]) [wire_metal [$net getWire]]
      }
      set near 0
      foreach shape $trunk_metal([$net getName]) {
        lassign $shape level x_min y_min x_max y_max
        if {$x_min < [$box xMax] + $reach && $x_max > [$box xMin] - $reach && $y_min < [$box yMax] + $reach && $y_max > [$box yMin] - $reach} {
          set near 1
          break
        }
      }
      if {$near} {
        odb::dbWire_destroy [$net getWire]
        dict set left [$net getName] "its wire left $pin without an access point"
        incr pre_routed -1
        incr stripped
      }
    }
  }
  puts "trunk_preroute: $stripped pre-routed nets handed to the router for pins without an access point"
}
if {[llength $blocked] > 0} {
  error "trunk_preroute: [llength $blocked] pins still without an access point, [lmap iterm [lrange $blocked 0 4] {[$iterm getInst] getName}]"
}
puts "trunk_preroute: $pre_routed of [llength $trunks] trunk nets pre-routed as fixed wire, [dict size $left] left to the router"
foreach name [lsort [dict keys $left]] {
  puts "trunk_preroute: left to the router: $name ([dict get $left $name])"
}
