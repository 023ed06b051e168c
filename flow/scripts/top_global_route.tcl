# Top global route preparation

source [file join [file dirname [info script]] padding.tcl]

# Take the clock trunk rule off
# With the trunk rule (double spacing) on its clock nets, the global router
# reported edges with a usage of about 200 against a capacity of 0 to 16
# along the clock nets near the slices' pin edges and the clock gates, and
# did not converge in 90 extra iterations; without it, the same database
# routed with no overflow after 3. The trunk nets keep the clock layers
# (M6 and M7) through the router's clock layer range.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule != "NULL" && [$rule getName] == "clock_trunk"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "Clock trunk rule taken off $cleared nets"

# Keep the clock layers at full capacity
# The trunks have one layer in each direction, M6 and M7, which carry
# little else at the top (2% of M7 and 11% of M6 in use in top-route-6).
# Where the 25% derating leaves an edge no capacity on that layer, the
# router moves the rest of the trunk net down to M5 and M4.
set_global_routing_layer_adjustment $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER) 0
