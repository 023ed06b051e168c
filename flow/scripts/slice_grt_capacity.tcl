# Slice global route capacity

# Add the padding that every global route takes
source [file join [file dirname [info script]] padding.tcl]

# Derate M4 to M6 less in the slice's global route
# Every fifth M6 track is already an obstruction, and the slice's pins take
# M4 and M6 in the east band. With the flow's 25% derate on top, the global
# route left 38 edges over capacity there, 32 of them on M6, beside the
# input FIFO. The detailed router has routed this band without a violation.
set_global_routing_layer_adjustment M4-M6 0.15
