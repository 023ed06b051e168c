# Clock trunk wire ahead of the detailed route
#
# The clock tree stage placed the trunk cells and planned each trunk net
# that it could as fixed wire, kept on the net as its trunk_wire property
# (trunk_place.tcl). This step, the level's PRE_DETAIL_ROUTE_TCL, writes
# that wire once the global route has given every net its guides and the
# global route stage's repairs are done, and checks it: a trunk net counts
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
foreach net $trunks {
  set property [odb::dbStringProperty_find $net trunk_wire]
  if {$property == "NULL"} {
    continue
  }
  lassign [$property getValue] stacks tree
  incr length [write_trunk_wire $net $stacks $tree]
  odb::dbProperty_destroy $property
  incr written
}
puts [format "trunk_preroute: fixed wire written for %d of %d trunk nets, %.2f um on %s-%s" $written [llength $trunks] \
  [expr {double($length) / $dbu}] [$lower getName] [$upper getName]]

set pre_routed 0
set left {}
foreach net $trunks {
  set wire [$net getWire]
  if {$wire == "NULL"} {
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
set access_arguments {}
append_env_var access_arguments dbProcessNode -db_process_node 1
append_env_var access_arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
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
