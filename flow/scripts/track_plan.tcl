# Feed-through track plan

# Every fifth track of the feed-through layer stays free of block wiring.
# The four tracks between two free ones form a slot. Power takes two slots
# out of every power_slots, in groups of minimum-width wires, VDD the first
# and VSS the one halfway along. Two supply slots side by side would block
# 11 tracks (0.70 um), wider than a global-routing cell (0.57 um), and the
# global router drops a clock trunk below its layer range wherever a cell
# has no track left on the trunk layer.
set ::track_plan(free_every) 5
set ::track_plan(power_slots) 8

proc track_role {index} {
  set free_every $::track_plan(free_every)
  if {$index % $free_every == 0} {
    return free
  }
  set slot [expr {($index / $free_every) % $::track_plan(power_slots)}]
  if {$slot == 0} {
    return VDD
  }
  if {$slot == $::track_plan(power_slots) / 2} {
    return VSS
  }
  return signal
}

# Track centres of a layer across its preferred direction, in database units
proc track_coordinates {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] == "HORIZONTAL"} {
    return [$grid getGridY]
  }
  return [$grid getGridX]
}

# M5 straps, 0.12 um wide, VDD and VSS in pairs every 5.4 um
# The offset keeps every pair at least 0.4 um clear of the SRAM pin columns
# at both levels (16.7 and 82.7 um from the slice's core edge, 150.8 and
# 257.3 um at the top). A strap over a column blocks the vias up from the
# SRAMs' M4 pins, and the router then cannot reach them.
set ::track_plan(m5_width) 0.12
set ::track_plan(m5_spacing) 0.072
set ::track_plan(m5_pitch) 5.4
set ::track_plan(m5_offset) 2.4

# Whether a signal pin may use a track: not under a supply wire, and not a
# free track of the feed-through layer
proc signal_track {layer_name index coordinate} {
  if {$layer_name in {M6 M7}} {
    set role [track_role $index]
    if {$role in {VDD VSS}} {
      return 0
    }
    return [expr {$role != "free" || $layer_name != $::env(RESERVED_LAYER)}]
  }
  if {$layer_name == "M5"} {
    set core_left [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
    set x [expr {[ord::dbu_to_microns $coordinate] - $core_left - $::track_plan(m5_offset)}]
    set pitch $::track_plan(m5_pitch)
    set phase [expr {$x - floor($x / $pitch) * $pitch}]
    set pair [expr {$::track_plan(m5_width) + $::track_plan(m5_spacing)}]
    set reach [expr {$::track_plan(m5_width) / 2 + 0.05}]
    foreach strap [list 0 $pair $pitch] {
      if {abs($phase - $strap) < $reach} {
        return 0
      }
    }
  }
  return 1
}
