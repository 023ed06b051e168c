# Expect: overlap
# Move bank 1 onto bank 0
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] == "fakeram_256x64"} { lappend banks [list [$inst getName] $inst] }
}
lassign [lsort -dictionary -index 0 $banks] bank0 bank1
[lindex $bank1 1] setPlacementStatus PLACED
[lindex $bank1 1] setLocation {*}[[lindex $bank0 1] getLocation]
