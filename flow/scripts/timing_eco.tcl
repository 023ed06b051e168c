# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
set script [info script]
set level $::env(DESIGN_NAME)
set modes {func shift}
set spef $::env(OBJECTS_DIR)/timing_eco.spef
set results $::env(OBJECTS_DIR)/timing_eco

# Set the margins in ps
set setup_margin 2.0
set hold_margin 2.0
if {[env_var_exists_and_non_empty QPS_ECO_SETUP_MARGIN]} {
  set setup_margin $::env(QPS_ECO_SETUP_MARGIN)
}
if {[env_var_exists_and_non_empty QPS_ECO_HOLD_MARGIN]} {
  set hold_margin $::env(QPS_ECO_HOLD_MARGIN)
}

# Load the routed database
proc load_routed {} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db {*}[hier_options] $::env(RESULTS_DIR)/5_2_route.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Read the parasitics ahead of the SDC, because its port budgets count
# from the routed clock arrival.
proc read_timing {sdc} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::spef
  }

  # Hold the clock gates' test enables at 0 ahead of the SDC. OpenSTA
  # passes no clock edge through a gate whose test enable is held at 1 (the
  # shift mode's scan_en), which leaves the gate's registers untimed and
  # moves the port budgets' reference register away from the mean.
  set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
  if {$gates != ""} {
    set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# Sum up the slack of one kind
proc summary {kind} {
  set worst {1e30 none}
  foreach path_end [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path_end endpoint]]]
    }
  }
  set failing 0
  set total 0.0
  foreach path_end [find_timing_paths -path_delay $kind -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    incr failing
    set total [expr {$total + [get_property $path_end slack]}]
  }
  return [list {*}$worst $failing $total]
}

# Extract in a session of its own
# extract_parasitics drops the detailed router's patches (the metal that it
# adds for minimum area and via enclosure) from the database in memory, so
# the parasitics come from a session that writes no database.
if {[env_var_equals QPS_ECO_ROLE extract]} {
  read_db $::env(RESULTS_DIR)/5_2_route.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}

# Time one mode at one corner
# The session writes its worst slacks and the hold endpoints below the
# margin for the repair session to read.
if {[env_var_equals QPS_ECO_ROLE report]} {
  load_routed
  read_timing constraints/$level.$::env(QPS_ECO_MODE).sdc
  set output [open $::env(QPS_ECO_REPORT) w]
  foreach kind {max min} {
    puts $output [list $kind {*}[summary $kind]]
  }
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1] {
    puts $output [list below [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
  }
  close $output
  exit
}

# Extract the database and time every mode at every corner
# A session holds one SDC, so each mode and corner is timed in a session of
# its own, all side by side.
proc time_modes {stage} {
  file mkdir $::results
  puts "Extracting the $stage database"
  set ::env(QPS_ECO_ROLE) extract
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads [thread_count] $::script \
    >& $::env(LOG_DIR)/5_2_timing_eco_${stage}_extract.log
  set corners $::env(CORNERS)
  set sessions {}
  foreach mode $::modes {
    foreach corner $corners {
      puts "Timing the $stage database in mode $mode at the $corner corner"
      set ::env(QPS_ECO_ROLE) report
      set ::env(QPS_ECO_MODE) $mode
      set ::env(CORNERS) $corner
      set ::env(QPS_ECO_REPORT) $::results/$stage.$mode.$corner.txt
      file delete $::env(QPS_ECO_REPORT)
      lappend sessions [open |[list $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 1 $::script \
        >& $::env(LOG_DIR)/5_2_timing_eco_${stage}_$mode.$corner.log] w]
    }
  }
  foreach session $sessions {
    close $session
  }
  set ::env(CORNERS) $corners
  unset ::env(QPS_ECO_ROLE) ::env(QPS_ECO_MODE) ::env(QPS_ECO_REPORT)

  # Collect the figures
  set found {}
  foreach mode $::modes {
    foreach corner $corners {
      set input [open $::results/$stage.$mode.$corner.txt]
      while {[gets $input line] >= 0} {
        set fields [lrange $line 1 end]
        switch [lindex $line 0] {
          max -
          min {
            dict set found $mode $corner [lindex $line 0] $fields
          }
          below {
            dict lappend found below [list $mode $corner {*}$fields]
          }
        }
      }
      close $input
      foreach kind {max min} {
        if {![dict exists $found $mode $corner $kind]} {
          error "the timing session of mode $mode at the $corner corner wrote no $kind figures"
        }
      }
    }
  }
  return $found
}

set start [clock seconds]
set before [time_modes input]

# Load the repair session
# It reads the functional SDC with the scan controls left free, as the
# flow's own repair does, so that the shift paths are repaired too.
load_routed
read_timing constraints/$level.func.sdc
source $::env(QPS_FLOW_DIR)/scripts/free_scan_controls.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
puts "Before the repair, in the repair session:"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# Find the worst slack through a pin or to an endpoint
proc worst_through {kind pin} {
  set ends [find_timing_paths -path_delay $kind -through $pin -group_path_count 1 -endpoint_path_count 1]
  if {$ends == ""} {
    return 1e30
  }
  return [get_property [lindex $ends 0] slack]
}
proc worst_to {kind pin {corners {}}} {
  if {$corners == {}} {
    set corners $::env(CORNERS)
  }
  set ends [find_timing_paths -path_delay $kind -to $pin -scenes $corners -group_path_count 1 -endpoint_path_count 1]
  if {$ends == ""} {
    return 1e30
  }
  return [get_property [lindex $ends 0] slack]
}

# Find an endpoint by name
proc find_endpoint {name} {
  set pin [get_pins -quiet $name]
  if {$pin == ""} {
    set pin [get_ports $name]
  }
  return $pin
}

# Count slew and capacitance violations
# Fanout is left out, because a cell change moves no fanout and OpenSTA's
# fanout count crashes in this session.
proc limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# List a path's data cells, endpoint first and launching register last
proc path_cells {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set cells {}
  set launch {}
  foreach point [lreverse [get_property $path_end points]] {
    set pin [get_property $point pin]
    if {[get_property $pin is_hierarchical] || [get_property $pin is_port] || [get_property $pin direction] != "output"} {
      continue
    }
    set inst [lindex [get_cells -of_objects $pin] 0]
    if {[string first "[get_full_name $inst]/" $start] != 0} {
      lappend cells [list [get_full_name $inst] [get_full_name $pin]]
    } else {
      set launch [list [get_full_name $inst] [get_full_name $pin]]
    }
  }
  if {$launch != {}} {
    lappend cells $launch
  }
  return $cells
}

# List the paths below a margin by name, because a cell change retires
# the timer's path objects.
proc failing_paths {kind margin} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $kind -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
    lappend found [list [get_full_name [get_property $path_end endpoint]] [path_cells $path_end]]
  }
  return $found
}

# Swap a cell's master
proc swap_master {inst target} {
  set from [get_property $inst ref_name]
  replace_cell $inst [lindex [get_lib_cells */$target] 0]
  return $from
}

# Step the threshold-voltage flavor, faster (-1) or slower (1)
set flavors {SL L R}
proc flavor_moves {master step} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavor]} {
    return {}
  }
  set index [expr {[lsearch -exact $::flavors $flavor] + $step}]
  if {$index < 0 || $index >= [llength $::flavors]} {
    return {}
  }
  set target $stem[lindex $::flavors $index]
  if {[get_lib_cells -quiet */$target] == ""} {
    return {}
  }
  return [list $target]
}

# List larger sizes (1), smallest first, or smaller sizes (-1), largest
# first, of the same function and flavor
proc other_sizes {master step} {
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavor]} {
    return {}
  }
  set cell [lindex [get_lib_cells */$master] 0]
  set library [get_name [get_property $cell library]]
  set area [get_property $cell area]
  set sizes {}
  foreach candidate [get_lib_cells $library/*_ASAP7_75t_$flavor] {
    set name [get_name $candidate]
    if {($step > 0 ? [get_property $candidate area] <= $area : [get_property $candidate area] >= $area)
        || ![sta::equiv_cells $cell $candidate]} {
      continue
    }
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred} {
      lappend sizes [list $name [get_property $candidate area]]
    }
  }
  set order [expr {$step > 0 ? "-increasing" : "-decreasing"}]
  return [lmap size [lsort -real $order -index 1 $sizes] {lindex $size 0}]
}

# Change cells along each path below the margin, from its end back to its
# start, until the endpoint meets the margin. A change stays only where it
# raises the endpoint's slack, keeps the other check through the cell at its
# margin or where it was, and breaks no slew or capacitance limit.
# Whether a cell is dont_touch or has a pin on a dont_touch net (a trunk
# net that the clock tree stage planned as fixed wire)
proc on_dont_touch {inst} {
  if {[$inst isDoNotTouch]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net isDoNotTouch]} {
      return 1
    }
  }
  return 0
}

proc repair_paths {label kind margin moves step} {
  set other [expr {$kind == "max" ? "min" : "max"}]
  set other_margin [expr {$kind == "max" ? $::hold_margin : $::setup_margin}]
  set changes 0
  for {set round 0} {$round < 10} {incr round} {
    set changed 0
    foreach path [failing_paths $kind $margin] {
      lassign $path endpoint_name cells
      set endpoint [find_endpoint $endpoint_name]
      foreach entry $cells {
        lassign $entry inst_name pin_name
        set inst [get_cells $inst_name]
        set pin [get_pins $pin_name]
        # The trunk cells stay as the clock tree stage fixed them
        if {[on_dont_touch [sta::sta_to_db_inst $inst]]} {
          continue
        }
        foreach target [$moves [get_property $inst ref_name] $step] {
          set slack [worst_to $kind $endpoint]
          if {$slack >= $margin} {
            break
          }
          set other_before [worst_through $other $pin]
          set violations [limit_violations]
          set from [swap_master $inst $target]
          if {[worst_to $kind $endpoint] <= $slack || [worst_through $other $pin] < min($other_before, $other_margin)
              || [limit_violations] > $violations} {
            swap_master $inst $from
            continue
          }
          puts "$label: $inst_name $from -> $target"
          incr changes
          incr changed
        }
      }
    }
    if {$changed == 0} {
      break
    }
  }
  return $changes
}

# Record every instance's master
proc instance_masters {} {
  set masters {}
  foreach inst [$::block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Note this session's hold slack at each corner at the endpoints that a
# mode finds below the margin
set initial_hold {}
if {[dict exists $before below]} {
  foreach entry [dict get $before below] {
    lassign $entry mode corner slack endpoint_name
    dict set initial_hold $endpoint_name $corner [worst_to min [find_endpoint $endpoint_name] $corner]
  }
}

# Move threshold-voltage flavors
# The flavors share one layout apart from the implant, so these moves need
# no routing and are made before the global router watches the netlist.
set vt_moves [repair_paths "Setup flavor" max $setup_margin flavor_moves -1]
incr vt_moves [repair_paths "Hold flavor" min $hold_margin flavor_moves 1]
puts "Threshold-voltage moves: $vt_moves"
set placed_masters [instance_masters]

# Watch the netlist for the incremental global route
source_step_tcl PRE GLOBAL_ROUTE
global_route -start_incremental

# Size cells up for setup
set setup_sizes [repair_paths "Setup size" max $setup_margin other_sizes 1]
puts "Cells sized up for setup: $setup_sizes"

# Size cells down for hold
set hold_sizes [repair_paths "Hold size" min $hold_margin other_sizes -1]
puts "Cells sized down for hold: $hold_sizes"

# Size up the drivers of nets over their slew limit
# A long net can break the limit once routed where the global route's
# estimate met it with margin, and a faster flavor alone may not be enough.
# The timer names pins without escapes, while the database escapes the
# brackets of generated instance names, so both spellings are tried.
proc slew_driver_pins {} {
  tee -variable report {report_check_types -max_slew -violators}
  set drivers {}
  foreach line [split $report \n] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set iterm [$::block findITerm $name]
    if {$iterm == "NULL"} {
      set iterm [$::block findITerm [string map {[ \\[ ] \\]} $name]]
    }
    if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
      puts "Slew size: no driver found for $name"
      continue
    }
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set inst [$candidate getInst]
        dict set drivers [$inst getName] [$inst getName]/[[$candidate getMTerm] getName]
      }
    }
  }
  return $drivers
}

set slew_sizes 0
dict for {inst_name pin_name} [slew_driver_pins] {
  set inst [get_cells $inst_name]
  set pin [get_pins $pin_name]
  if {[on_dont_touch [sta::sta_to_db_inst $inst]]} {
    continue
  }
  set master [get_property $inst ref_name]
  foreach target [concat [flavor_moves $master -1] [other_sizes $master 1]] {
    set violations [limit_violations]
    set hold_before [worst_through min $pin]
    set setup_before [worst_through max $pin]
    set from [swap_master $inst $target]
    if {[limit_violations] >= $violations || [worst_through min $pin] < min($hold_before, $hold_margin)
        || [worst_through max $pin] < min($setup_before, $setup_margin)} {
      swap_master $inst $from
      continue
    }
    puts "Slew size: $inst_name $from -> $target, pins over their limits $violations -> [limit_violations]"
    incr slew_sizes
    if {[limit_violations] == 0} {
      break
    }
  }
}
puts "Drivers changed for slew: $slew_sizes"

# Insert hold buffers
log_cmd repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose

# Read the extracted parasitics again
# Where repair_timing undoes a trial buffer, it leaves the global router's
# estimate on the net, which can be twice the extracted wire and hides a
# miss from the checks below. The nets it rebuilt keep only their pin
# capacitance or their old wire, which errs towards hold misses.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Find the endpoints left below the margin, with the slack that each
# should reach here at each corner. A mode's miss counts as mended by what
# this session's own slack to that endpoint has gained at the same corner.
set targets {}
foreach corner $::env(CORNERS) {
  foreach path_end [find_timing_paths -path_delay min -scenes $corner -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1] {
    dict set targets [get_full_name [get_property $path_end endpoint]] $corner $hold_margin
  }
}
if {[dict exists $before below]} {
  foreach entry [dict get $before below] {
    lassign $entry mode corner slack endpoint_name
    set now [worst_to min [find_endpoint $endpoint_name] $corner]
    set initial [dict get $initial_hold $endpoint_name $corner]
    if {$now > 1e29 || $initial > 1e29} {
      continue
    }
    set target [expr {$initial + $hold_margin - $slack}]
    if {$target > $now && (![dict exists $targets $endpoint_name $corner] || [dict get $targets $endpoint_name $corner] < $target)} {
      dict set targets $endpoint_name $corner $target
    }
  }
}

# Put delay cells ahead of those endpoints
# HB1xp67 to HB4xp67 are barred by the platform's pattern for the xp cells,
# so the slowest buffer stands in for a delay cell.
set delay_cell BUFx2_ASAP7_75t_R
if {[env_var_exists_and_non_empty QPS_ECO_DELAY_CELL]} {
  set delay_cell $::env(QPS_ECO_DELAY_CELL)
}
proc short_of_target {endpoint corners} {
  dict for {corner target} $corners {
    if {[worst_to min $endpoint $corner] < $target} {
      return 1
    }
  }
  return 0
}
set delay_cells 0
dict for {endpoint_name corners} $targets {
  set endpoint [find_endpoint $endpoint_name]
  if {[get_property $endpoint is_port]} {
    puts "Hold at port $endpoint_name stays below the margin, because a port gets no delay cell"
    continue
  }
  for {set count 0} {$count < 3 && [short_of_target $endpoint $corners]} {incr count} {
    set setup_before [worst_through max $endpoint]
    set name eco_hold_$delay_cells
    set buffer [insert_buffer -buffer_cell $delay_cell -load_pins [list $endpoint] -buffer_name $name -net_name ${name}_net]
    if {[worst_through max $endpoint] < min($setup_before, $setup_margin)} {
      remove_buffers $buffer
      break
    }
    puts "Delay cell [get_full_name $buffer] ahead of $endpoint_name"
    incr delay_cells
  }
}
puts "Delay cells: $delay_cells"

# Find the resized and new cells
set changed {}
dict for {name master} [instance_masters] {
  if {![dict exists $placed_masters $name] || [dict get $placed_masters $name] != $master} {
    dict set changed $name $master
  }
}
puts "Resized or new cells: [dict size $changed]"

# Count the router's violations in its report
# A Recheck marker names an area that the router had not checked again when
# it stopped, not a broken rule, so it is counted apart.
proc router_violations {report} {
  if {![file exists $report]} {
    return {unknown unknown}
  }
  set input [open $report]
  set text [read $input]
  close $input
  set all [regexp -all -line {^violation type:} $text]
  set recheck [regexp -all -line {^violation type: Recheck$} $text]
  return [list [expr {$all - $recheck}] $recheck]
}
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
set input_violations [router_violations $drc_report]

# Find the signal nets left without wires
# The undo of a trial buffer in repair_timing also takes the wires off the
# net, so such nets are routed again with the nets of the changed cells.
set unwired {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] == "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set unwired [$net getName] $net
  }
}
puts "Nets left without wires: [dict size $unwired]"

# Legalize the resized and new cells with every other cell locked, and
# route their nets again, where there are any
set touched $unwired
set route_violations $input_violations
if {[dict size $changed] > 0 || [dict size $unwired] > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] == "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Take the wires off every net of those cells
  foreach name [dict keys $changed] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  # A trunk net keeps the fixed wire of the clock tree stage: the stock
  # router would take it off the clock layers
  dict for {name net} $touched {
    if {[$net isDoNotTouch]} {
      error "The timing ECO would route the dont_touch net $name again"
    }
  }
  set wired 0
  dict for {name net} $touched {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr wired
    }
  }
  puts "Nets to route again: [dict size $touched], $wired of them still wired"
  log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_timing_eco.rpt

  # Route the touched nets in detail, with the flow's settings
  set arguments {}
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  lappend arguments -output_drc $drc_report -verbose 1

  # The router can stop with DRT-1231 (a pin without an access point) on a
  # net that the ECO did not touch. Take that net's wires off as well and
  # route again.
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -variable route_log [list log_cmd detailed_route {*}$arguments]} message]} {
      break
    }
    set stuck {}
    foreach line [split $route_log \n] {
      if {![string match *DRT-1231* $line]} {
        continue
      }
      foreach word [regexp -all -inline {[^\s()'",]+} $line] {
        set iterm [$block findITerm $word]
        if {$iterm != "NULL" && [$iterm getNet] != "NULL"} {
          dict set stuck [[$iterm getNet] getName] [$iterm getNet]
        }
        set net [$block findNet $word]
        if {$net != "NULL"} {
          dict set stuck [$net getName] $net
        }
      }
    }
    if {$attempt >= 3 || [dict size $stuck] == 0} {
      error "detailed routing failed: $message"
    }
    dict for {name net} $stuck {
      if {[$net isDoNotTouch]} {
        error "detailed routing failed on the dont_touch net $name: $message"
      }
      puts "DRT-1231 on net $name: its wires are taken off"
      if {[$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }

  # Repair antennas once, as the flow's routing does
  if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
    if {[repair_antennas]} {
      log_cmd detailed_route {*}$arguments
    }
  }
  set route_violations [router_violations $drc_report]
  check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_timing_eco.log
}
if {![design_is_routed]} {
  error "the ECO left unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

# Time the routed result
set after [time_modes routed]
puts ""
puts "Timing ECO of $level in [expr {[clock seconds] - $start}] s: $vt_moves threshold-voltage moves,\
  [dict size $changed] resized or new cells, [dict size $touched] nets routed again"
puts "Router violations: [lindex $input_violations 0] in the input ([lindex $input_violations 1] areas left to recheck),\
  [lindex $route_violations 0] after the ECO ([lindex $route_violations 1] left to recheck)"
if {[string is integer [lindex $input_violations 0]] && [lindex $route_violations 0] > [lindex $input_violations 0]} {
  puts "The ECO leaves [expr {[lindex $route_violations 0] - [lindex $input_violations 0]}] router violations more than its input had"
}
puts [format "%-6s %-7s %12s %12s %12s %12s %16s" mode corner "setup input" "setup ECO" "hold input" "hold ECO" "misses input/ECO"]
foreach mode $modes {
  foreach corner $::env(CORNERS) {
    set row {}
    foreach kind {max min} {
      lappend row [lindex [dict get $before $mode $corner $kind] 0] [lindex [dict get $after $mode $corner $kind] 0]
    }
    set misses_before [expr {[lindex [dict get $before $mode $corner max] 2] + [lindex [dict get $before $mode $corner min] 2]}]
    set misses_after [expr {[lindex [dict get $after $mode $corner max] 2] + [lindex [dict get $after $mode $corner min] 2]}]
    puts [format "%-6s %-7s %12.2f %12.2f %12.2f %12.2f %16s" $mode $corner {*}$row $misses_before/$misses_after]
  }
}
foreach mode $modes {
  foreach corner $::env(CORNERS) {
    foreach kind {max min} {
      lassign [dict get $after $mode $corner $kind] slack endpoint failing total
      puts "After the ECO, $mode $corner [expr {$kind == "max" ? "setup" : "hold"}]: worst $slack ps at $endpoint,\
        $failing misses, total [format %.2f $total] ps"
    }
  }
}
