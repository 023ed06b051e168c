# Top flow settings

include $(dir $(lastword $(MAKEFILE_LIST)))../asap7.mk

export DESIGN_NAME = qps_top
export DESIGN_NICKNAME = qps_top

# Sources
# The slice is hardened on its own and enters as a macro, so its views
# come from the slice build.
TOP_RTL ?= $(sort $(wildcard rtl/top/*.sv))
SLICE_VIEWS = $(QPS_FLOW_DIR)/../build/qps_slice/results
export VERILOG_FILES = $(TOP_RTL) $(sort $(wildcard rtl/common/*.sv))
export SDC_FILE = constraints/qps_top.func.sdc
export QPS_SDC_FILE = $(SDC_FILE)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(SLICE_VIEWS)/qps_slice.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
            $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(SLICE_VIEWS)/qps_slice_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SLICE_VIEWS)/qps_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SLICE_VIEWS)/qps_slice_fast.lib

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
