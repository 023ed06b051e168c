# Keep the clock trunks' route guides on the clock layers
#
# The global router gives non-leaf clock nets the clock layer range
# (routing_layers.tcl), yet at the top it left some of their runs below it:
# in the build of d598951 ten trunk nets had 72 um of guide on M2 to M5
# beyond their pins' own gcells (38 um of it in one net rerouted after
# timing repair, and a 16.5 um M5 run beside the config SRAM), and in
# route-9 one net took a 74.65 um run on M4 and M5 from its guides. The
# detailed router follows the guides, so those runs stay off the trunk
# layers.
#
# Before detailed routing, every guide of a trunk net that is a wire (a
# guide on one layer, longer than one gcell) below the clock layers moves to
# the clock layer of the same direction. Where another guide of the net
# overlaps it (a pin's via stack, or the next run of the net), a via stack
# of gcell guides joins the two layers. A low wire that no other guide of
# its net overlaps stays where it is and is named in the log; the routed
# checks count whatever wire it leaves. A trunk net is a clock net whose
# sinks are all buffers, inverters or a hardened block's clock pin, as the
# routed checks count them (scripts/check_routed.tcl).

# Write the trunk nets' planned wire, in the trunk build trial
if {[env_var_exists_and_non_empty QPS_TRUNK_BUILD]} {
  source [file join [file dirname [info script]] trunk_preroute.tcl]
}

proc trunk_guides_apply {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set low [[$tech findLayer $::env(MIN_CLK_ROUTING_LAYER)] getRoutingLevel]
  set high [[$tech findLayer $::env(MAX_CLK_ROUTING_LAYER)] getRoutingLevel]
  set block_masters {}
  if {[info exists ::env(QPS_BLOCK_CLOCK_PINS)]} {
    foreach entry $::env(QPS_BLOCK_CLOCK_PINS) {
      lappend block_masters [lindex [split $entry /] 0]
    }
  }

  # The clock layer of each direction
  set target {}
  for {set level $low} {$level <= $high} {incr level} {
    set layer [$tech findRoutingLayer $level]
    if {![dict exists $target [$layer getDirection]]} {
      dict set target [$layer getDirection] $level
    }
  }
  if {![dict exists $target HORIZONTAL] || ![dict exists $target VERTICAL]} {
    error "The clock layers $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER) lack a direction"
  }

  set trunks 0
  set moved_nets {}
  set moved 0
  set moved_length 0
  set stacks 0
  set unjoined {}
  foreach net [$block getNets] {
    if {[$net getSigType] != "CLOCK" || [$net isSpecial]} {
      continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] && [lsearch -exact $block_masters [$master getName]] >= 0} {
        continue
      }
      if {[$iterm isInputSignal] && ![string match {BUF*} [$master getName]] && ![string match {INV*} [$master getName]]} {
        set leaf 1
        break
      }
    }
    if {$leaf} {
      continue
    }
    incr trunks
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
      error "Trunk net [$net getName] has no route guides"
    }

    # The guides as {level via_level xMin yMin xMax yMax}, and the wires
    # below the clock layers
    set all {}
    set low_wires {}
    foreach guide $guides {
      set box [$guide getBox]
      set level [[$guide getLayer] getRoutingLevel]
      set via_layer [$guide getViaLayer]
      set via_level [expr {$via_layer == "NULL" ? $level : [$via_layer getRoutingLevel]}]
      set entry [list $level $via_level [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend all $entry
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      set gcell [expr {min($width, $height)}]
      if {$level < $low && $via_level == $level && max($width, $height) > $gcell} {
        lappend low_wires [list $guide $entry]
      }
    }
    if {[llength $low_wires] == 0} {
      continue
    }
    lappend moved_nets [$net getName]

    # Move each low wire to its direction's clock layer, with via stacks
    # where other guides of the net overlap it
    set new {}
    foreach item $low_wires {
      lassign $item guide entry
      lassign $entry level via_level x0 y0 x1 y1
      set direction [[$tech findRoutingLayer $level] getDirection]
      set to [dict get $target $direction]
      set joined 0
      foreach other $all {
        if {$other == $entry} {
          continue
        }
        lassign $other other_level other_via ox0 oy0 ox1 oy1
        set ix0 [expr {max($x0, $ox0)}]
        set iy0 [expr {max($y0, $oy0)}]
        set ix1 [expr {min($x1, $ox1)}]
        set iy1 [expr {min($y1, $oy1)}]
        if {$ix0 >= $ix1 || $iy0 >= $iy1} {
          continue
        }
        # Guides that reach this layer from below or above join here
        if {$other_via < $level - 1 && $other_level < $level - 1} {
          continue
        }
        set joined 1
        set from [expr {min($level, $other_level)}]
        set upto [expr {max($to, $other_via)}]
        for {set stack $from} {$stack < $upto} {incr stack} {
          lappend new [list $stack [expr {$stack + 1}] $ix0 $iy0 $ix1 $iy1]
        }
      }
      if {!$joined} {
        lappend unjoined "[$net getName] ([[$tech findRoutingLayer $level] getName])"
        continue
      }
      odb::dbGuide_destroy $guide
      lappend new [list $to $to $x0 $y0 $x1 $y1]
      incr moved
      set moved_length [expr {$moved_length + max($x1 - $x0, $y1 - $y0)}]
    }
    set new [lsort -unique $new]
    foreach entry $new {
      lassign $entry level via_level x0 y0 x1 y1
      if {$via_level != $level} {
        incr stacks
      }
      odb::dbGuide_create $net [$tech findRoutingLayer $level] [$tech findRoutingLayer $via_level] [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
  }
  if {$trunks == 0} {
    error "No trunk net found among the clock nets"
  }
  puts "Trunk guides: $moved wire guides ([format %.2f [ord::dbu_to_microns $moved_length]] um) of [llength $moved_nets] of $trunks trunk nets moved to $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER), $stacks via-stack guides added, [llength $unjoined] left where no other guide of their net overlaps them[expr {[llength $unjoined] ? ": [join $unjoined {, }]" : ""}]"
  foreach name [lrange $moved_nets 0 9] {
    puts "  moved: $name"
  }
}

trunk_guides_apply
