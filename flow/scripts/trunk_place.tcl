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
# Each stack starts where the detailed router will find an access point:
# on the tracks of M1 and M2 where the pin has such points (trunk_wire.tcl,
# terminal). The planned nets are marked dont_touch, so that no repair
# buffers them and the fixed wire is never routed again; their cells stay
# FIRM, and the timing ECO leaves every cell on a dont_touch net alone.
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

# Whether one of a pin's points, where its cell stands now, lies within
# reach of a track of the lower trunk layer
proc pin_reaches_track {iterm track reach} {
  set access [terminal $iterm]
  if {$access == {}} {
    return 0
  }
  foreach point [lindex $access 1] {
    lassign $point x y
    set across [expr {$::lower_vertical ? $x : $y}]
    if {abs($across - $track) <= $reach} {
      return 1
    }
  }
  return 0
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
  # On the aligned pass only the sites where one of the pin's points lies
  # within reach of the track count towards the site limit, so that the
  # limit is not spent on sites that cannot put the stack on the track: a
  # stack moves across the lower trunk layer by up to half a pitch at each
  # layer that runs its way.
  set aligned_reach 0
  for {set metal 3} {$metal <= $lower_level} {incr metal} {
    if {$rule(vertical,$metal) == $lower_vertical} {
      incr aligned_reach [expr {[[layer_at $metal] getPitch] / 2}]
    }
  }
  # The aligned pass searches its window round the place that puts the pin
  # on the track, not round the cell's own place: a clock gate's output
  # stood up to 2.8 um from its buffer's input, past the window's 30 sites
  # (10 of the 17 gate nets left in slice trial F had no aligned site in it)
  set aligned_sites 0
  set aligned_rows 0
  if {$aligned != {}} {
    set access [terminal [lindex $aligned 0]]
    if {$access != {}} {
      set nearest {}
      foreach point [lindex $access 1] {
        set across [expr {$lower_vertical ? [lindex $point 0] : [lindex $point 1]}]
        set offset [expr {[lindex $aligned 1] - $across}]
        if {$nearest == {} || abs($offset) < abs($nearest)} {
          set nearest $offset
        }
      }
      if {$lower_vertical} {
        set aligned_sites [expr {int(round(double($nearest) / $site_width))}]
      } else {
        set aligned_rows [expr {int(round(double($nearest) / $row_height))}]
      }
    }
  }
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
    if {$pass == "aligned"} {
      incr rows $aligned_rows
      incr sites $aligned_sites
    }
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
    if {$pass == "aligned" && ![pin_reaches_track [lindex $aligned 0] [lindex $aligned 1] $aligned_reach]} {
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
    # A site stays free on each side of a placed trunk cell for the cells
    # placed after it: two trunk cells side by side put one's input beside
    # the other's output, and the stack on the input met the access pad of
    # the neighbour's output in the pre-route (slice trial I, the one net
    # left to the router)
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [expr {[$box xMin] - $site_width}] [expr {[$box xMax] + $site_width}]]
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
# The planned nets are marked dont_touch, so that no repair buffers them or
# routes them again. Their cells stay free: a clock gate's enable and test
# pins are ordinary nets that the repairs may buffer (a dont_touch gate
# stopped the top's repair_design, RSZ-3006). The cells stand FIRM, so the
# legalizer leaves them, and the timing ECO leaves every cell on a
# dont_touch net alone. A repair that changed a trunk cell anyway leaves a
# plan that misses a pin, which the pre-route finds and lists.
dict for {name net} $planned {
  $net setDoNotTouch 1
}
puts "trunk_place: [dict size $planned] trunk nets marked dont_touch"
