# Top slices pushed apart

# Expect: west channel
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] == "qps_slice" && [$inst getOrient] == "MX"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y - 4000}]
  }
}
