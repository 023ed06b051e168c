# Top layout settings

# Floorplan
# Utilization counts standard cells, SRAMs and the four slices over the
# core, and the top is 1.5 wide by 1 high.
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 0.6667
export CORE_MARGIN = 1.08
export FOOTPRINT_TCL = $(QPS_FLOW_DIR)/scripts/top_pins.tcl
export MACRO_PLACEMENT_TCL = $(QPS_FLOW_DIR)/scripts/top_macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# Power grid
export PDN_TCL = $(QPS_FLOW_DIR)/scripts/top_pdn.tcl
export POST_PDN_TCL = $(QPS_FLOW_DIR)/scripts/top_straps.tcl
export PRE_FINAL_REPORT_TCL = $(QPS_FLOW_DIR)/scripts/upper_layer_rc.tcl

# Placement
export PLACE_DENSITY = 0.60

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M6
export MAX_CLK_ROUTING_LAYER = M7
export RESERVED_LAYER = M7

# Clock tree
# The clock gates and the four slices form the macro tree. With the default
# clusters (four sinks over up to 333 um) its leaf wires are slow and the
# latency balancer pads every other branch behind them; clusters of at most
# eight sinks within 40 um keep the leaves short.
export CTS_ARGS += -macro_clustering_size 8 -macro_clustering_max_diameter 40
# After the tree, delay the clock gates whose registers come early by
# buffers at their clock inputs, until each gate's registers are within
# 12 ps of the free registers' mean (flow/scripts/clock_balance.tcl).
export QPS_BALANCE_CLOCK = clk_core
# The top's hold repair after the tree stopped at the resizer's default
# share of buffers (20% of the instances; RSZ-0060 after 5,597 buffers with
# -48 ps left). The tree's 720 ps of insertion splits at the root into the
# gated and the free branches, so the 5% timing derates leave up to 70 ps of
# hold pessimism on short paths between them, scan shifts most of all.
export QPS_MAX_BUFFER_PERCENT = 40
# The slices' clock pins come off the tree before it is built and are fed
# from the clock port by an H-tree of their own; the top's own tree is then
# delayed as a whole to the middle of the slices' insertion
# (flow/scripts/clock_block_hookup.tcl).
export QPS_BLOCK_CLOCK_PINS = qps_slice/clk_core
# The top's global route takes the clock trunk rule off its clock nets
# (flow/scripts/top_global_route.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(QPS_FLOW_DIR)/scripts/top_global_route.tcl
# Detailed routing follows trunk guides moved up to the clock layers where
# the global router left them below (flow/scripts/trunk_guides.tcl).
export PRE_DETAIL_ROUTE_TCL = $(QPS_FLOW_DIR)/scripts/trunk_guides.tcl
# Repair slews to 60% of the limit. On the routed top of top-route-2, 56
# pins (buffers that drive the long nets to the slices' pins) were over the
# 320 ps limit at sign-off, up to 446 ps, after repair on estimated wires to
# 80%; with 80%, top-route-3 still had 15 over, up to 355 ps, 1.39 times
# the repair's target.
export SLEW_MARGIN = 40
