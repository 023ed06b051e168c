# Constraints and repair after the clock tree

# Move registers that the builder left on a branch net to the leaf level
source [file join [file dirname [info script]] clock_sink_level.tcl]

# Read the SDC again now that the tree is built, so that port budgets count
# from the measured mean register clock arrival. SDC_FILE is gone by this
# stage, so the flow passes the path as QPS_SDC_FILE.
set ::clock_tree_built 1
read_sdc $::env(QPS_SDC_FILE)
source [file join [file dirname [info script]] free_scan_controls.tcl]

# Hang the SRAMs on the register tree
source [file join [file dirname [info script]] clock_sram_hookup.tcl]

# Hang the hardened blocks on the trunk
if {[llength $::block_clock_pins] > 0} {
  source [file join [file dirname [info script]] clock_block_hookup.tcl]
}

# Balance the gated branches against the free registers, where the level
# asks for it (QPS_BALANCE_CLOCK names the clock)
if {[env_var_exists_and_non_empty QPS_BALANCE_CLOCK]} {
  source [file join [file dirname [info script]] clock_balance.tcl]
}

# Small gated trees as leaves, their delay made by the gate's tap, in the
# trunk build trial alone (QPS_TRUNK_BUILD)
if {[env_var_exists_and_non_empty QPS_TRUNK_BUILD]} {
  source [file join [file dirname [info script]] clock_gate_taps.tcl]
}

# Clock trunk rules
source [file join [file dirname [info script]] clock_trunk.tcl]

# Place the trunk cells for the clock trunk rule and plan the trunk nets'
# fixed wire, in the trunk build trial alone (QPS_TRUNK_BUILD). Its
# placement needs each net's final rule, so at the top the rule comes off
# all but the slices' clock feed here, ahead of the global route.
if {[env_var_exists_and_non_empty QPS_TRUNK_BUILD]} {
  if {[llength $::block_clock_pins] > 0} {
    source [file join [file dirname [info script]] clock_trunk_feed.tcl]
  }
  source [file join [file dirname [info script]] trunk_place.tcl]
}

# Report the tree before repair
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

# Repair setup and hold, then legalize with padding
# A level whose hold repair needs more than the resizer's default share of
# buffers (20% of the instances) raises it by QPS_MAX_BUFFER_PERCENT.
set repair_arguments {}
if {[env_var_exists_and_non_empty QPS_MAX_BUFFER_PERCENT]} {
  lappend repair_arguments -max_buffer_percent $::env(QPS_MAX_BUFFER_PERCENT)
}
repair_timing_helper {*}$repair_arguments
source [file join [file dirname [info script]] padding.tcl]
detailed_placement
global_connect
