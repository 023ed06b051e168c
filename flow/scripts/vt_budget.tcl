# Threshold voltage budget

# Synthesis maps freely to all three flavours, which leaves a third of the
# cells SLVT against the specification's 28%. Return every SLVT cell to its
# LVT twin here, so that repair spends SLVT only on paths that need it.
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match {*_ASAP7_75t_SL} $name]} {
    set twin [[ord::get_db] findMaster [string range $name 0 end-2]L]
    if {$twin != "NULL"} {
      $inst swapMaster $twin
      incr swapped
    }
  }
}
puts "Returned $swapped SLVT cells to LVT"
