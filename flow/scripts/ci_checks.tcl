# Flow gate checks

# Read the placed database with every corner's libraries, then the committed
# constraints of one mode, and count what the gate forbids. CHECK_DAMAGE may
# name a script that edits the design first, to show that the gate fails.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) != ""} {
  puts "Applying $::env(CHECK_DAMAGE)"
  source $::env(CHECK_DAMAGE)
}
set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# Constraints that match nothing
# OpenSTA only warns when a name matches nothing, so every warning while the
# SDC is read fails the gate.
puts "Checking $::env(CHECK_SDC)"
utl::teeStringBegin
set read_error [catch {read_sdc $::env(CHECK_SDC)} message]
set sdc_log [utl::teeStringEnd]
if {$read_error} {
  fail "SDC does not read: $message"
}
foreach line [split $sdc_log "\n"] {
  if {[string match {*WARNING STA*} $line] || [string match {*ERROR*} $line]} {
    fail "SDC: $line"
  }
}

# Unconstrained endpoints and unclocked registers
# OpenSTA passes no clock edge through a clock gate whose test enable is held
# at 1, so in shift mode the registers behind the gates look unclocked. Judge
# endpoints in the functional mode only (CHECK_ENDPOINTS), where scan is off.
if {$::env(CHECK_ENDPOINTS)} {
  set setup_problems [sta::check_timing_cmd 0 0 0 1 1 0 0]
  foreach problem $setup_problems {
    fail "[lindex $problem 0] [lrange $problem 1 10]"
  }
  puts "Timing setup checked: [llength $setup_problems] problems"
}

# Macro placement
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni $::env(CHECK_MACRO_ORIENTATIONS)} {
    fail "macro $name is placed [$inst getOrient]"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set a [[lindex $macros $first] getBBox]
    set b [[lindex $macros $second] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
    }
  }
}
puts "Macros checked: [llength $macros]"

# Supply pins
# Every supply pin must sit on its supply net, and the grid must reach every
# fixed instance. Cells that global placement left off the rows are judged
# after legalization.
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net == "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    } elseif {[$net getSigType] != $type} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
    }
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net == "NULL" || [llength [$net getBTerms]] == 0} {
    fail "supply net $net_name has no block pin"
    continue
  }
  set grid_arguments [expr {$::env(CHECK_STAGE) in {3_3_place_gp} ? "-floorplanning" : ""}]
  if {[catch {check_power_grid {*}$grid_arguments -net $net_name} message]} {
    fail "power grid of $net_name: $message"
  }
}
puts "Supply pins checked: $supply_pins"

if {$failures} {
  utl::error FLW 910 "Flow gate failed with $failures findings."
}
puts "Flow gate passed"
