# Clock-tree paths of the top's timing view

# Set the clock-tree paths of one corner's view (VIEW_CORNER) to the
# measured insertion. write_timing_model gives the top's clk_core a maximum
# below its minimum (184.52 against 385.99 ps at the slow corner,
# top-route-6). The minimum and maximum become the earliest and latest clock
# latency over the top's registers and SRAMs, and over each slice's clock pin
# plus the slice view's own clock-tree path.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(OBJECTS_DIR)/views.sdc
set_propagated_clock [all_clocks]
set corner $::env(VIEW_CORNER)

# Time without derates, as the view's other tables are
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Read a Liberty pin's clock-tree paths
# The result maps min_rise, min_fall, max_rise and max_fall to ps.
proc view_tree_paths {file pin_name} {
  set source [open $file]
  set text [read $source]
  close $source
  set paths {}
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    error "No pin $pin_name in $file"
  }
  set text [string range $text $start end]
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path;" $text]
    if {$at < 0} {
      error "No ${kind}_clock_tree_path on $pin_name in $file"
    }
    set group [string range $text $at [expr {$at + 400}]]
    foreach edge {rise fall} {
      set pattern [format {cell_%s\(scalar\) \{\s*values\("([-0-9.e]+)"\)} $edge]
      if {![regexp $pattern $group -> value]} {
        error "Cannot read the $kind $edge clock-tree path of $pin_name in $file"
      }
      dict set paths ${kind}_$edge $value
    }
  }
  return $paths
}

# Collect the clock latency at the sinks of each clock
# The clocks have the default waveform, so a falling edge starts half a
# period after the rising one.
set arrivals {}
set sinks {}
foreach inst [get_cells -hierarchical *] {
  set master [get_property $inst ref_name]
  if {$master == "qps_slice"} {
    set pin_names {clk_core}
  } elseif {[string match fakeram* $master]} {
    set pin_names {clk}
  } elseif {[regexp {^(DFF|SDF)} $master]} {
    set pin_names {CLK}
  } else {
    continue
  }
  foreach pin_name $pin_names {
    set pin [get_pins -quiet [get_full_name $inst]/$pin_name]
    if {$pin == ""} {
      continue
    }
    set extra {min_rise 0 min_fall 0 max_rise 0 max_fall 0}
    if {$master == "qps_slice"} {
      set extra [view_tree_paths $::env(SLICE_VIEWS)/qps_slice_$corner.lib $pin_name]
    }
    foreach clock [get_property $pin clocks] {
      set name [get_full_name $clock]
      set edge_time [dict create rise 0.0 fall [expr {[get_property $clock period] / 2.0}]]
      foreach kind {min max} {
        foreach edge {rise fall} {
          set arrival [get_property $pin arrival_${kind}_$edge]
          if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
            error "No $kind $edge arrival at [get_full_name $pin]"
          }
          set latency [expr {$arrival - [dict get $edge_time $edge] + [dict get $extra ${kind}_$edge]}]
          dict lappend arrivals $name,${kind}_$edge $latency
        }
      }
      dict incr sinks $name
    }
  }
}

# Rewrite the clock-tree path tables of the view
set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
set source [open $view]
set lines [split [read $source] "\n"]
close $source
set pin ""
set kind ""
set edge ""
set changed 0
set result {}
foreach line $lines {
  if {[regexp {^\s*pin\("(.+)"\)} $line -> pin]} {
    set kind ""
  } elseif {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> kind]} {
  } elseif {$kind != "" && [regexp {^\s*cell_(rise|fall)\(scalar\)} $line -> edge]} {
  } elseif {$kind != "" && $edge != "" && [regexp {^(\s*values\(")[-0-9.e]+("\);\s*)$} $line -> head tail]} {
    if {![dict exists $arrivals $pin,${kind}_$edge]} {
      error "The view gives $pin a clock-tree path, and no sink of clock $pin was found"
    }
    set values [dict get $arrivals $pin,${kind}_$edge]
    set value [expr {$kind == "min" ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}]
    set line [format "%s%.5f%s" $head $value $tail]
    set edge ""
    incr changed
  }
  lappend result $line
}
if {$changed == 0} {
  error "No clock-tree path found in $view"
}
set target [open $view w]
puts -nonewline $target [join $result "\n"]
close $target
dict for {name count} $sinks {
  puts [format "Clock %s at the %s corner: %d sinks, rise %.1f to %.1f ps, fall %.1f to %.1f ps" $name $corner $count \
    [tcl::mathfunc::min {*}[dict get $arrivals $name,min_rise]] [tcl::mathfunc::max {*}[dict get $arrivals $name,max_rise]] \
    [tcl::mathfunc::min {*}[dict get $arrivals $name,min_fall]] [tcl::mathfunc::max {*}[dict get $arrivals $name,max_fall]]]
}
puts "Set $changed clock-tree path tables in $view"
