# Cell count of a synthesized level

# Read the database named in DATABASE
set database $::env(DATABASE)
read_db $database
set block [ord::get_db_block]

# Count standard cells, leaving out buffers, ties and macros
set counted 0
set buffers 0
set ties 0
set macros 0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
  } elseif {[string match "BUF*" $name] || [string match "HB*" $name]} {
    incr buffers
  } elseif {[string match "TIE*" $name]} {
    incr ties
  } else {
    incr counted
  }
}

puts "cells [expr {$counted + $buffers + $ties}] counted $counted buffers $buffers ties $ties macros $macros"
