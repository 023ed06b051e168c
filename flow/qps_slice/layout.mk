# Slice layout settings

# Floorplan
# The die is the outline frozen at RTL freeze, 53% utilization of standard
# cells and SRAMs over the core at 1 wide by 1.3 high. Later RTL changes
# raise the utilization instead of moving the outline, which the top's
# floorplan and the sign-off limits depend on. The core is inset 0.54 um and
# ends on the last whole site and row.
export DIE_AREA = 0 0 100.518 130.349
export CORE_AREA = 0.54 0.54 99.954 129.6
export FOOTPRINT_TCL = $(QPS_FLOW_DIR)/scripts/slice_pins.tcl
export MACRO_PLACEMENT_TCL = $(QPS_FLOW_DIR)/scripts/slice_macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# Power grid
export PDN_TCL = $(QPS_FLOW_DIR)/scripts/slice_pdn.tcl
export POST_PDN_TCL = $(QPS_FLOW_DIR)/scripts/slice_straps.tcl

# Placement
export PLACE_DENSITY = 0.62

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M5
export MAX_CLK_ROUTING_LAYER = M6
export RESERVED_LAYER = M6
