# Slice bank turned on its side

# Expect: bank 2 in the
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] == "fakeram_256x64"} {
    lappend banks [list [$inst getName] $inst]
  }
}
set bank2 [lindex [lsort -dictionary -index 0 $banks] 2 1]
$bank2 setPlacementStatus PLACED
$bank2 setOrient R90
