# Top pin placement

source [file join [file dirname [info script]] track_plan.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]

# Ports matching patterns, in pattern order and bits ascending
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getName] ni $names} {
        lappend matched [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Slots on every second signal track of a layer, nearest a centre first
proc slots_of {layer_name centre} {
  set slots {}
  set index 0
  foreach coordinate [track_coordinates $layer_name] {
    if {$index % 2 == 1 && [signal_track $layer_name $index $coordinate]} {
      lappend slots [list [expr {abs($coordinate - $centre)}] $coordinate $layer_name]
    }
    incr index
  }
  return [lsort -integer -index 0 $slots]
}

# Place pins on an edge, alternating between layers, nearest the centre first
proc place_edge {names edge layers centre} {
  set pin_length 0.5
  set die [[ord::get_db_block] getDieArea]
  set slots {}
  foreach layer $layers {
    lappend slots [slots_of $layer $centre]
  }
  set picked {}
  set position 0
  while {[llength $picked] < [llength $names]} {
    foreach layer_slots $slots {
      if {[llength $picked] < [llength $names] && $position < [llength $layer_slots]} {
        lappend picked [lrange [lindex $layer_slots $position] 1 2]
      }
    }
    incr position
  }
  foreach name $names slot [lsort -integer -index 0 $picked] {
    lassign $slot coordinate layer
    set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    set along [ord::dbu_to_microns $coordinate]
    switch $edge {
      west {set location [list [expr {[ord::dbu_to_microns [$die xMin]] + $pin_length / 2}] $along]; set size [list $pin_length $width]}
      east {set location [list [expr {[ord::dbu_to_microns [$die xMax]] - $pin_length / 2}] $along]; set size [list $pin_length $width]}
      north {set location [list $along [expr {[ord::dbu_to_microns [$die yMax]] - $pin_length / 2}]]; set size [list $width $pin_length]}
      south {set location [list $along [expr {[ord::dbu_to_microns [$die yMin]] + $pin_length / 2}]]; set size [list $width $pin_length]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
  }
  puts "Placed [llength $names] pins on the $edge edge"
}

# Classifier ingress at the west channel mouth
place_edge [ports_of {in_valid in_desc* in_ready}] west {M4 M6} $centre_y

# Queue manager at the east channel mouth
place_edge [ports_of {qm_verdict_valid {qm_verdict\[*\]} qm_verdict_ready qm_dequeue_*}] east {M4 M6} $centre_y

# Clock on M7 at the north edge, at the spine's centre
place_edge [ports_of {clk_core}] north {M7} $centre_x

# Core reset beside the clock, then the register port
place_edge [ports_of {rst_core_n}] north {M5} $centre_x
place_edge [ports_of {clk_reg rst_reg_n reg_*}] north {M5} [expr {$centre_x + [ord::microns_to_dbu 12.0]}]

# Test ports at the south edge
place_edge [ports_of {scan_en test_mode scan_in* scan_out*}] south {M5} $centre_x
