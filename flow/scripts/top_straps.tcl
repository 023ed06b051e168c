# Top M6 and M7 straps, vias and feed-through tracks

source [file join [file dirname [info script]] track_plan.tcl]
source [file join [file dirname [info script]] power_straps.tcl]
source [file join [file dirname [info script]] power_vias.tcl]

# Keep the top's M6 off the slices, which use M6 themselves
set keepouts {}
set halo [ord::microns_to_dbu 0.5]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] == "qps_slice"} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# Lay the M6 straps in the spine and channels, and M7 over the whole core
add_track_straps M6 0 $keepouts
add_track_straps M7 0

# Join M5 to M6, M6 to M7, the slices' M6 pins to M7, and M7 to M8
add_crossing_vias M5 M6 VIA56 shift 0.03
add_crossing_vias M6 M7 VIA67 sparse
add_crossing_vias M6 M7 VIA67 sparse 0 qps_slice
add_crossing_vias M7 M8 VIA78 shift 0.1

# Reserve the free M7 tracks
source [file join [file dirname [info script]] reserve_tracks.tcl]
