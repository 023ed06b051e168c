# Small gated trees as leaves, delay by the gate's tap
#
# Trunk build trial alone (QPS_TRUNK_BUILD). The tree builder gives every
# clock gate a tree of its own, even one that clocks a handful of
# registers: each of the slice's 128 hold-buffer gates, with 7 registers,
# drives one BUFx24 beside it, which drives two leaf buffers. That is a
# side-by-side cascade on two trunk nets a gate (design review T18), whose
# delay only balances the gated registers against the free ones. Here a
# gate whose tree reaches at most QPS_GATE_TAP_SINKS registers (8 unless
# set) through buffers alone drives its registers itself, and its tree's
# buffers go. The delay they made is then made where the gate is tapped:
# its clock input moves to a leaf net of the tree (a net that already
# reaches registers or clock gates, so no trunk net turns into a leaf),
# directly or behind one delay cell on that net, whichever brings the
# registers' mean arrival nearest to what it was at both corners. The net
# from a delay cell drives the gate alone, so it is a leaf too, and no
# trunk net is added. Three rounds: each measures every gate's miss and
# each delay cell's mean delay, and chooses again for the gates that miss
# by more than the tolerance. Arrivals are the latest (slow) and the
# earliest (fast) over the loaded corners, with placement parasitics; the
# clock report and sign-off's clock check judge the result.

proc gate_tap_limit {} {
  if {[env_var_exists_and_non_empty QPS_GATE_TAP_SINKS]} {
    return $::env(QPS_GATE_TAP_SINKS)
  }
  return 8
}
set ::gate_tap_tolerance 6.0
set ::gate_tap_reach 30.0
set ::gate_tap_per_net 4

proc gate_tap_is_register {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master getType] != "CORE" || [string match ICG* [$master getName]]} {
    return 0
  }
  return [expr {[[$iterm getMTerm] getSigType] == "CLOCK" || [[$iterm getMTerm] getName] in {CLK CLKN}}]
}

proc gate_tap_is_gate_clock {iterm} {
  return [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] == "CLK"}]
}

proc gate_tap_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The buffers and registers of a gate's tree, or {} when the tree holds
# anything else (an inverter, another gate, a macro)
proc gate_tap_tree {net} {
  set buffers {}
  set registers {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        set output [gate_tap_output $inst]
        # A dummy load of the tree builder drives no net
        if {$output != "NULL" && [$output getNet] != "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[gate_tap_is_register $iterm]} {
        lappend registers $iterm
      } else {
        return {}
      }
    }
  }
  return [list $buffers $registers]
}

# Arrival at a pin: the latest over the loaded corners (max, the slow
# corner) or the earliest (min, the fast corner)
proc gate_tap_arrival {iterm {which max}} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin == "" || $pin == "NULL"} {
    error "clock_gate_taps: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set arrival [get_property $pin arrival_${which}_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    error "clock_gate_taps: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no arrival"
  }
  return $arrival
}

proc gate_tap_mean {iterms {which max}} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [gate_tap_arrival $iterm $which]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Delay cells in front of a gate, with their delays at the slow and the
# fast corner driving a gate's clock input: first estimates, then the mean
# of the cells placed
set ::gate_tap_masters {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set ::gate_tap_delay [dict create {} {0.0 0.0} BUFx2_ASAP7_75t_L {14.0 6.0} HB1xp67_ASAP7_75t_L {22.0 9.0} \
  HB2xp67_ASAP7_75t_L {32.0 12.0} HB3xp67_ASAP7_75t_L {42.0 16.0} HB4xp67_ASAP7_75t_L {55.0 20.0}]
set ::gate_tap_cells {}
set ::gate_tap_buffers {}
set ::gate_tap_need {}
set ::gate_tap_miss {}
set ::gate_tap_destroyed {}
set ::gate_tap_count 0
set ::gate_tap_added {}

# The best leaf net and delay cell for a gate: the least of the larger miss
# of the two corners plus a fifth of a picosecond a micron of distance
proc gate_tap_choose {inst candidates} {
  set dbu [[ord::get_db_block] getDefUnits]
  lassign [dict get $::gate_tap_need [$inst getName]] need_max need_min
  set clock [$inst findITerm CLK]
  lassign [$clock getAvgXY] found gate_x gate_y
  set best {}
  foreach candidate $candidates {
    lassign $candidate tap arrival_max arrival_min points name
    if {[dict exists $::gate_tap_destroyed $name]
        || ([dict exists $::gate_tap_added $name] && [dict get $::gate_tap_added $name] >= $::gate_tap_per_net)} {
      continue
    }
    set distance {}
    foreach point $points {
      lassign $point x y
      set d [expr {double(abs($x - $gate_x) + abs($y - $gate_y)) / $dbu}]
      if {$distance == {} || $d < $distance} {
        set distance $d
      }
    }
    if {$distance > $::gate_tap_reach} {
      continue
    }
    foreach master [list {} {*}$::gate_tap_masters] {
      lassign [dict get $::gate_tap_delay $master] delay_max delay_min
      # The wire to the gate adds about 0.3 ps a micron at the slow corner
      set miss [expr {max(abs($arrival_max + 0.3 * $distance + $delay_max - $need_max),
                          abs($arrival_min + 0.12 * $distance + $delay_min - $need_min))}]
      set cost [expr {$miss + 0.2 * $distance}]
      if {$best == {} || $cost < [lindex $best 0]} {
        set best [list $cost $miss $tap $master]
      }
    }
  }
  return $best
}

# Hang a gate on a leaf net, behind a delay cell or directly
proc gate_tap_apply {inst tap master} {
  set name [$inst getName]
  set clock [$inst findITerm CLK]
  if {[dict exists $::gate_tap_buffers $name]} {
    # Take the delay cell placed before out again
    set buffer [dict get $::gate_tap_buffers $name]
    set old [[$buffer findITerm A] getNet]
    set own [[$buffer findITerm Y] getNet]
    $clock disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $own
    dict unset ::gate_tap_buffers $name
    dict incr ::gate_tap_added [$old getName] -1
  } else {
    set old [$clock getNet]
    $clock disconnect
  }
  dict incr ::gate_tap_added [$tap getName]
  if {$master == {}} {
    $clock connect $tap
  } else {
    # The cell is made in the database, since the resizer's insert_buffer
    # refuses parasitics that these edits have made stale (EST-0104); the
    # legalizer gives it its site
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] gate_tap_$::gate_tap_count]
    set own [odb::dbNet_create $block gate_tap_net_$::gate_tap_count]
    if {$buffer == "NULL" || $own == "NULL"} {
      error "clock_gate_taps: could not make gate_tap_$::gate_tap_count"
    }
    $own setSigType CLOCK
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $tap
    [$buffer findITerm Y] connect $own
    $clock connect $own
    dict set ::gate_tap_buffers $name $buffer
    incr ::gate_tap_count
  }
  dict set ::gate_tap_cells $name [expr {$master == {} ? "direct" : $master}]
  # The old tap goes once the new one is made, in case they are one net
  gate_tap_prune $old
}

# Each gate's miss, and each delay cell's measured mean delays
proc gate_tap_calibrate {gates} {
  set sums {}
  foreach gate $gates {
    lassign $gate inst net buffers registers target_max target_min
    dict set ::gate_tap_miss [$inst getName] [list \
      [expr {[gate_tap_mean $registers max] - $target_max}] [expr {[gate_tap_mean $registers min] - $target_min}]]
    if {[dict exists $::gate_tap_buffers [$inst getName]]} {
      set buffer [dict get $::gate_tap_buffers [$inst getName]]
      set clock [$inst findITerm CLK]
      set input [$buffer findITerm A]
      set master [[$buffer getMaster] getName]
      set delay_max [expr {[gate_tap_arrival $clock max] - [gate_tap_arrival $input max]}]
      set delay_min [expr {[gate_tap_arrival $clock min] - [gate_tap_arrival $input min]}]
      if {[dict exists $sums $master]} {
        lassign [dict get $sums $master] count sum_max sum_min
      } else {
        lassign {0 0.0 0.0} count sum_max sum_min
      }
      dict set sums $master [list [incr count] [expr {$sum_max + $delay_max}] [expr {$sum_min + $delay_min}]]
    }
  }
  dict for {master entry} $sums {
    lassign $entry count sum_max sum_min
    dict set ::gate_tap_delay $master [list [expr {$sum_max / $count}] [expr {$sum_min / $count}]]
  }
}

proc gate_tap_delays {} {
  set words {}
  foreach master $::gate_tap_masters {
    lassign [dict get $::gate_tap_delay $master] delay_max delay_min
    lappend words [format "%s %.1f/%.1f ps" $master $delay_max $delay_min]
  }
  set over 0
  dict for {name miss} $::gate_tap_miss {
    lassign $miss miss_max miss_min
    if {max(abs($miss_max), abs($miss_min)) > $::gate_tap_tolerance} {
      incr over
    }
  }
  return "delays (slow/fast) [join $words {, }]; $over gates miss by more than $::gate_tap_tolerance ps"
}

# Remove a tree buffer whose output net has no loads left, and so on up
proc gate_tap_prune {net} {
  while {$net != "NULL"} {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver == "NULL"
        || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return
    }
    set above NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        set above [$iterm getNet]
      }
    }
    dict set ::gate_tap_destroyed [$net getName] 1
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr ::gate_tap_pruned
    set net $above
  }
}

proc gate_taps_run {} {
  set block [ord::get_db_block]
  set limit [gate_tap_limit]
  set dbu [$block getDefUnits]
  estimate_parasitics -placement

  # Gates with a small tree of buffers and registers
  set gates {}
  set gated_buffers {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set output [gate_tap_output $inst]
    if {$output == "NULL" || [$output getNet] == "NULL"} {
      continue
    }
    set tree [gate_tap_tree [$output getNet]]
    if {$tree == {}} {
      continue
    }
    lassign $tree buffers registers
    foreach buffer $buffers {
      dict set gated_buffers [$buffer getName] 1
    }
    if {[llength $buffers] == 0 || [llength $registers] == 0 || [llength $registers] > $limit} {
      continue
    }
    set clock [$inst findITerm CLK]
    lappend gates [list $inst [$output getNet] $buffers $registers [gate_tap_mean $registers max] [gate_tap_mean $registers min] \
      [gate_tap_arrival $clock max] [gate_tap_arrival $clock min]]
  }
  puts "clock_gate_taps: [llength $gates] gates drive at most $limit registers through buffers alone"
  if {[llength $gates] == 0} {
    return
  }

  # The gates drive their registers, and their trees' buffers go
  set removed 0
  foreach gate $gates {
    lassign $gate inst net buffers registers
    foreach iterm $registers {
      $iterm disconnect
      $iterm connect $net
    }
    foreach buffer $buffers {
      set output [gate_tap_output $buffer]
      set below [expr {$output == "NULL" ? "NULL" : [$output getNet]}]
      odb::dbInst_destroy $buffer
      if {$below != "NULL" && [llength [$below getITerms]] == 0 && [llength [$below getBTerms]] == 0} {
        odb::dbNet_destroy $below
      }
      incr removed
    }
    # A gate's output is a leaf now, with no trunk rule
    if {[$net getNonDefaultRule] != "NULL"} {
      $net setNonDefaultRule NULL
    }
    # An ICGx1 that drives 7 registers itself gave a clock slew of up to
    # 67 ps at the typical corner (slice trial I, sign-off's limit 60), so
    # the gate takes the next drive of its flavour
    set master [[$inst getMaster] getName]
    if {[regsub {^ICGx1_} $master ICGx2_ stronger]} {
      set stronger_master [[ord::get_db] findMaster $stronger]
      if {$stronger_master == "NULL"} {
        error "clock_gate_taps: no master $stronger"
      }
      $inst swapMaster $stronger_master
      incr ::gate_tap_upsized
    }
  }
  puts "clock_gate_taps: $::gate_tap_upsized gates take ICGx2"
  estimate_parasitics -placement

  # Leaf nets of the tree outside every gate's tree, with their drivers'
  # arrivals and their pins' places
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] != "CLOCK"} {
      continue
    }
    set driver NULL
    set leaf 0
    set points {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[gate_tap_is_register $iterm] || [gate_tap_is_gate_clock $iterm]} {
        set leaf 1
      }
      lassign [$iterm getAvgXY] found x y
      lappend points [list $x $y]
    }
    if {!$leaf || $driver == "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]
        || [dict exists $gated_buffers [[$driver getInst] getName]]} {
      continue
    }
    lappend candidates [list $net [gate_tap_arrival $driver max] [gate_tap_arrival $driver min] $points [$net getName]]
  }
  puts "clock_gate_taps: [llength $candidates] leaf nets to tap"

  # Each gate's need: the arrival at its clock input that gives its
  # registers their mean arrival of before at both corners, from the loss
  # measured now. The gate moves to a leaf net and, where the latest leaf
  # nets within reach come too early, behind one delay cell on it: the net
  # from that cell drives the gate alone, a leaf.
  foreach gate $gates {
    lassign $gate inst net buffers registers target_max target_min clock_max clock_min
    dict set ::gate_tap_need [$inst getName] [list \
      [expr {$clock_max + $target_max - [gate_tap_mean $registers max]}] \
      [expr {$clock_min + $target_min - [gate_tap_mean $registers min]}]]
  }
  set index 0
  for {set round 1} {$round <= 3} {incr round} {
    set changed 0
    foreach gate $gates {
      lassign $gate inst
      set name [$inst getName]
      if {$round > 1} {
        lassign [dict get $::gate_tap_miss $name] miss_max miss_min
        if {max(abs($miss_max), abs($miss_min)) <= $::gate_tap_tolerance} {
          continue
        }
      }
      set choice [gate_tap_choose $inst $candidates]
      if {$choice == {}} {
        continue
      }
      lassign $choice cost miss tap master
      gate_tap_apply $inst $tap $master
      incr changed
    }
    estimate_parasitics -placement
    gate_tap_calibrate $gates
    puts [format "clock_gate_taps: round %d, %d gates tapped; %s" $round $changed [gate_tap_delays]]
  }
  set moved [dict size $::gate_tap_cells]
  estimate_parasitics -placement

  set kept {}
  set worst 0.0
  # Report each gate's registers against their mean of before
  set misses {}
  set fast_misses {}
  set worst_fast 0.0
  foreach gate $gates {
    lassign $gate inst net buffers registers target_max target_min
    set offset [expr {[gate_tap_mean $registers max] - $target_max}]
    lappend misses $offset
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
    set offset [expr {[gate_tap_mean $registers min] - $target_min}]
    lappend fast_misses $offset
    if {abs($offset) > abs($worst_fast)} {
      set worst_fast $offset
    }
    if {![dict exists $::gate_tap_cells [$inst getName]]} {
      lappend kept [$inst getName]
    }
  }
  set misses [lsort -real $misses]
  set fast_misses [lsort -real $fast_misses]
  set cells {}
  dict for {name master} $::gate_tap_cells {
    dict incr cells $master
  }
  puts [format "clock_gate_taps: %d gates drive their registers, %d tree buffers removed, %d gates tapped again (%s), %d kept their taps, %d buffers pruned above" \
    [llength $gates] $removed $moved [join [lmap {m c} $cells {format "%s %d" $m $c}] ", "] [llength $kept] $::gate_tap_pruned]
  puts [format "clock_gate_taps: registers' mean arrival against before, slow: from %+.1f to %+.1f ps, median %+.1f ps, worst %+.1f ps" \
    [lindex $misses 0] [lindex $misses end] [lindex $misses [expr {[llength $misses] / 2}]] $worst]
  puts [format "clock_gate_taps: registers' mean arrival against before, fast: from %+.1f to %+.1f ps, median %+.1f ps, worst %+.1f ps" \
    [lindex $fast_misses 0] [lindex $fast_misses end] [lindex $fast_misses [expr {[llength $fast_misses] / 2}]] $worst_fast]
  foreach name $kept {
    puts "clock_gate_taps: $name keeps its tap, no leaf net in reach"
  }
}

set ::gate_tap_pruned 0
set ::gate_tap_upsized 0
gate_taps_run
