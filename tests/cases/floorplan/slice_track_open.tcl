# Slice feed-through track left open

# Expect: without an obstruction
set obstruction [lindex [[ord::get_db_block] getObstructions] 0]
odb::dbObstruction_destroy $obstruction
