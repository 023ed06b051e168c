# Clock trunk rule on the top's clock feed alone

# Take the clock trunk rule off, except on the slices' clock feed
# With the trunk rule (double spacing) on its clock nets, the global router
# reported edges with a usage of about 200 against a capacity of 0 to 16
# along the clock nets near the slices' pin edges and the clock gates, and
# did not converge in 90 extra iterations; without it, the same database
# routed with no overflow after 3. The trunk nets keep the clock layers
# (M6 and M7) through the router's clock layer range.
#
# The nets that feed the hardened blocks' clock pins from the clock port
# keep the rule. Without it the router ran a signal wire on the next M7
# track beside the east column line for 66 um (route-8), the column's wire
# capacitance rose to 27.4 fF against 21.9 fF in the west, and the east
# slices were clocked 11 and 21 ps after the west ones. The feed is found
# from each block clock pin named in QPS_BLOCK_CLOCK_PINS, back through
# buffers and inverters to the port.
#
# The legs, the short nets from the last buffer to each block clock pin,
# lose the rule with the rest: with it, the global router did not converge
# on them in 120 extra iterations and dropped it there (GRT-0273, route-9),
# which took the stage from 12.8 to 32.8 minutes and left a trunk net
# elsewhere with a 74.65 um run on M4 and M5.
set feed {}
set legs {}
foreach entry $::env(QPS_BLOCK_CLOCK_PINS) {
  lassign [split $entry /] master_name pin_name
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] != $master_name} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm == "NULL"} {
      error "Block [$inst getName] has no pin $pin_name"
    }
    set net [$iterm getNet]
    if {$net != "NULL"} {
      dict set legs [$net getName] 1
    }
    while {$net != "NULL" && ![dict exists $feed [$net getName]]} {
      dict set feed [$net getName] 1
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver == "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
        break
      }
      set net NULL
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
          set net [$iterm getNet]
        }
      }
    }
  }
}
foreach name [dict keys $legs] {
  dict unset feed $name
}
if {[dict size $legs] == 0 || [dict size $feed] == 0} {
  error "No clock feed found for the hardened blocks ($::env(QPS_BLOCK_CLOCK_PINS)) beyond [dict size $legs] legs"
}
set cleared 0
set kept 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule != "NULL" && [$rule getName] == "clock_trunk"} {
    if {[dict exists $feed [$net getName]]} {
      incr kept
      continue
    }
    $net setNonDefaultRule NULL
    incr cleared
  }
}
if {$kept != [dict size $feed]} {
  error "Only $kept of the [dict size $feed] nets of the blocks' clock feed carry the clock trunk rule"
}
puts "Clock trunk rule taken off $cleared nets, the [dict size $legs] legs to the block clock pins among them ([join [lsort [dict keys $legs]] {, }]), kept on the blocks' clock feed: [join [lsort [dict keys $feed]] {, }]"

