# Clock sink ECO on the filled database

# A register that placement or the hold repair moved away from its leaf
# buffer after the tree was built keeps a long leaf wire, whose slew at the
# typical corner can break the clock slew limit (79 ps against 60 ps over
# 102 um in route-13, where a faster or larger driver took off only 6 ps).
# Each register farther than the reach from its leaf buffer moves to the
# nearest leaf of the same tree within the reach, and both nets are routed
# again. The leaves of one tree are balanced, so the move keeps the
# register's insertion within the tree's spread.
set sink_reach 60.0
set block [ord::get_db_block]

# Find each leaf's driver
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc iterm_distance {first second} {
  lassign [[$first getInst] getLocation] x1 y1
  lassign [[$second getInst] getLocation] x2 y2
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($dbu)}]
}

# List the leaves of the register trees
set leaves {}
foreach net [$block getNets] {
  if {[regexp {^clknet_leaf_\d+_(.+_regs)$} [$net getName] -> tree]} {
    set driver [leaf_driver $net]
    if {$driver != ""} {
      lappend leaves [list $net $tree $driver]
    }
  }
}

# Pick the registers beyond the reach and their new leaves
set moves {}
foreach leaf $leaves {
  lassign $leaf net tree driver
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [iterm_distance $iterm $driver] <= $sink_reach} {
      continue
    }
    set best ""
    set best_distance $sink_reach
    foreach other $leaves {
      lassign $other other_net other_tree other_driver
      if {$other_net == $net || $other_tree != $tree || [$other_net isDoNotTouch]} {
        continue
      }
      set distance [iterm_distance $iterm $other_driver]
      if {$distance <= $best_distance} {
        set best $other_net
        set best_distance $distance
      }
    }
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {$best == ""} {
      puts "Clock sink ECO: $name is [format %.1f [iterm_distance $iterm $driver]] um from its leaf and no leaf of $tree is within $sink_reach um"
      continue
    }
    puts "Clock sink ECO: $name [format %.1f [iterm_distance $iterm $driver]] um from [$net getName], moves to [$best getName] at [format %.1f $best_distance] um"
    lappend moves [list $iterm $net $best]
  }
}
if {[llength $moves] == 0} {
  puts "Clock sink ECO: no register farther than $sink_reach um from its leaf buffer"
  return
}

# Move the registers and route their leaves again
# The final stage has no global route settings of its own. The layer range
# is kept in the database, and the default adjustments only matter to the
# few nets routed here.
global_route -start_incremental
set touched {}
foreach move $moves {
  lassign $move iterm from to
  $iterm disconnect
  $iterm connect $to
  dict set touched [$from getName] $from
  dict set touched [$to getName] $to
}
dict for {name net} $touched {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_sink_eco.rpt

set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend arguments -output_drc $::env(REPORTS_DIR)/drt_clock_sink_eco.rpt -verbose 1
log_cmd detailed_route {*}$arguments
if {![design_is_routed]} {
  error "the clock sink ECO left unrouted nets"
}
puts "Clock sink ECO: [llength $moves] registers moved, [dict size $touched] leaf nets routed again"
