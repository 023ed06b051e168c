# Hardened block clock hookup

# Read the middle of a block's insertion from its slow view
proc block_insertion_middle {master pin} {
  set file {}
  foreach candidate $::env(SLOW_LIB_FILES) {
    if {[string match "*/${master}_*.lib" $candidate] || [string match "*/${master}.lib" $candidate]} {
      set file $candidate
    }
  }
  if {$file == {}} {
    error "No slow timing view of $master in SLOW_LIB_FILES"
  }
  set source [open $file]
  set text [read $source]
  close $source
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "$file has no pin $pin"
  }
  set text [string range $text $start end]
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    # The group's opening brace is matched as any character
    set pattern "timing_type : $type;.*?cell_rise\\(scalar\\) .\\s*values\\(\"(\[-0-9.eE\]+)\"\\)"
    if {![regexp $pattern $text -> value]} {
      error "$file gives $master/$pin no $type"
    }
    lappend values $value
  }
  lassign $values minimum maximum
  return [list [expr {($minimum + $maximum) / 2.0}] $minimum $maximum]
}

# Average the clock arrival of the level's free registers
proc free_register_mean {clock gated} {
  set sum 0.0
  set count 0
  foreach pin [get_pins [all_registers -clock_pins -edge_triggered -clock [get_clocks $clock]]] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match qps_* $master] || [string match fakeram* $master] || [dict exists $gated [get_full_name $pin]]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    error "No free registers on $clock"
  }
  return [expr {$sum / $count}]
}

# Take the middle of the blocks' registers: pin arrival plus the middle of
# the insertion, halfway between the earliest and the latest block
proc block_register_middle {pins} {
  set means {}
  foreach pin $pins {
    set iterm [lindex $pin 0]
    set instance [$iterm getInst]
    set mterm [[$iterm getMTerm] getName]
    set middle [lindex [block_insertion_middle [[$instance getMaster] getName] $mterm] 0]
    lappend means [expr {[get_property [get_pins [$instance getName]/$mterm] arrival_max_rise] + $middle}]
  }
  return [expr {([tcl::mathfunc::max {*}$means] + [tcl::mathfunc::min {*}$means]) / 2.0}]
}

# Collect the cells that a tree buffer must not overlap
# Tree buffers are placed FIRM, so that legalization moves the logic
# around them and keeps the tree's mirrored positions. Only cells that
# legalization cannot move are avoided here.
set block [ord::get_db_block]
set ::tree_fixed_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && [$inst isFixed]} {
    set box [$inst getBBox]
    lappend ::tree_fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Place a tree buffer on the legal site nearest to x y that no fixed cell
# or earlier tree buffer covers
proc place_tree_buffer {name master x y} {
  set block [ord::get_db_block]
  set width [$master getWidth]
  set nearby {}
  foreach other $::tree_fixed_boxes {
    if {abs([lindex $other 1] - $y) < 6000} {
      lappend nearby $other
    }
  }
  set best {}
  set best_distance 1e12
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_distance [expr {abs([$box yMin] - $y)}]
    if {$row_distance > 5000 || [$box xMax] - [$box xMin] < $width} {
      continue
    }
    set site [[$row getSite] getWidth]
    set site_x [expr {[$box xMin] + round(double($x - [$box xMin]) / $site) * $site}]
    set site_x [expr {min(max($site_x, [$box xMin]), [$box xMax] - $width)}]
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
      set candidate [expr {$site_x + $step * $site * 4}]
      set distance [expr {abs($candidate - $x) + $row_distance}]
      if {$candidate < [$box xMin] || $candidate + $width > [$box xMax] || $distance >= $best_distance} {
        continue
      }
      set free 1
      foreach other $nearby {
        lassign $other x_low y_low x_high y_high
        if {$candidate < $x_high && $candidate + $width > $x_low && [$box yMin] < $y_high && [$box yMax] > $y_low} {
          set free 0
          break
        }
      }
      if {$free} {
        set best [list $candidate [$box yMin] [$row getOrient] [$box yMax]]
        set best_distance $distance
      }
    }
  }
  if {$best == {}} {
    error "No legal site for $name near [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
  }
  lassign $best site_x site_y orient top
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus FIRM
  lappend ::tree_fixed_boxes [list $site_x $site_y [expr {$site_x + $width}] $top]
  return $inst
}

# Drive a new clock net from a tree buffer placed at x y
proc tree_stage {label master input x y} {
  set inst [place_tree_buffer block_clock_buffer_$label $master $x $y]
  # A net takes a name apart from its driver's: a Verilog netlist cannot
  # give a net and an instance the same name, and the SPEF then loses the
  # net's parasitics.
  set net [odb::dbNet_create [ord::get_db_block] block_clock_$label]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

# Find the H-tree's columns and rows
# The blocks' pins came off the tree before it was built
# (clock_tree_prepare.tcl), because the builder pads every register branch
# to the latest block register. They are fed here by an H-tree of their
# own from the clock port, with four buffers on every branch at mirrored
# places, so that every block sees the same arrival. The pins must stand
# in two columns and two rows, one pin at each crossing.
set pins {}
foreach entry $::block_clock_pins {
  set iterm [lindex $entry 0]
  lassign [$iterm getAvgXY] found pin_x pin_y
  lappend pins [list $iterm $pin_x $pin_y]
}
set column_xs [lsort -integer -unique [lmap pin $pins {lindex $pin 1}]]
set row_ys [lsort -integer -unique [lmap pin $pins {lindex $pin 2}]]
if {[llength $pins] != 4 || [llength $column_xs] != 2 || [llength $row_ys] != 2} {
  error "H-tree needs four block clock pins in two columns and two rows, found [llength $pins] pins in [llength $column_xs] columns and [llength $row_ys] rows"
}
lassign $column_xs west_x east_x
lassign $row_ys south_y north_y
set center_x [expr {($west_x + $east_x) / 2}]
set split_y [expr {($south_y + $north_y) / 2}]

# Keep the column lines in front of the blocks' pin edges
# A column line is the x of its tap buffer's output pin. Both lines stand
# at the same distance from the center, at most that which leaves a
# clearance to the nearer block edge.
set tree_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set output_box [[$tree_master findMTerm Y] getBBox]
set output_x [expr {([$output_box xMin] + [$output_box xMax]) / 2}]
set clearance 1500
set farthest 1e12
foreach pin $pins {
  lassign $pin iterm pin_x pin_y
  set box [[$iterm getInst] getBBox]
  if {$pin_x < $center_x} {
    set distance [expr {$center_x - [$box xMax] - $clearance - $output_x}]
  } else {
    set distance [expr {[$box xMin] - $clearance - [$tree_master getWidth] + $output_x - $center_x}]
  }
  set farthest [expr {min($farthest, $distance)}]
}

# Keep the column lines clear of straps on the vertical clock layers
# The global router finds no free track in a routing cell that a group of
# straps covers, and then drops that part of the run below the clock
# layers. The lines move inward together, site by site for up to 3 um, to
# where the nearer line lies farthest from any strap.
set tech [[ord::get_db] getTech]
set straps {}
for {set level [$block getMinLayerForClock]} {$level <= [$block getMaxLayerForClock]} {incr level} {
  set layer [$tech findRoutingLayer $level]
  if {[$layer getDirection] != "VERTICAL"} {
    continue
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] == $layer && [$wire yMin] < $north_y && [$wire yMax] > $south_y} {
          lappend straps [list [$wire xMin] [$wire xMax]]
        }
      }
    }
  }
}
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set best_score -1
for {set distance $farthest} {$distance >= $farthest - 3000} {incr distance -$site} {
  set score 1e12
  foreach line [list [expr {$center_x - $distance}] [expr {$center_x + $distance}]] {
    foreach strap $straps {
      lassign $strap low high
      set score [expr {min($score, max(0, max($low - $line, $line - $high)))}]
    }
  }
  if {$score > $best_score} {
    set best_score $score
    set line_distance $distance
  }
}
set tap_x(west) [expr {$center_x - $line_distance - $output_x}]
set tap_x(east) [expr {$center_x + $line_distance - $output_x}]
puts [format "Column lines %.3f um either side of %.3f um, %.3f um from the nearest of %d straps" \
  [expr {$line_distance / 1000.0}] [expr {$center_x / 1000.0}] [expr {$best_score / 1000.0}] [llength $straps]]

# Place the root beside the clock port
set clock $::env(QPS_BALANCE_CLOCK)
set port [$block findBTerm $clock]
set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set core [$block getCoreArea]
set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
set port_y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 2000), [$core yMax] - 2000)}]
set trunk [tree_stage root $tree_master [$port getNet] [expr {$port_x - [$tree_master getWidth] / 2}] $port_y]

# Split east and west at the middle height
# Both branch buffers stand side by side under the trunk, mirrored about
# the center. The arrays of the tree's stages start empty, whatever an
# earlier step of the same session left under their names (a scalar
# 'branch' from clock_sink_level.tcl stopped the stage with a Tcl error).
unset -nocomplain branch column leg
set gap 1000
foreach side {west east} {
  if {$side == "west"} {
    set x [expr {$center_x - $gap / 2 - [$tree_master getWidth]}]
  } else {
    set x [expr {$center_x + $gap / 2}]
  }
  set branch($side) [tree_stage $side $tree_master $trunk $x $split_y]
}

# Split north and south at each column
foreach side {west east} {
  set column($side) [tree_stage ${side}_column $tree_master $branch($side) $tap_x($side) $split_y]
  foreach level {north south} {
    set y [expr {$level == "north" ? $north_y : $south_y}]
    set leg($side,$level) [tree_stage ${side}_$level $tree_master $column($side) $tap_x($side) $y]
  }
}

# Hang each block's pin on its leg
foreach pin $pins {
  lassign $pin iterm pin_x pin_y
  set side [expr {$pin_x < $center_x ? "west" : "east"}]
  set level [expr {$pin_y > $split_y ? "north" : "south"}]
  $iterm connect $leg($side,$level)
}

# Report the blocks' insertion
foreach pin $pins {
  set iterm [lindex $pin 0]
  set instance [$iterm getInst]
  set master [[$instance getMaster] getName]
  lassign [block_insertion_middle $master [[$iterm getMTerm] getName]] middle minimum maximum
  puts [format "Block %s (%s): insertion %.1f to %.1f ps" [$instance getName] $master $minimum $maximum]
}

# Find the registers behind clock gates
# Each gate is delayed afterwards until its registers meet the free
# registers' mean (clock_balance.tcl), so the level's registers end up
# around that mean, and it alone is matched to the blocks.
set gated {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set load [get_cells -of_objects $pin]
      if {[regexp {^(BUF|INV)} [get_property $load ref_name]]} {
        # A dummy load of the tree builder drives no net
        set below [get_nets -quiet -of_objects [get_pins -of_objects $load -filter "direction == output"]]
        if {[llength $below] > 0 && $below ne "NULL"} {
          lappend pending $below
        }
      } else {
        dict set gated [get_full_name $pin] 1
      }
    }
  }
}
puts "[dict size $gated] register clock pins behind clock gates"

# Delay the earlier side to the later
# The level's tree, gated and free branches alike, is delayed as a whole
# by buffers between the clock port and its roots, or the H-tree by
# buffers ahead of its root. Either delay is common to every register on
# its side, so the timer's reconvergence credit takes its derates off
# paths within that side. Each BUFx12f adds about 16 ps at the slow
# corner, so the tolerance is half of that.
set hookup_tolerance 8.0
set location [list [expr {$port_x / 1000.0}] [expr {$port_y / 1000.0 - 2.0}]]
set tree_roots {}
foreach port_load [[$port getNet] getITerms] {
  if {[$port_load isInputSignal] && [[$port_load getInst] getName] != "block_clock_buffer_root"} {
    lappend tree_roots [get_pins [[$port_load getInst] getName]/[[$port_load getMTerm] getName]]
  }
}
estimate_parasitics -placement
set registers [free_register_mean $clock $gated]
set blocks [block_register_middle $pins]
set trunk_delays 0
while {$registers < $blocks - $hookup_tolerance && $trunk_delays < 16} {
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $tree_roots -location $location \
    -buffer_name clock_trunk_delay_$trunk_delays -net_name clock_trunk_delay_net_$trunk_delays
  # insert_buffer may add a number to the name: find the new buffer as the
  # driver of the roots' net
  set driver [get_pins -of_objects [get_nets -of_objects [lindex $tree_roots 0]] -filter "direction == output"]
  set tree_roots [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  incr trunk_delays
  estimate_parasitics -placement
  set registers [free_register_mean $clock $gated]
  set blocks [block_register_middle $pins]
}
set block_delays 0
while {$blocks < $registers - $hookup_tolerance && $block_delays < 16} {
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins block_clock_buffer_root/A] -location $location \
    -buffer_name block_clock_delay_$block_delays -net_name block_clock_delay_net_$block_delays
  incr block_delays
  estimate_parasitics -placement
  set registers [free_register_mean $clock $gated]
  set blocks [block_register_middle $pins]
}

# Report the pins and the registers
set arrivals {}
foreach pin $pins {
  set iterm [lindex $pin 0]
  lappend arrivals [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
puts [format "Block clock pins at %.1f to %.1f ps (spread %.1f ps), four buffers from the port and %d delay buffers" \
  $earliest $latest [expr {$latest - $earliest}] $block_delays]
puts [format "Free registers at %.1f ps after %d trunk delay buffers, blocks' registers at %.1f ps" $registers $trunk_delays $blocks]
if {abs($registers - $blocks) > $hookup_tolerance} {
  puts [format "Warning: free registers and blocks' registers %.1f ps apart, more than %.1f ps" [expr {$registers - $blocks}] $hookup_tolerance]
}
