# Slice abstract from the placed slice

# Write the slice's LEF and one corner's timing view (ABSTRACT_CORNER) from
# the placed database. Run one session a corner, because with several
# corners loaded the fast view takes the slow clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# Read the functional SDC without its port drivers
# A driving cell on clk_core would enter every arc of the view (about 25 ps),
# and the top applies its own drivers.
set source [open $::env(QPS_SDC_FILE)]
set constraints [read $source]
close $source
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
set copy $::env(OBJECTS_DIR)/abstract.sdc
set target [open $copy w]
puts $target $constraints
close $target
read_sdc $copy
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Keep the clock ideal up to the registers
# The placed slice has no tree yet, and its bare clock nets would give the
# view a clock path of 1 to 3 ns. Like the top at this stage, the view then
# has an ideal clock with no insertion delay.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_ideal_network [get_ports clk_core]
set_ideal_network [get_pins -of_objects $clock_gates -filter "direction == output"]
set_clock_latency -source 0 [get_clocks clk_core]

# Write the views
# They go beside the results, so that the routed slice's views never mix
# with these.
set corner $::env(ABSTRACT_CORNER)
set views [file join [file dirname $::env(RESULTS_DIR)] placed]
file mkdir $views
set view $views/qps_slice_$corner.lib
write_timing_model -scene $corner $view

# Drop the clock tree path groups of clk_core
# The model writer still traces the bare gated clock nets for them (up to
# 1.5 ns), and the top would take that as the slice's insertion delay.
set source [open $view]
set lines [split [read $source] "\n"]
close $source
set kept {}
set group {}
foreach line $lines {
  set depth [expr {[string length $line] - [string length [string trimleft $line]]}]
  if {[llength $group] == 0 && [string trim $line] ne "timing() \{"} {
    lappend kept $line
    continue
  }
  if {[llength $group] == 0} {
    set group_depth $depth
  }
  lappend group $line
  if {[string trim $line] eq "\}" && $depth == $group_depth} {
    if {![string match {*clock_tree_path*} [join $group]]} {
      lappend kept {*}$group
    }
    set group {}
  }
}

# Limit the input slew
# Every ASAP7 cell input carries a 320 ps limit, and write_timing_model
# writes none. Without it the top's placement leaves slow edges at the
# slice's inputs, for the routed views' limit to fail at global route.
set slew_limit 320
set pin ""
set limited {}
set inputs 0
foreach line $kept {
  lappend limited $line
  if {[regexp {^\s*bus\(} $line]} {
    set pin ""
  } elseif {[regexp {^\s*pin\("(.+)"\)} $line -> pin]} {
  } elseif {$pin != "" && [regexp {^(\s*)direction : input;} $line -> indent]} {
    lappend limited "${indent}max_transition : $slew_limit;"
    incr inputs
  }
}
set target [open $view w]
puts -nonewline $target [join $limited "\n"]
close $target
write_abstract_lef -bloat_occupied_layers $views/qps_slice.lef
puts "Wrote the $corner view, with $inputs inputs limited to $slew_limit ps, and the LEF of the placed slice"
