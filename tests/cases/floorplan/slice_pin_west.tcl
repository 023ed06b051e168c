# Slice dispatch pin on the far edge

# Expect: signal pins on the east band
set die [[ord::get_db_block] getDieArea]
set bterm [[ord::get_db_block] findBTerm dispatch_valid]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M4] [$die xMin] 60000 [expr {[$die xMin] + 500}] 60024
$bpin setPlacementStatus FIRM
