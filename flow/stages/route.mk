# Routing settings

export FASTROUTE_TCL = $(QPS_FLOW_DIR)/scripts/routing_layers.tcl
export PRE_GLOBAL_ROUTE_TCL = $(QPS_FLOW_DIR)/scripts/padding.tcl

# Detailed routing runs to convergence. The SRAMs' pins sit on the routing
# tracks from macro placement on (sram_tracks.tcl). One post-route antenna
# repair round at most.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1

# In the trunk build trial, the trunk nets' planned wire is written ahead of
# the detailed route (flow/scripts/trunk_preroute.tcl). The top's hook runs
# it first (flow/scripts/trunk_guides.tcl).
ifneq ($(QPS_TRUNK_BUILD),)
export PRE_DETAIL_ROUTE_TCL = $(QPS_FLOW_DIR)/scripts/trunk_preroute.tcl
endif
