# Slice pin placement

source [file join [file dirname [info script]] track_plan.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

# Pin band on the east edge, between banks 2 and 3
set bank_height [[[ord::get_db] findMaster fakeram_256x64] getHeight]
set band_margin [ord::microns_to_dbu 2.0]
set band_bottom [expr {[$core yMin] + $bank_height + $band_margin}]
set band_top [expr {[$core yMax] - $bank_height - $band_margin}]
set band_centre [expr {($band_bottom + $band_top) / 2}]

# Collect slots, every second M4 track and every signal track of M6
set slots {}
set index 0
foreach y [track_coordinates M4] {
  if {$y > $band_bottom && $y < $band_top && $index % 2 == 1} {
    lappend slots [list $y M4]
  }
  incr index
}
set index 0
set m6_slots {}
foreach y [track_coordinates M6] {
  if {$y > $band_bottom && $y < $band_top && [signal_track M6 $index $y]} {
    lappend m6_slots $y
  }
  incr index
}

# Keep the M6 slot nearest the band centre for the clock
# In the trunk build trial (QPS_TRUNK_BUILD) the clock takes the nearest
# track whose two neighbours are signal tracks, and both stay free of pins:
# the clock's double spacing and the stack down from the port to the lower
# trunk layer need them (design review T17). Otherwise the clock takes the
# nearest signal track, with pins beside it.
set clear_clock [env_var_exists_and_non_empty QPS_TRUNK_BUILD]
set m6_tracks [track_coordinates M6]
set clock_y {}
set clock_neighbours {}
set index 0
foreach y $m6_tracks {
  if {$y > $band_bottom && $y < $band_top && [signal_track M6 $index $y]} {
    set neighbours {}
    if {$clear_clock} {
      if {$index == 0 || $index + 1 >= [llength $m6_tracks]} {
        incr index
        continue
      }
      set below [lindex $m6_tracks [expr {$index - 1}]]
      set above [lindex $m6_tracks [expr {$index + 1}]]
      if {![signal_track M6 [expr {$index - 1}] $below] || ![signal_track M6 [expr {$index + 1}] $above] \
            || $below <= $band_bottom || $above >= $band_top} {
        incr index
        continue
      }
      set neighbours [list $below $above]
    }
    if {$clock_y == {} || abs($y - $band_centre) < abs($clock_y - $band_centre)} {
      set clock_y $y
      set clock_neighbours $neighbours
    }
  }
  incr index
}
if {$clock_y == {}} {
  utl::error FLW 904 "No M6 track in the pin band can take the clock."
}
foreach y $m6_slots {
  if {$y != $clock_y && [lsearch -exact $clock_neighbours $y] < 0} {
    lappend slots [list $y M6]
  }
}
set slots [lsort -integer -index 0 $slots]

# Order the signal pins by interface, bits ascending
set interfaces {
  dispatch_valid dispatch_descriptor* dispatch_config* dispatch_stamp* dispatch_credit
  time_now*
  dequeue_*
  access_valid access_write access_address* access_write_data* access_done access_read_data*
  verdict_valid verdict_data* verdict_credit
  event_*
  rst_core_n scan_en test_mode scan_in* scan_out*
}
set pins {}
foreach pattern $interfaces {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [lsearch -exact $pins $name] < 0} {
      lappend names $name
    }
  }
  lappend pins {*}[lsort -dictionary $names]
}
if {[llength $pins] + 1 != [llength [$block getBTerms]]} {
  utl::error FLW 902 "Pin order lists [llength $pins] of [expr {[llength [$block getBTerms]] - 1}] signal pins."
}
if {[llength $pins] > [llength $slots]} {
  utl::error FLW 903 "[llength $pins] pins need more than the [llength $slots] slots of the pin band."
}

# Use the slots nearest the band centre
set first 0
set best -1
for {set start 0} {$start + [llength $pins] <= [llength $slots]} {incr start} {
  set middle [lindex $slots [expr {$start + [llength $pins] / 2}] 0]
  set distance [expr {abs($middle - $band_centre)}]
  if {$best < 0 || $distance < $best} {
    set best $distance
    set first $start
  }
}

# Place each pin on the die edge
set pin_length 0.5
set x [expr {[ord::dbu_to_microns [$die xMax]] - $pin_length / 2}]
foreach name $pins slot [lrange $slots $first [expr {$first + [llength $pins] - 1}]] {
  lassign $slot y layer
  set width [ord::dbu_to_microns [[$tech findLayer $layer] getWidth]]
  place_pin -pin_name $name -layer $layer -location [list $x [ord::dbu_to_microns $y]] -pin_size [list $pin_length $width]
}

# Place the clock on M6 at the band centre
set width [ord::dbu_to_microns [[$tech findLayer M6] getWidth]]
place_pin -pin_name clk_core -layer M6 -location [list $x [ord::dbu_to_microns $clock_y]] -pin_size [list $pin_length $width]
puts "Placed [llength $pins] signal pins and clk_core in the band from [ord::dbu_to_microns $band_bottom] to [ord::dbu_to_microns $band_top] um"
