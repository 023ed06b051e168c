# Top configuration SRAM against the west slices

# Expect: fakeram7_2048x39
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] == "fakeram7_2048x39"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - 20000}] $y
  }
}
