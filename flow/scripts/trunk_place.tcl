# Clock trunk placement and pre-route plan
#
# Runs in the clock tree stage once the trees are built, balanced and given
# their rules (post_cts.tcl), before the hold repair and the legalizer.
# Every trunk net, a clock net whose loads are all tree buffers, inverters
# or a hardened block's clock pin, is to run on the two clock layers alone
# (the rule report's clock trunk rule). The cells on the trunk nets (tree
# buffers, inverters and clock gates) are placed for it one by one, the
# cells of the longest nets first: each goes to the nearest site, within a
# window round the place that the tree builder gave it, where every trunk
# pin of the cell has a straight via stack up to the lower clock layer that
# keeps its spacing to the supply, the reserved tracks, the macros and
# every stack and trunk wire placed before, with the stack tops of one net
# on one track or two tracks apart; and where the cell is the last of a net
# to be placed, where that net's legs and spine, or a maze route, on the
# clock layers are clear as well (trunk_wire.tcl). A site may lie on an
# ordinary cell, which the legalizer moves afterwards. The cell is then
# fixed (FIRM), and the net's wire is kept as a plan on the net, which
# trunk_preroute.tcl writes as fixed wire ahead of the detailed route.
#
# The planned nets and their cells are marked dont_touch, so that the hold
# repair, the global route's repairs and the timing ECO neither size,
# buffer nor move them, and the fixed wire is never routed again.
#
# A cell that finds no site keeps its place, and each net of its trunk pins
# is left to the router and listed.

# The flow sources this file inside a procedure, whose local names (such as
# "block") would clash with the global names of trunk_wire.tcl, so it runs
# again at global scope.
if {[info level] > 0} {
  uplevel #0 [list source [info script]]
  return
}

source [file join [file dirname [info script]] trunk_wire.tcl]

# Window of the search, in rows and sites either side, and the free sites
# tried in it at most
set window_rows 4
set window_sites 30
set site_limit 120

# The nets that carry the clock_trunk rule keep one free track each side
foreach net $trunks {
  set net_rule [$net getNonDefaultRule]
  if {$net_rule != "NULL" && [$net_rule getName] == "clock_trunk"} {
    dict set ndr_nets [$net getName] 1
  }
}
puts "trunk_place: [dict size $ndr_nets] of [llength $trunks] trunk nets carry the clock_trunk rule"

# The cells on the trunk nets
set trunk_names {}
foreach net $trunks {
  dict set trunk_names [$net getName] $net
}
proc trunk_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [dict exists $::trunk_names [$net getName]] && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Tree order: breadth first from the nets that no trunk cell drives
set order {}
set seen {}
set pending {}
foreach net $trunks {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set fed 0
  if {$driver != "NULL"} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL" && [dict exists $trunk_names [[$iterm getNet] getName]]} {
        set fed 1
      }
    }
  }
  if {!$fed} {
    lappend pending $net
    if {$driver != "NULL" && ![[$driver getMaster] isBlock] && ![dict exists $seen [$driver getName]]} {
      dict set seen [$driver getName] 1
      lappend order $driver
    }
  }
}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    lappend order $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] != "NULL" && [dict exists $trunk_names [[$output getNet] getName]]} {
        lappend pending [$output getNet]
      }
    }
  }
}
# Long nets first: each cell goes by the widest span of its trunk nets, so
# that the long runs of the tree find their tracks before the short nets
# fill the area round the cells, and in tree order among equals
proc net_span {net} {
  set x_min 1e12
  set y_min 1e12
  set x_max -1e12
  set y_max -1e12
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
  return [expr {int($x_max - $x_min + $y_max - $y_min)}]
}
set spans {}
foreach net $trunks {
  dict set spans [$net getName] [net_span $net]
}
set ranked {}
set index 0
foreach inst $order {
  set widest 0
  foreach iterm [trunk_pins $inst] {
    set widest [expr {max($widest, [dict get $spans [[$iterm getNet] getName]])}]
  }
  lappend ranked [list $widest $index $inst]
  incr index
}
set order [lmap entry [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $ranked]] {lindex $entry 2}]

foreach inst $order {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV|ICG)} $master]} {
    error "trunk_place: [$inst getName] ($master) on a trunk net is no tree buffer, inverter or clock gate"
  }
}
puts "trunk_place: [llength $order] trunk cells"

# Pins of each net still to place
set trunk_left {}
set trunk_tops {}
set trunk_plans {}
set to_place {}
foreach net $trunks {
  set count 0
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      incr count
    }
  }
  dict set to_place [$net getName] $count
  dict set trunk_tops [$net getName] {}
  dict set trunk_plans [$net getName] {stacks {} tops {} spine {}}
}

# Stack or top of one pin
# Returns {stack top} with an empty stack for a pin on a clock layer, or
# an empty list with the cause in ::blocker.
proc pin_stack {term owner net_name} {
  set access [terminal $term]
  if {$access == {}} {
    set ::blocker "no access point at [$term getName]"
    return {}
  }
  lassign $access level points
  lassign [lindex $points 0] x y
  if {$level > $::upper_level} {
    set ::blocker "pin above the trunk layers"
    return {}
  }
  if {$level >= $::lower_level} {
    return [list {} [list $level $x $y]]
  }
  set ::net_tops [lmap top [dict get $::trunk_plans $net_name tops] {
    lassign $top top_level top_x top_y
    expr {$::lower_vertical ? $top_x : $top_y}
  }]
  # M2 of a cell's stack stays over the cell, so that a neighbour's own M2
  # keeps its spacing wherever the legalizer puts it
  set ::stack_bounds {}
  if {[string match *dbITerm* $term] && ![[[$term getInst] getMaster] isBlock]} {
    set box [[$term getInst] getBBox]
    set ::stack_bounds [list [$box xMin] [$box xMax]]
  }
  if {[dict get $::spans $net_name] <= 20 * $::dbu && [dict get $::trunk_plans $net_name spine] == {} && $::want_top == {}} {
    set ::stack_accept spine_access
  }
  set stack [find_stack $level $points $owner]
  set ::stack_accept {}
  set ::stack_bounds {}
  if {$stack == {}} {
    return {}
  }
  lassign [lindex [lindex $stack 0] end] top_level x y
  return [list $stack [list $::lower_level $x $y]]
}

# Whether a stack top of a short net can reach a spine: a leg along the
# lower trunk layer to a clear track of the upper one within 1.2 um, a cut
# there and a short piece of spine. A site whose stacks cannot left the
# dense nets behind the clock gates without a tree.
proc spine_access {cuts owner} {
  lassign [lindex $cuts end] level x y
  set net [owner_net $owner]
  set v [expr {$::lower_vertical ? $x : $y}]
  set u [expr {$::lower_vertical ? $y : $x}]
  set reach [expr {12 * $::dbu / 10}]
  foreach track [tracks_near $::upper_level $u $reach] {
    set leg [wire_box $::lower_level {*}[node_xy $v $u] {*}[node_xy $v $track]]
    if {![clear {*}$leg $net]} {
      continue
    }
    set fits 1
    foreach box [via_boxes $::cut_via($::lower_level) {*}[node_xy $v $track]] {
      if {![clear {*}$box $net]} {
        set fits 0
        break
      }
    }
    set stub [wire_box $::upper_level {*}[node_xy [expr {$v - 100}] $track] {*}[node_xy [expr {$v + 100}] $track]]
    if {$fits && [clear {*}$stub $net]} {
      return 1
    }
  }
  set ::blocker "no spine within reach of the stack top"
  return 0
}

# Add a pin's stack to its net's plan and to the index
proc add_pin_stack {net_name found} {
  lassign $found stack top
  set plan [dict get $::trunk_plans $net_name]
  set owner "$net_name#[llength [dict get $plan stacks]]"
  if {$stack != {}} {
    foreach box [lindex $stack 1] {
      add_shape {*}$box $owner
    }
    dict lappend plan stacks $stack
  }
  lassign $top level x y
  if {$level == $::upper_level} {
    set spine [expr {$::lower_vertical ? $y : $x}]
    if {[dict get $plan spine] != {} && [dict get $plan spine] != $spine} {
      set ::blocker "two pins on the upper trunk layer off one track"
      return 0
    }
    dict set plan spine $spine
  }
  dict lappend plan tops $top
  dict set ::trunk_plans $net_name $plan
  return 1
}

# The fixed pins: clock ports and hardened blocks' clock pins
foreach net $trunks {
  set name [$net getName]
  set fixed_terms [$net getBTerms]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend fixed_terms $iterm
    }
  }
  foreach term $fixed_terms {
    set owner "$name#[llength [dict get $trunk_plans $name stacks]]"
    set found [pin_stack $term $owner $name]
    if {$found == {} || ![add_pin_stack $name $found]} {
      dict set trunk_left $name "no clear stack at [$term getName], blocked on $::blocker"
      break
    }
  }
}

# Rows and the places already taken
set row_orients {}
set row_spans {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  dict set row_orients $row_y [$row getOrient]
  set row_box [$row getBBox]
  dict lappend row_spans $row_y [list [$row_box xMin] [$row_box xMax]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_ys [lsort -integer [dict keys $row_orients]]
set site_origin [lindex [[lindex [$block getRows] 0] getOrigin] 0]
set trunk_cells {}
foreach inst $order {
  dict set trunk_cells [$inst getName] 1
}
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock] && ![dict exists $trunk_cells [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Whether a cell's place lies in a row, off blockages and off the fixed
# cells and the trunk cells placed before
proc site_free {inst} {
  set box [$inst getBBox]
  set fits 0
  foreach span [dict get $::row_spans [$box yMin]] {
    lassign $span low high
    if {[$box xMin] >= $low && [$box xMax] <= $high} {
      set fits 1
    }
  }
  if {!$fits} {
    return 0
  }
  if {[dict exists $::taken [$box yMin]]} {
    foreach other [dict get $::taken [$box yMin]] {
      lassign $other x_min x_max
      if {[$box xMin] < $x_max && [$box xMax] > $x_min} {
        return 0
      }
    }
  }
  foreach other $::blockages {
    lassign $other x_min y_min x_max y_max
    if {[$box xMin] < $x_max && [$box xMax] > $x_min && [$box yMin] < $y_max && [$box yMax] > $y_min} {
      return 0
    }
  }
  return 1
}

# A cell's own metal above M1 (the clock gates' CLK pin and obstruction on
# M2), at its place, and a keep-out on M2 over each of its signal pins,
# owned by the pin's net. The detailed router needs an access point on every
# pin, a pre-routed one too, and a stack of another net next to a pin left
# it without one (DRT-1231 on a BUFx12f output beside its input's stack).
proc index_cell_metal {inst} {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] != "NULL" && [[$box getTechLayer] getRoutingLevel] == 1} {
          lassign [placed_box $inst $box] x_min y_min x_max y_max
          add_shape 2 [expr {$x_min - 20}] $y_min [expr {$x_max + 20}] $y_max [$net getName]
        }
      }
    }
  }
  foreach mterm [$master getMTerms] {
    set iterm [$inst findITerm [$mterm getName]]
    set owner [expr {$iterm == "NULL" || [$iterm getNet] == "NULL" ? "" : [[$iterm getNet] getName]}]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] != "NULL" && [[$box getTechLayer] getType] == "ROUTING" && [[$box getTechLayer] getRoutingLevel] >= 2} {
          add_shape [[$box getTechLayer] getRoutingLevel] {*}[placed_box $inst $box] $owner
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] != "NULL" && [[$box getTechLayer] getType] == "ROUTING" && [[$box getTechLayer] getRoutingLevel] >= 2} {
      add_shape [[$box getTechLayer] getRoutingLevel] {*}[placed_box $inst $box] ""
    }
  }
}

# Candidate places, nearest first
set steps {}
for {set rows -$window_rows} {$rows <= $window_rows} {incr rows} {
  for {set sites -$window_sites} {$sites <= $window_sites} {incr sites} {
    lappend steps [list [expr {abs($rows) * $row_height + abs($sites) * $site_width}] $rows $sites]
  }
}
set steps [lsort -integer -index 0 $steps]

# Place the cells
set moved 0
set kept 0
set failed_cells 0
set displacement 0
set largest 0
set start [clock seconds]
set tried 0
set progress 0
foreach inst $order {
  if {[incr progress] % 100 == 0} {
    puts [format "trunk_place: %d of %d cells, %d sites tried, %d s" $progress [llength $order] $tried [expr {[clock seconds] - $start}]]
  }
  set pins {}
  foreach iterm [trunk_pins $inst] {
    if {![dict exists $trunk_left [[$iterm getNet] getName]]} {
      lappend pins $iterm
    }
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  # The hookups fix their tree buffers, which the search must move
  $inst setPlacementStatus PLACED
  # Cells that the hookups added stand off the row grid until the legalizer
  # runs, so the search starts from the nearest row and site
  set row_index [lsearch -integer -sorted -bisect $row_ys $y]
  if {$row_index < 0 || ($row_index + 1 < [llength $row_ys] && [lindex $row_ys [expr {$row_index + 1}]] - $y < $y - [lindex $row_ys $row_index])} {
    incr row_index
  }
  set base_x [expr {$site_origin + round(double($x - $site_origin) / $site_width) * $site_width}]
  set debug_tried $tried
  set tree_trials 0
  set failed_trees {}
  set tree_limit 10
  foreach iterm $pins {
    if {[dict get $spans [[$iterm getNet] getName]] > 20 * $dbu && [dict get $to_place [[$iterm getNet] getName]] == 1} {
      set tree_limit 1
    }
  }
  set cell_start [clock milliseconds]
  set cell_sites 0

  # A short net that this cell completes, with every other stack top on
  # one track of the lower trunk layer, is joined best by a leg along that
  # track alone, so the sites that put the cell's stack on it come first
  set aligned {}
  foreach iterm $pins {
    set name [[$iterm getNet] getName]
    if {[dict get $to_place $name] != 1 || [dict get $spans $name] > 20 * $dbu || [dict get $trunk_plans $name spine] != {}} {
      continue
    }
    set tracks [lsort -unique [lmap top [dict get $trunk_plans $name tops] {
      lassign $top top_level top_x top_y
      expr {$top_level == $lower_level ? ($lower_vertical ? $top_x : $top_y) : -1}
    }]]
    if {[llength $tracks] == 1 && $tracks != -1} {
      set aligned [list $iterm $tracks]
    }
  }
  set passes [expr {$aligned == {} ? {normal} : {aligned normal}}]
  if {[env_var_exists_and_non_empty QPS_TRUNK_DEBUG]} {
    puts "trunk_place: debug start [$inst getName] [lmap iterm $pins {list [[$iterm getNet] getName] [dict get $to_place [[$iterm getNet] getName]]}]"
    flush stdout
  }
  set placed 0
  set causes {}
  foreach pass $passes {
  if {$placed} {
    break
  }
  set cell_sites 0
  foreach step $steps {
    lassign $step distance rows sites
    if {$row_index + $rows < 0 || $row_index + $rows >= [llength $row_ys]} {
      continue
    }
    set new_y [lindex $row_ys [expr {$row_index + $rows}]]
    set new_x [expr {$base_x + $sites * $site_width}]
    $inst setOrient [dict get $row_orients $new_y]
    $inst setLocation $new_x $new_y
    if {![site_free $inst]} {
      continue
    }
    if {[incr cell_sites] > $site_limit} {
      break
    }
    incr tried
    set mark [shape_mark]
    set saved_plans $trunk_plans
    index_cell_metal $inst
    set fits 1
    foreach iterm $pins {
      set name [[$iterm getNet] getName]
      set owner "$name#[llength [dict get $trunk_plans $name stacks]]"
      set want_top [expr {$pass == "aligned" && $iterm == [lindex $aligned 0] ? [lindex $aligned 1] : {}}]
      set found [pin_stack $iterm $owner $name]
      set want_top {}
      if {$found == {} || ![add_pin_stack $name $found]} {
        set fits 0
        dict set causes "no clear stack at [[$iterm getInst] getName]/[[$iterm getMTerm] getName], blocked on $::blocker" 1
        break
      }
    }
    # A net whose last pin this is must find its tree. A short net's tree
    # is searched on up to ten sites, and that of a net over 20 um, which
    # rarely turns on its last cell's site and takes long to search, once.
    # Past that the cell takes the next site with clear stacks, and the net
    # is left.
    set trees {}
    set capped [expr {$pass == "normal" && $tree_trials >= $tree_limit}]
    if {$fits} {
      foreach iterm $pins {
        set name [[$iterm getNet] getName]
        if {[dict get $to_place $name] != 1 || [dict exists $trees $name]} {
          continue
        }
        if {$capped && [dict exists $failed_trees $name]} {
          dict set trees $name {}
          continue
        }
        set plan [dict get $trunk_plans $name]
        # The maze of a short net searches a small window: a few thousand
        # steps find its route or none. On the aligned pass only the leg
        # along the one track counts.
        if {$pass == "aligned"} {
          set straight_only 1
        }
        set maze_limit [expr {[dict get $spans $name] > 20 * $dbu ? 30000 : 4000}]
        set tree [find_tree [dict get $plan tops] [dict get $plan spine] $name]
        set maze_limit 20000
        set straight_only 0
        if {$tree == {}} {
          if {$pass == "normal"} {
            incr tree_trials
            dict set failed_trees $name $::blocker
          }
          if {$capped} {
            dict set trees $name {}
            continue
          }
          set fits 0
          dict set causes "$::blocker" 1
          break
        }
        foreach box [lindex $tree 0] {
          add_shape {*}$box $name
        }
        dict set trees $name $tree
      }
    }
    if {$fits} {
      set placed 1
      dict for {name tree} $trees {
        if {$tree == {}} {
          dict set trunk_left $name "no clear tree, blocked on [dict get $failed_trees $name]"
        } else {
          dict set trunk_plans $name tree $tree
        }
      }
      break
    }
    shape_undo $mark
    set trunk_plans $saved_plans
  }
  }
  if {[env_var_exists_and_non_empty QPS_TRUNK_DEBUG]} {
    puts "trunk_place: debug [$inst getName] placed $placed after [expr {$tried - $debug_tried}] sites, $tree_trials trees, [expr {[clock milliseconds] - $cell_start}] ms: [lrange [dict keys $causes] 0 2]"
  }
  if {!$placed} {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr failed_cells
    set cause [lindex [dict keys $causes] 0]
    foreach iterm $pins {
      set name [[$iterm getNet] getName]
      if {![dict exists $trunk_left $name]} {
        dict set trunk_left $name "[$inst getName] found no site: $cause"
      }
    }
  } else {
    lassign [$inst getLocation] new_x new_y
    set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
    if {$distance > 0} {
      incr moved
      incr displacement $distance
      set largest [expr {max($largest, $distance)}]
    } else {
      incr kept
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    $inst setPlacementStatus FIRM
  }
  foreach iterm $pins {
    dict incr to_place [[$iterm getNet] getName] -1
  }
}
puts [format "trunk_place: %d cells moved (mean %.2f um, largest %.2f um), %d kept their places, %d found no site, in %d s" \
  $moved [expr {$moved > 0 ? double($displacement) / $moved / $dbu : 0.0}] [expr {double($largest) / $dbu}] $kept $failed_cells [expr {[clock seconds] - $start}]]

# Nets of fixed pins alone, and nets whose last pin was fixed
foreach net $trunks {
  set name [$net getName]
  if {[dict exists $trunk_left $name] || [dict exists [dict get $trunk_plans $name] tree]} {
    continue
  }
  set plan [dict get $trunk_plans $name]
  set tree [find_tree [dict get $plan tops] [dict get $plan spine] $name]
  if {$tree == {}} {
    dict set trunk_left $name "no clear tree, blocked on $::blocker"
    continue
  }
  foreach box [lindex $tree 0] {
    add_shape {*}$box $name
  }
  dict set trunk_plans $name tree $tree
}

# Keep the plan of every net with one
# The wire is written ahead of the detailed route (trunk_preroute.tcl): a
# net that has wire already is left out of the global route, which then
# gives it neither guides nor parasitics, so the global route stage and its
# repairs would time the trunk without wire.
set planned {}
set stacks_planned 0
set length 0
foreach net $trunks {
  set name [$net getName]
  if {[dict exists $trunk_left $name]} {
    continue
  }
  set plan [dict get $trunk_plans $name]
  set stacks [lmap stack [dict get $plan stacks] {list [lindex $stack 0] {} [lindex $stack 2]}]
  lassign [dict get $plan tree] tree_boxes tree_cuts tree_wires tree_patches
  foreach wire $tree_wires {
    lassign $wire level x1 y1 x2 y2
    incr length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  odb::dbStringProperty_create $net trunk_wire [list $stacks [list {} $tree_cuts $tree_wires $tree_patches]]
  incr stacks_planned [llength $stacks]
  dict set planned $name $net
}
puts [format "trunk_place: %d of %d trunk nets planned as fixed wire, %d stacks and %.2f um on %s-%s" \
  [dict size $planned] [llength $trunks] $stacks_planned [expr {double($length) / $dbu}] [$lower getName] [$upper getName]]
foreach name [lsort [dict keys $trunk_left]] {
  puts "trunk_place: left to the router: $name ([dict get $trunk_left $name])"
}

# Keep the repairs off the planned trunk
set touched_cells {}
dict for {name net} $planned {
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && ![dict exists $touched_cells [$inst getName]]} {
      $inst setDoNotTouch 1
      dict set touched_cells [$inst getName] 1
    }
  }
}
puts "trunk_place: [dict size $planned] trunk nets and [dict size $touched_cells] trunk cells marked dont_touch"
