# Clock tree settings

# The flow re-reads the SDC after the tree, so that port budgets follow the
# measured clock arrival.
export SKIP_CTS_REPAIR_TIMING = 1
# Balance the levels under clock gates against the free branches, and keep
# to mid-sized buffers below a strong root.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L
export PRE_CTS_TCL = $(QPS_FLOW_DIR)/scripts/clock_tree_prepare.tcl
export POST_CTS_TCL = $(QPS_FLOW_DIR)/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# The trunk build trial places the trunk cells for the clock trunk rule and
# pre-routes the trunk nets when QPS_TRUNK_BUILD is set (run record Trunk
# build trial). It is not part of the flow.
export QPS_TRUNK_BUILD ?=
