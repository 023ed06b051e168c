# Feed-through track reservation

source [file join [file dirname [info script]] track_plan.tcl]

# Block every free track of the feed-through layer across the die with a
# routing obstruction of one wire width, so that the router leaves it empty.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer $::env(RESERVED_LAYER)]
set half_width [expr {[$layer getWidth] / 2}]
set die [$block getDieArea]
set count 0
set index 0
foreach centre [track_coordinates $::env(RESERVED_LAYER)] {
  if {[track_role $index] == "free"} {
    if {[$layer getDirection] == "HORIZONTAL"} {
      odb::dbObstruction_create $block $layer [$die xMin] [expr {$centre - $half_width}] [$die xMax] [expr {$centre + $half_width}]
    } else {
      odb::dbObstruction_create $block $layer [expr {$centre - $half_width}] [$die yMin] [expr {$centre + $half_width}] [$die yMax]
    }
    incr count
  }
  incr index
}
puts "Reserved $count $::env(RESERVED_LAYER) tracks for feed-throughs"
