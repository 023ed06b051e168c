# Slice M6 straps, pins and feed-through tracks

source [file join [file dirname [info script]] track_plan.tcl]
source [file join [file dirname [info script]] power_straps.tcl]
source [file join [file dirname [info script]] power_vias.tcl]

# Lay the M6 straps and pins, and join them to the M5 straps
add_track_straps M6 1
add_crossing_vias M5 M6 VIA56 shift 0.03

# Reserve the free M6 tracks
source [file join [file dirname [info script]] reserve_tracks.tcl]
