# Expect: is not connected
# Disconnect the VDD pin of one standard cell
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] == "CORE"} {
    [$inst findITerm VDD] disconnect
    puts "Disconnected [$inst getName]/VDD"
    break
  }
}
