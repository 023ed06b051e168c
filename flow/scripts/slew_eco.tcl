# Slew ECO on the filled database

# The routed wire of a long net can break the slew limit by a few ps where
# the global route's estimate met it. Each such net's driver steps to a
# faster threshold-voltage flavor. The flavors share one layout, so no cell
# moves and no wire changes. The parasitics are those that the timing ECO
# extracted from its routed result, whose nets the fill leaves alone.
set slew_spef $::env(OBJECTS_DIR)/timing_eco.spef
if {![file exists $slew_spef]} {
  error "Slew ECO: no parasitics at $slew_spef"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $slew_spef
}
set slew_hold_margin 2.0
set slew_flavors {R L SL}

# List the pins over their slew limit
proc slew_violators {} {
  tee -variable report {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# Find the driving instance of a pin's net
# The timer reports names without escapes, while the database escapes the
# brackets of generated instance names, so both spellings are tried.
proc slew_driver {pin_name} {
  set block [ord::get_db_block]
  set plain [string map {\\ {}} $pin_name]
  set iterm [$block findITerm $plain]
  if {$iterm == "NULL"} {
    set iterm [$block findITerm [string map {[ \\[ ] \\]} $plain]]
  }
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    puts "Slew ECO: no driver found for $pin_name"
    return ""
  }
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      return [$candidate getInst]
    }
  }
  return ""
}

# Worst hold slack through an instance's outputs
proc slew_hold_through {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] == "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set ends [find_timing_paths -path_delay min -through $pin -group_path_count 1 -endpoint_path_count 1]
    if {$ends != ""} {
      set worst [expr {min($worst, [get_property [lindex $ends 0] slack])}]
    }
  }
  return $worst
}

# Step drivers until no pin is over its limit or no driver can step
set before [sta::max_slew_violation_count]
puts "Slew ECO: $before pins over their slew limit"
set moves 0
for {set round 1} {$round <= 3 && [sta::max_slew_violation_count] > 0} {incr round} {
  set drivers {}
  foreach pin [slew_violators] {
    set inst [slew_driver $pin]
    if {$inst != "" && [lsearch -exact $drivers $inst] < 0} {
      lappend drivers $inst
    }
  }
  foreach inst $drivers {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavor]} {
      puts "Slew ECO: $name ($master) has no faster flavor"
      continue
    }
    set index [expr {[lsearch -exact $slew_flavors $flavor] + 1}]
    if {$index >= [llength $slew_flavors]} {
      puts "Slew ECO: $name is already $master"
      continue
    }
    set target $stem[lindex $slew_flavors $index]
    set hold_before [slew_hold_through $inst]
    replace_cell $name [lindex [get_lib_cells */$target] 0]
    set hold_after [slew_hold_through $inst]
    if {$hold_after < min($hold_before, $slew_hold_margin)} {
      replace_cell $name [lindex [get_lib_cells */$master] 0]
      puts "Slew ECO: $name kept as $master, because hold through it would fall to [format %.2f $hold_after] ps"
      continue
    }
    puts "Slew ECO: $name $master -> $target, hold through it [format %.2f $hold_before] -> [format %.2f $hold_after] ps"
    incr moves
  }
}
puts "Slew ECO: $moves threshold-voltage moves, pins over their slew limit $before -> [sta::max_slew_violation_count]"
