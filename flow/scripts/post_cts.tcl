# Constraints and repair after the clock tree

# Read the SDC again now that the tree is built, so that port budgets count
# from the measured mean register clock arrival. SDC_FILE is gone by this
# stage, so the flow passes the path as QPS_SDC_FILE.
set ::clock_tree_built 1
read_sdc $::env(QPS_SDC_FILE)
source [file join [file dirname [info script]] free_scan_controls.tcl]

# Clock trunk rules
source [file join [file dirname [info script]] clock_trunk.tcl]

# Repair setup and hold, then legalize with padding
estimate_parasitics -placement
repair_timing_helper
source [file join [file dirname [info script]] padding.tcl]
detailed_placement
global_connect
