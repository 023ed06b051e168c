# Top global route preparation

source [file join [file dirname [info script]] padding.tcl]

# Take the clock trunk rule off, except on the slices' clock feed
source [file join [file dirname [info script]] clock_trunk_feed.tcl]

# Keep the clock layers at full capacity
# The trunks have one layer in each direction, M6 and M7, which carry
# little else at the top (2% of M7 and 11% of M6 in use in top-route-6).
# Where the 25% derating leaves an edge no capacity on that layer, the
# router moves the rest of the trunk net down to M5 and M4.
set_global_routing_layer_adjustment $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER) 0
