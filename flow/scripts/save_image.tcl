# Layout picture

# Read the database named by IMAGE_DATABASE and write IMAGE_FILE. Supply
# nets, rows and obstructions are hidden so that macros, cells and pins stay
# readable.
read_db $::env(IMAGE_DATABASE)

# Show or hide a group of the viewer, where this version of the viewer has it
proc show {group visible} {
  if {[catch {gui::set_display_controls $group visible $visible}]} {
    puts "No display group $group"
  }
}

show "*" true
show "Nets/Power" false
show "Nets/Ground" false
show "Misc/Instances/*" false
show "Blockages/Routing" false
show "Rows" false
show "Tracks" false
show "Misc/Scale bar" true

# Write the whole die, IMAGE_HEIGHT pixels high
set height 1200
if {[info exists ::env(IMAGE_HEIGHT)]} {
  set height $::env(IMAGE_HEIGHT)
}
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -resolution [expr {[ord::dbu_to_microns [$die dy]] / double($height)}] $::env(IMAGE_FILE)
puts "Wrote $::env(IMAGE_FILE)"
exit
