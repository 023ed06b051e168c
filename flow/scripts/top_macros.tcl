# Top macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Place a macro with its lower-left corner at x y
proc place_block {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  puts "Placed [$inst getName] ([[$inst getMaster] getName]) at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $orientation"
}

# Order instances by the index in their hierarchical names
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] == $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

set slices [instances_of qps_slice]
set config_srams [instances_of fakeram7_2048x39]
set counter_srams [instances_of fakeram7_256x256]
if {[llength $slices] != 4 || [llength $config_srams] != 1 || [llength $counter_srams] != 1} {
  utl::error FLW 904 "Top needs four qps_slice, one fakeram7_2048x39 and one fakeram7_256x256."
}
set slice_width [[[lindex $slices 0] getMaster] getWidth]
set slice_height [[[lindex $slices 0] getMaster] getHeight]

# Slice columns
# The two slices of a column are centred on the die with a 10 um channel.
# North slices sit on the 0.192 um grid of M4 and M6 tracks, so that their
# pins land on the top's tracks. South slices are mirrored, and their M4
# pins land on M4 tracks when their top edge is 0.024 um above a 0.048 um
# grid line.
set channel [ord::microns_to_dbu 10.0]
set centre [expr {([$die yMin] + [$die yMax]) / 2}]
set north_grid [ord::microns_to_dbu 0.192]
set south_grid [ord::microns_to_dbu 0.048]
set south_offset [ord::microns_to_dbu 0.024]
set north_y [expr {(($centre + $channel / 2 + $north_grid - 1) / $north_grid) * $north_grid}]
set south_top [expr {(($centre - $channel / 2) / $south_grid) * $south_grid + $south_offset}]
if {$south_top > $centre - $channel / 2} {
  set south_top [expr {$south_top - $south_grid}]
}
set south_y [expr {$south_top - $slice_height}]
set west_x [expr {[$core xMin] + (($site_width - ([$core xMin] % $site_width)) % $site_width)}]
set east_x [expr {[$core xMax] - $slice_width}]
set east_x [expr {$east_x - ($east_x - [$core xMin]) % $site_width}]
lassign $slices north_west south_west north_east south_east
place_block $north_west $west_x $north_y R0
place_block $south_west $west_x $south_y MX
place_block $north_east $east_x $north_y MY
place_block $south_east $east_x $south_y R180

# Spine SRAMs
# Keep each SRAM 30 um clear of the slices, with its pins toward the spine's
# centre. The configuration SRAM stands upright in the west half, centred on
# the die, and the counter SRAM in the east half, above the channel mouth.
set clearance [ord::microns_to_dbu 30.0]
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set config_sram [lindex $config_srams 0]
set config_height [[$config_sram getMaster] getHeight]
set config_y [expr {(($centre - $config_height / 2) / $m4_pitch) * $m4_pitch}]
place_block $config_sram [expr {$west_x + $slice_width + $clearance}] $config_y MY
set counter_sram [lindex $counter_srams 0]
set counter_width [[$counter_sram getMaster] getWidth]
set counter_y [expr {(($centre + $channel / 2 + $clearance) / $m4_pitch) * $m4_pitch}]
place_block $counter_sram [expr {$east_x - $clearance - $counter_width}] $counter_y R0
