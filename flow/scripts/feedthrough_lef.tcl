# Feed-through tracks in the LEF abstract

source [file join [file dirname [info script]] track_plan.tcl]

# Open the free tracks of the feed-through layer in the LEF
# write_abstract_lef obstructs the whole layer, so the chip's router would
# see no free track. The layer's obstruction is written again as strips
# between the free tracks. Each strip covers the neighbouring tracks' wires
# and ends at their edge, so a wire on a free track keeps the pitch's spacing.
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set layer_name $::env(RESERVED_LAYER)
set layer [[ord::get_db_tech] findLayer $layer_name]
set horizontal [expr {[$layer getDirection] == "HORIZONTAL"}]
set half_width [expr {[$layer getWidth] / 2}]
set die [$block getDieArea]
set tracks [track_coordinates $layer_name]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
if {$horizontal} {
  lassign [list [$die yMin] [$die yMax] [$die xMin] [$die xMax]] across_low across_high along_low along_high
} else {
  lassign [list [$die xMin] [$die xMax] [$die yMin] [$die yMax]] across_low across_high along_low along_high
}

# Find the gaps around the free tracks
set gaps {}
set index 0
foreach centre $tracks {
  if {[track_role $index] == "free"} {
    lappend gaps [list [expr {$centre - $pitch + $half_width}] [expr {$centre + $pitch - $half_width}]]
  }
  incr index
}

# Build the strips between the gaps
set strips {}
set start $across_low
foreach gap $gaps {
  lassign $gap low high
  if {$low > $start} {
    lappend strips [list $start $low]
  }
  set start [expr {max($start, $high)}]
}
if {$start < $across_high} {
  lappend strips [list $start $across_high]
}
set rects {}
foreach strip $strips {
  lassign $strip low high
  set low [format %.3f [ord::dbu_to_microns $low]]
  set high [format %.3f [ord::dbu_to_microns $high]]
  set from [format %.3f [ord::dbu_to_microns $along_low]]
  set to [format %.3f [ord::dbu_to_microns $along_high]]
  if {$horizontal} {
    lappend rects "        RECT  $from $low $to $high ;"
  } else {
    lappend rects "        RECT  $low $from $high $to ;"
  }
}

# Replace the layer's rectangles in the OBS section
set lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
set source [open $lef]
set lines [split [read $source] "\n"]
close $source
set result {}
set in_obs 0
set in_layer 0
set replaced 0
foreach line $lines {
  set word [lindex [string trim $line] 0]
  if {$word == "OBS"} {
    set in_obs 1
  } elseif {$in_obs && $word == "END"} {
    set in_obs 0
    set in_layer 0
  } elseif {$in_obs && $word == "LAYER"} {
    set in_layer [expr {[lindex [string trim $line] 1] == $layer_name}]
    lappend result $line
    if {$in_layer} {
      lappend result {*}$rects
      incr replaced
    }
    continue
  }
  if {$in_layer && $word == "RECT"} {
    continue
  }
  if {$in_layer && $word != ""} {
    error "Cannot read this $layer_name obstruction line of $lef: $line"
  }
  lappend result $line
}
if {$replaced != 1} {
  error "Found $replaced $layer_name obstructions in $lef, expected one"
}
set target [open $lef w]
puts -nonewline $target [join $result "\n"]
close $target
puts "Opened [llength $gaps] free $layer_name tracks in $lef, with [llength $rects] strips of obstruction"
