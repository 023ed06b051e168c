# Physical flow rules

FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW_STAMPS = build/flow/stamps
SLICE_RESULTS = build/qps_slice/results
SLICE_PLACED = build/qps_slice/placed
SLICE_GRT = build/qps_slice/grt
# Slice views under which the top builds its tree and routes: the routed
# slice's (results), or the global-routed slice's (grt), which let the top
# start while the slice is routed. Sign-off reads the routed slice's.
TOP_TREE_VIEWS ?= results
TOP_RESULTS = build/qps_top/results

# Run one level's flow, with its results, logs and reports under build/LEVEL
# The flow's goals run one after another (-j1), because under make -j the
# several goals of one call would otherwise run side by side.
flow_make = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) \
  RESULTS_DIR=$(CURDIR)/build/$(1)/results LOG_DIR=$(CURDIR)/build/$(1)/logs \
  REPORTS_DIR=$(CURDIR)/build/$(1)/reports OBJECTS_DIR=$(CURDIR)/build/$(1)/objects \
  NUM_CORES=$(FLOW_THREADS) 'DONT_USE_CELLS=$(FLOW_DONT_USE)' \
  $(if $(SLICE_RTL),'SLICE_RTL=$(SLICE_RTL)') $(if $(TOP_RTL),'TOP_RTL=$(TOP_RTL)')

# Stage inputs
FLOW_TOOLS = $(shell yosys -V 2>&1; openroad -version 2>&1 | tail -1)
SLICE_SOURCES = $(if $(SLICE_RTL),$(SLICE_RTL),$(sort $(wildcard rtl/slice/*.sv))) $(sort $(wildcard rtl/common/*.sv))
TOP_SOURCES = $(if $(TOP_RTL),$(TOP_RTL),$(sort $(wildcard rtl/top/*.sv))) $(sort $(wildcard rtl/common/*.sv))
FLOORPLAN_SCRIPTS = flow/stages/floorplan.mk flow/scripts/track_plan.tcl flow/scripts/free_scan_controls.tcl flow/scripts/scan_swap.tcl \
  flow/scripts/routing_layers.tcl flow/scripts/reserve_tracks.tcl \
  flow/scripts/power_straps.tcl flow/scripts/power_vias.tcl flow/scripts/sram_tracks.tcl
PLACE_SCRIPTS = flow/stages/place.mk flow/scripts/padding.tcl flow/scripts/connect_supplies.tcl flow/scripts/scan_stitch.tcl flow/scripts/global_place_finish.tcl
CTS_SCRIPTS = flow/stages/cts.mk flow/scripts/clock_tree_prepare.tcl flow/scripts/post_cts.tcl flow/scripts/clock_sram_hookup.tcl \
  flow/scripts/clock_trunk.tcl flow/scripts/free_scan_controls.tcl flow/scripts/clock_sink_level.tcl \
  flow/scripts/trunk_place.tcl flow/scripts/trunk_wire.tcl flow/scripts/clock_gate_taps.tcl
# Only the top balances its clock gates, feeds hardened blocks and keeps
# the trunk rule on their clock feed alone
TOP_CTS_SCRIPTS = $(CTS_SCRIPTS) flow/scripts/clock_balance.tcl flow/scripts/clock_block_hookup.tcl flow/scripts/clock_trunk_feed.tcl
ROUTE_SCRIPTS = flow/stages/route.mk flow/scripts/routing_layers.tcl flow/scripts/padding.tcl \
  flow/scripts/trunk_preroute.tcl flow/scripts/trunk_wire.tcl
# The final report's hook runs at the top alone
FINISH_SCRIPTS = flow/scripts/upper_layer_rc.tcl flow/scripts/supply_cleanup.tcl flow/scripts/clock_sink_eco.tcl flow/scripts/slew_eco.tcl

# Refresh a stamp only when the content of its inputs changes, so that a
# stage reruns on a change of content and never on a change of date. A
# missing input stops make.
# $(1) input files, $(2) words that also count
define refresh_stamp
	@mkdir -p $(dir $@)
	@set -o pipefail; { sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(notdir $@) changed"; fi
endef

.PHONY: flow-stamps-always
flow-stamps-always:

$(FLOW_STAMPS)/qps_slice.synth: flow-stamps-always
	$(call refresh_stamp,$(SLICE_SOURCES) constraints/qps_slice.func.sdc flow/asap7.mk flow/qps_slice/config.mk flow/scripts/vt_budget.tcl,$(FLOW_TOOLS) $(FLOW_DONT_USE))

$(FLOW_STAMPS)/qps_slice.floorplan: $(FLOW_STAMPS)/qps_slice.synth flow-stamps-always
	$(call refresh_stamp,$< $(FLOORPLAN_SCRIPTS) flow/qps_slice/layout.mk flow/scripts/slice_pins.tcl flow/scripts/slice_macros.tcl flow/scripts/slice_pdn.tcl flow/scripts/slice_straps.tcl,trunk build $(QPS_TRUNK_BUILD))

$(FLOW_STAMPS)/qps_slice.global_place: $(FLOW_STAMPS)/qps_slice.floorplan flow-stamps-always
	$(call refresh_stamp,$< $(PLACE_SCRIPTS))

$(FLOW_STAMPS)/qps_slice.place: $(FLOW_STAMPS)/qps_slice.global_place flow-stamps-always
	$(call refresh_stamp,$<)

$(FLOW_STAMPS)/qps_slice.abstract: $(FLOW_STAMPS)/qps_slice.place flow-stamps-always
	$(call refresh_stamp,$< flow/scripts/slice_abstract.tcl)

$(FLOW_STAMPS)/qps_slice.cts: $(FLOW_STAMPS)/qps_slice.place flow-stamps-always
	$(call refresh_stamp,$< $(CTS_SCRIPTS),trunk build $(QPS_TRUNK_BUILD))

$(FLOW_STAMPS)/qps_slice.grt: $(FLOW_STAMPS)/qps_slice.cts flow-stamps-always
	$(call refresh_stamp,$< $(ROUTE_SCRIPTS) flow/scripts/slice_grt_capacity.tcl,slew margin $(SLICE_GRT_SLEW_MARGIN))

$(FLOW_STAMPS)/qps_slice.route: $(FLOW_STAMPS)/qps_slice.grt flow-stamps-always
	$(call refresh_stamp,$< flow/scripts/timing_eco.tcl constraints/qps_slice.shift.sdc,$(SLICE_ROUTE_THREADS))

$(FLOW_STAMPS)/qps_slice.final: $(FLOW_STAMPS)/qps_slice.route flow-stamps-always
	$(call refresh_stamp,$< flow/scripts/slew_eco.tcl)

$(FLOW_STAMPS)/qps_slice.views: $(FLOW_STAMPS)/qps_slice.final flow-stamps-always
	$(call refresh_stamp,$< flow/scripts/views.tcl)

$(FLOW_STAMPS)/qps_slice.grt_views: $(FLOW_STAMPS)/qps_slice.grt flow-stamps-always
	$(call refresh_stamp,$< flow/scripts/views.tcl)

$(FLOW_STAMPS)/qps_top.synth: $(FLOW_STAMPS)/qps_slice.abstract flow-stamps-always
	$(call refresh_stamp,$< $(TOP_SOURCES) constraints/qps_top.func.sdc flow/asap7.mk flow/qps_top/config.mk flow/scripts/vt_budget.tcl,$(FLOW_TOOLS) $(FLOW_DONT_USE))

$(FLOW_STAMPS)/qps_top.floorplan: $(FLOW_STAMPS)/qps_top.synth flow-stamps-always
	$(call refresh_stamp,$< $(FLOORPLAN_SCRIPTS) flow/qps_top/layout.mk flow/scripts/top_pins.tcl flow/scripts/top_macros.tcl flow/scripts/top_pdn.tcl flow/scripts/top_straps.tcl)

# The slice's chain lengths come from its global placement, so this stamp
# waits for it: taken earlier, it would hash a missing file, and the next
# make would find the top's placement stale.
$(FLOW_STAMPS)/qps_top.place: $(FLOW_STAMPS)/qps_top.floorplan $(SLICE_RESULTS)/3_3_place_gp.odb flow-stamps-always
	$(call refresh_stamp,$< $(PLACE_SCRIPTS) $(SLICE_RESULTS)/scan_chain_lengths.txt)

TOP_TREE_STAMP = $(FLOW_STAMPS)/qps_slice.$(if $(filter grt,$(TOP_TREE_VIEWS)),grt_views,views)
$(FLOW_STAMPS)/qps_top.cts: $(FLOW_STAMPS)/qps_top.place $(TOP_TREE_STAMP) flow-stamps-always
	$(call refresh_stamp,$(FLOW_STAMPS)/qps_top.place $(TOP_TREE_STAMP) $(TOP_CTS_SCRIPTS),$(TOP_TREE_VIEWS) trunk build $(QPS_TRUNK_BUILD))

$(FLOW_STAMPS)/qps_top.grt: $(FLOW_STAMPS)/qps_top.cts flow-stamps-always
	$(call refresh_stamp,$< $(ROUTE_SCRIPTS) flow/scripts/top_global_route.tcl flow/scripts/clock_trunk_feed.tcl)

$(FLOW_STAMPS)/qps_top.route: $(FLOW_STAMPS)/qps_top.grt flow-stamps-always
	$(call refresh_stamp,$< flow/scripts/timing_eco.tcl constraints/qps_top.shift.sdc flow/scripts/trunk_guides.tcl)

$(FLOW_STAMPS)/qps_top.final: $(FLOW_STAMPS)/qps_top.route flow-stamps-always
	$(call refresh_stamp,$< $(FINISH_SCRIPTS))

$(FLOW_STAMPS)/qps_top.views: $(FLOW_STAMPS)/qps_top.final flow-stamps-always
	$(call refresh_stamp,$< flow/scripts/views.tcl flow/scripts/feedthrough_lef.tcl flow/scripts/clock_tree_path.tcl)

# Slice stages
$(SLICE_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/qps_slice.synth
	$(call flow_make,qps_slice) do-yosys-canonicalize do-yosys do-1_synth

$(SLICE_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/qps_slice.floorplan $(SLICE_RESULTS)/1_synth.odb
	$(call flow_make,qps_slice) do-floorplan

$(SLICE_RESULTS)/3_3_place_gp.odb: $(FLOW_STAMPS)/qps_slice.global_place $(SLICE_RESULTS)/2_floorplan.odb
	$(call flow_make,qps_slice) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(SLICE_RESULTS)/3_place.odb: $(FLOW_STAMPS)/qps_slice.place $(SLICE_RESULTS)/3_3_place_gp.odb
	$(call flow_make,qps_slice) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(SLICE_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/qps_slice.cts $(SLICE_RESULTS)/3_place.odb
	$(call flow_make,qps_slice) do-cts

# Global route, with its repair of slew aimed below the limit
# The routed wire of a long net can be slower than the global route's
# estimate. A 91-pin select net of the input FIFO met the 320 ps limit at
# global route and reached 341 ps routed, so the repair here keeps 20% in
# hand. The stages before keep the flow's default.
SLICE_GRT_SLEW_MARGIN ?= 20
$(SLICE_RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/qps_slice.grt $(SLICE_RESULTS)/4_cts.odb
	$(call flow_make,qps_slice) do-5_1_grt SLEW_MARGIN=$(SLICE_GRT_SLEW_MARGIN) PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/scripts/slice_grt_capacity.tcl

# Detailed routing, then the timing ECO on the routed database
# (timing_eco.tcl), then fill
# The slice's detailed route sets the wall time of make signoff, and the top
# waits for it, so it takes more threads.
SLICE_ROUTE_THREADS ?= 12
$(SLICE_RESULTS)/5_route.odb: $(FLOW_STAMPS)/qps_slice.route $(SLICE_RESULTS)/5_1_grt.odb
	$(call flow_make,qps_slice) do-5_2_route NUM_CORES=$(SLICE_ROUTE_THREADS)
	$(call flow_make,qps_slice) run RUN_SCRIPT=$(CURDIR)/flow/scripts/timing_eco.tcl RUN_LOG_NAME_STEM=5_2_timing_eco NUM_CORES=$(SLICE_ROUTE_THREADS)
	$(call flow_make,qps_slice) do-5_3_fillcell do-5_route do-5_route.sdc

# Final stage, with the slew ECO (slew_eco.tcl) ahead of the final database
$(SLICE_RESULTS)/6_final.odb: $(FLOW_STAMPS)/qps_slice.final $(SLICE_RESULTS)/5_route.odb
	$(call flow_make,qps_slice) do-finish do-gds PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/scripts/slew_eco.tcl

# Slice views from the routed slice
# Each corner's view is written in a session of its own, because with
# several corners loaded the fast view takes the slow clock-to-output.
$(SLICE_RESULTS)/qps_slice.lef: $(FLOW_STAMPS)/qps_slice.views $(SLICE_RESULTS)/6_final.odb
	$(call flow_make,qps_slice) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_slow CORNERS=slow VIEW_CORNER=slow
	$(call flow_make,qps_slice) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_fast CORNERS=fast VIEW_CORNER=fast
	$(call flow_make,qps_slice) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_typical CORNERS=typical VIEW_CORNER=typical

# Slice views from the global-routed slice, for a top that starts early
$(SLICE_GRT)/qps_slice.lef: $(FLOW_STAMPS)/qps_slice.grt_views $(SLICE_RESULTS)/5_1_grt.odb
	$(call flow_make,qps_slice) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=grt_views_slow CORNERS=slow VIEW_CORNER=slow VIEW_STAGE=grt VIEW_DIR=$(CURDIR)/$(SLICE_GRT)
	$(call flow_make,qps_slice) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=grt_views_fast CORNERS=fast VIEW_CORNER=fast VIEW_STAGE=grt VIEW_DIR=$(CURDIR)/$(SLICE_GRT)
	$(call flow_make,qps_slice) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=grt_views_typical CORNERS=typical VIEW_CORNER=typical VIEW_STAGE=grt VIEW_DIR=$(CURDIR)/$(SLICE_GRT)

# Slice abstract
# The top reads the placed slice as a macro, with an ideal clock and no
# insertion delay until the slice has its tree. Each corner's view is
# written in a session of its own, because with both corners loaded the
# fast view takes the slow clock-to-output.
$(SLICE_PLACED)/qps_slice.lef: $(FLOW_STAMPS)/qps_slice.abstract $(SLICE_RESULTS)/3_place.odb
	$(call flow_make,qps_slice) run RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_abstract.tcl RUN_LOG_NAME_STEM=abstract_slow CORNERS=slow ABSTRACT_CORNER=slow
	$(call flow_make,qps_slice) run RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_abstract.tcl RUN_LOG_NAME_STEM=abstract_fast CORNERS=fast ABSTRACT_CORNER=fast
	$(call flow_make,qps_slice) run RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_abstract.tcl RUN_LOG_NAME_STEM=abstract_typical CORNERS=typical ABSTRACT_CORNER=typical

# Top stages
# The slice's outline, pins and blockages are fixed once it is placed, so
# the top is synthesized, floorplanned and placed on the placed slice's
# views while the slice is routed. The clock tree and later stages read the
# routed slice's timing views, whose clock insertion the tree balances.
TOP_PLACED_VIEWS = SLICE_VIEWS=$(CURDIR)/$(SLICE_PLACED)

$(TOP_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/qps_top.synth $(SLICE_PLACED)/qps_slice.lef
	$(call flow_make,qps_top) do-yosys-canonicalize do-yosys do-1_synth $(TOP_PLACED_VIEWS)

$(TOP_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/qps_top.floorplan $(TOP_RESULTS)/1_synth.odb
	$(call flow_make,qps_top) do-floorplan $(TOP_PLACED_VIEWS)

$(TOP_RESULTS)/3_place.odb: $(FLOW_STAMPS)/qps_top.place $(TOP_RESULTS)/2_floorplan.odb
	$(call flow_make,qps_top) do-place $(TOP_PLACED_VIEWS) SLICE_CHAIN_LENGTHS="$$(cat $(SLICE_RESULTS)/scan_chain_lengths.txt)"

TOP_TREE_DIR = build/qps_slice/$(TOP_TREE_VIEWS)
TOP_TREE_ARGS = SLICE_VIEWS=$(CURDIR)/$(TOP_TREE_DIR)

$(TOP_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/qps_top.cts $(TOP_RESULTS)/3_place.odb $(TOP_TREE_DIR)/qps_slice.lef
	$(call flow_make,qps_top) do-cts $(TOP_TREE_ARGS)

$(TOP_RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/qps_top.grt $(TOP_RESULTS)/4_cts.odb
	$(call flow_make,qps_top) do-5_1_grt $(TOP_TREE_ARGS)

# The timing ECO reads the routed slice's views, as sign-off does, whichever
# views the tree and the route were built on.
$(TOP_RESULTS)/5_route.odb: $(FLOW_STAMPS)/qps_top.route $(TOP_RESULTS)/5_1_grt.odb $(SLICE_RESULTS)/qps_slice.lef
	$(call flow_make,qps_top) do-5_2_route $(TOP_TREE_ARGS)
	$(call flow_make,qps_top) run RUN_SCRIPT=$(CURDIR)/flow/scripts/timing_eco.tcl RUN_LOG_NAME_STEM=5_2_timing_eco SLICE_VIEWS=$(CURDIR)/$(SLICE_RESULTS)
	$(call flow_make,qps_top) do-5_3_fillcell do-5_route do-5_route.sdc $(TOP_TREE_ARGS)

# The final stage merges the routed slice's GDS.
$(TOP_RESULTS)/6_final.odb: $(FLOW_STAMPS)/qps_top.final $(TOP_RESULTS)/5_route.odb $(SLICE_RESULTS)/6_final.odb
	$(call flow_make,qps_top) do-finish do-gds $(TOP_TREE_ARGS)

$(TOP_RESULTS)/qps_top.lef: $(FLOW_STAMPS)/qps_top.views $(TOP_RESULTS)/6_final.odb $(SLICE_RESULTS)/qps_slice.lef
	$(call flow_make,qps_top) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_slow CORNERS=slow VIEW_CORNER=slow
	$(call flow_make,qps_top) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_fast CORNERS=fast VIEW_CORNER=fast
	$(call flow_make,qps_top) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_typical CORNERS=typical VIEW_CORNER=typical
	$(call flow_make,qps_top) run RUN_SCRIPT=$(CURDIR)/flow/scripts/feedthrough_lef.tcl RUN_LOG_NAME_STEM=feedthrough_lef
	$(call flow_make,qps_top) run RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_tree_path.tcl RUN_LOG_NAME_STEM=clock_tree_path_slow \
	  CORNERS=slow VIEW_CORNER=slow SLICE_VIEWS=$(CURDIR)/$(SLICE_RESULTS)
	$(call flow_make,qps_top) run RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_tree_path.tcl RUN_LOG_NAME_STEM=clock_tree_path_fast \
	  CORNERS=fast VIEW_CORNER=fast SLICE_VIEWS=$(CURDIR)/$(SLICE_RESULTS)
	$(call flow_make,qps_top) run RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_tree_path.tcl RUN_LOG_NAME_STEM=clock_tree_path_typical \
	  CORNERS=typical VIEW_CORNER=typical SLICE_VIEWS=$(CURDIR)/$(SLICE_RESULTS)

# Hand-off views of both levels
# GDS, LEF, Liberty for each corner, netlist, SPEF and SDC, under
# build/handoff/LEVEL. The functional SDC is written from the project's
# constraints on the final netlist with the measured clock arrivals at all
# three corners (flow/scripts/handoff_sdc.tcl), and then checked against the
# same constraints written in a session of its own. The shift SDC is the
# project's.
HANDOFF_WORK ?= build/flow/handoff_sdc
.PHONY: handoff
handoff: $(SLICE_RESULTS)/qps_slice.lef $(TOP_RESULTS)/qps_top.lef
	@mkdir -p $(HANDOFF_WORK); failed=0; \
	for level in qps_slice qps_top; do \
	  results=build/$$level/results; target=build/handoff/$$level; \
	  mkdir -p $$target; \
	  cp $$results/6_final.gds $$target/$$level.gds; \
	  cp $$results/$$level.lef $$results/$${level}_slow.lib $$results/$${level}_typical.lib $$results/$${level}_fast.lib $$target/; \
	  cp $$results/6_final.v $$target/$$level.v; \
	  cp $$results/6_final.spef $$target/$$level.spef; \
	  rm -f $$target/$$level.func.sdc; \
	  $(call flow_make,$$level) LOG_DIR=$(CURDIR)/$(HANDOFF_WORK) run RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_sdc.tcl \
	    RUN_LOG_NAME_STEM=$${level}_write 'CORNERS=slow typical fast' HANDOFF_SDC=$(CURDIR)/$$target/$$level.func.sdc > /dev/null \
	    || { echo "FAIL writing $$target/$$level.func.sdc, see $(HANDOFF_WORK)/$${level}_write.log"; exit 1; }; \
	  cp constraints/$$level.shift.sdc $$target/$$level.shift.sdc; \
	  echo "Hand-off views of $$level in $$target:"; ls $$target; \
	  echo "== hand-off SDC check: $$level"; \
	  reference=$(HANDOFF_WORK)/$$level.reference.sdc; rm -f $$reference; \
	  $(call flow_make,$$level) LOG_DIR=$(CURDIR)/$(HANDOFF_WORK) run RUN_SCRIPT=$(CURDIR)/scripts/check_handoff_sdc.tcl \
	    RUN_LOG_NAME_STEM=$${level}_reference REFERENCE_DATABASE=$(CURDIR)/$$results/6_final.odb REFERENCE_SDC=$(CURDIR)/$$reference > /dev/null \
	    || echo "FAIL writing the reference SDC, see $(HANDOFF_WORK)/$${level}_reference.log"; \
	  scripts/check_handoff_sdc.py $$target/$$level.func.sdc $$reference || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# Bad inputs of the hand-off SDC check
# Each case is a small hand-written SDC that names the finding the check
# must report against the good one, reference.sdc, which must pass. No
# database is needed.
HANDOFF_SDC_CASES = $(filter-out %/reference.sdc,$(sort $(wildcard tests/cases/handoff_sdc/*.sdc)))

.PHONY: check-handoff-sdc-cases
check-handoff-sdc-cases:
	@passed=0; failed=0; mkdir -p $(HANDOFF_WORK)/cases; \
	reference=tests/cases/handoff_sdc/reference.sdc; \
	echo "== hand-off SDC case reference, expecting a pass"; \
	if scripts/check_handoff_sdc.py $$reference $$reference > $(HANDOFF_WORK)/cases/reference.log 2>&1; then \
	  grep "^PASS" $(HANDOFF_WORK)/cases/reference.log; \
	  echo "   check passed the good input"; passed=$$((passed + 1)); \
	else \
	  echo "   check failed the good input, see $(HANDOFF_WORK)/cases/reference.log"; failed=$$((failed + 1)); \
	fi; \
	for case in $(HANDOFF_SDC_CASES); do \
	  name=$$(basename $$case .sdc); \
	  expected=$$(sed -n 's/^# Expect: //p' $$case); \
	  log=$(HANDOFF_WORK)/cases/$$name.log; \
	  echo "== hand-off SDC case $$name, expecting: $$expected"; \
	  if [ -z "$$expected" ]; then \
	    echo "   case names no finding"; failed=$$((failed + 1)); \
	  elif scripts/check_handoff_sdc.py $$case $$reference > $$log 2>&1; then \
	    echo "   check passed a bad input"; failed=$$((failed + 1)); \
	  elif grep "FAIL" $$log | grep -F -- "$$expected" > /dev/null; then \
	    grep "FAIL" $$log | grep -F -- "$$expected" | head -2; \
	    echo "   check failed as expected"; passed=$$((passed + 1)); \
	  else \
	    echo "   check failed without the expected finding, see $$log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: slice-synth slice-floorplan slice-global-place slice-place slice-abstract
.PHONY: slice-cts slice-grt slice-route slice-final slice-views
slice-synth: $(SLICE_RESULTS)/1_synth.odb
slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb
slice-global-place: $(SLICE_RESULTS)/3_3_place_gp.odb
slice-place: $(SLICE_RESULTS)/3_place.odb
slice-abstract: $(SLICE_PLACED)/qps_slice.lef
slice-cts: $(SLICE_RESULTS)/4_cts.odb
slice-grt: $(SLICE_RESULTS)/5_1_grt.odb
slice-route: $(SLICE_RESULTS)/5_route.odb
slice-final: $(SLICE_RESULTS)/6_final.odb
slice-views: $(SLICE_RESULTS)/qps_slice.lef

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-views
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.odb
top-views: $(TOP_RESULTS)/qps_top.lef

# Flow gate
# The slice through global placement, then the gate checks in both modes,
# the floorplan check and the scan chain check.
.PHONY: ci-flow
ci-flow: $(SLICE_RESULTS)/3_3_place_gp.odb
	@echo "== flow gate: qps_slice func"
	$(call flow_make,qps_slice) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=gate_func \
	  CHECK_STAGE=3_3_place_gp CHECK_SDC=constraints/qps_slice.func.sdc CHECK_ENDPOINTS=1 'CHECK_MACRO_ORIENTATIONS=R0 MY'
	@echo "== flow gate: qps_slice shift"
	$(call flow_make,qps_slice) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=gate_shift \
	  CHECK_STAGE=3_3_place_gp CHECK_SDC=constraints/qps_slice.shift.sdc CHECK_ENDPOINTS=0 'CHECK_MACRO_ORIENTATIONS=R0 MY'
	@echo "== floorplan check: qps_slice"
	$(call flow_make,qps_slice) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  FLOORPLAN_DATABASE=$(CURDIR)/$(SLICE_RESULTS)/3_3_place_gp.odb
	@echo "== scan chain check: qps_slice"
	$(call flow_make,qps_slice) run RUN_SCRIPT=$(CURDIR)/scripts/check_scan_chains.tcl RUN_LOG_NAME_STEM=check_scan_chains_placed \
	  DATABASE=$(CURDIR)/$(SLICE_RESULTS)/3_3_place_gp.odb

# Floorplan check of both placed levels
# The check's logs go to FLOORPLAN_WORK, out of the levels' own folders.
FLOORPLAN_WORK ?= build/flow/floorplan

.PHONY: check-floorplan
check-floorplan: $(SLICE_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.odb
	@mkdir -p $(FLOORPLAN_WORK); for level in qps_slice qps_top; do \
	  echo "== floorplan check: $$level"; \
	  $(call flow_make,$$level) LOG_DIR=$(CURDIR)/$(FLOORPLAN_WORK) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	    RUN_LOG_NAME_STEM=check_floorplan_$$level FLOORPLAN_DATABASE=$(CURDIR)/build/$$level/results/3_place.odb || exit 1; \
	done

# Bad inputs of the floorplan check
# Each case damages a placed level and names the finding the check must
# report. A case passes when the check fails with that finding.
FLOORPLAN_CASES = $(sort $(wildcard tests/cases/floorplan/*.tcl))
.PHONY: check-floorplan-cases
check-floorplan-cases: $(SLICE_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.odb
	@passed=0; failed=0; \
	for case in $(FLOORPLAN_CASES); do \
	  name=$$(basename $$case .tcl); \
	  level=qps_$${name%%_*}; \
	  expected=$$(sed -n 's/^# Expect: //p' $$case); \
	  log=$(FLOORPLAN_WORK)/cases/$$name.log; \
	  mkdir -p $(FLOORPLAN_WORK)/cases; \
	  echo "== floorplan case $$name on $$level, expecting: $$expected"; \
	  if $(call flow_make,$$level) LOG_DIR=$(CURDIR)/$(FLOORPLAN_WORK)/cases run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=case_$$name \
	      FLOORPLAN_DATABASE=$(CURDIR)/build/$$level/results/3_place.odb FLOORPLAN_DAMAGE=$(CURDIR)/$$case > $$log 2>&1; then \
	    echo "   check passed a bad input"; failed=$$((failed + 1)); \
	  elif grep "FAIL" $$log | grep -F "$$expected" > /dev/null; then \
	    echo "   check failed as expected"; passed=$$((passed + 1)); \
	  else \
	    echo "   check failed without the expected finding, see $$log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Placed figures and pictures of both levels
.PHONY: flow-report
flow-report: $(SLICE_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.odb
	@mkdir -p build/flow/images
	@for level in qps_slice qps_top; do \
	  echo "== placed figures: $$level"; \
	  $(call flow_make,$$level) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=report_placed > build/flow/$$level.placed.log 2>&1 || exit 1; \
	  grep -E '^(Corner|Cells|SLVT|Area|Die)' build/flow/$$level.placed.log | tee build/flow/$$level.placed.txt; \
	  IMAGE_DATABASE=build/$$level/results/3_place.odb IMAGE_FILE=build/flow/images/$$level.placed.png \
	    QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/scripts/save_image.tcl > build/flow/images/$$level.log 2>&1 || exit 1; \
	done

# Routed pictures of both levels
# The layout of the final database and the congestion map of the global
# route, for the run records, and a small picture of the top for the
# README. The records keep copies reduced to 900 pixels wide.
.PHONY: routed-pictures
routed-pictures: $(SLICE_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb
	@mkdir -p build/flow/images
	@for level in qps_slice qps_top; do \
	  echo "== routed pictures: $$level"; \
	  IMAGE_DATABASE=build/$$level/results/6_final.odb IMAGE_FILE=build/flow/images/$$level.routed.png \
	    QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/scripts/save_image.tcl > build/flow/images/$$level.routed.log 2>&1 || exit 1; \
	  $(call flow_make,$$level) run RUN_SCRIPT=$(CURDIR)/flow/scripts/save_congestion.tcl RUN_LOG_NAME_STEM=congestion_picture OR_ARGS=-gui \
	    IMAGE_DATABASE=$(CURDIR)/build/$$level/results/5_1_grt.odb IMAGE_FILE=$(CURDIR)/build/flow/images/$$level.congestion.png \
	    QT_QPA_PLATFORM=offscreen > build/flow/images/$$level.congestion.log 2>&1 || exit 1; \
	done
	convert build/flow/images/qps_top.routed.png -resize 400x -colors 128 build/flow/images/qps_top.routed.small.png

# Flow gate on bad inputs
# Each case in tests/cases/flow_gate damages the placed slice (Tcl) or its
# SDC (sed) and names the finding that the gate must report.
GATE_CASES = $(sort $(wildcard tests/cases/flow_gate/*))

.PHONY: check-gate-cases
check-gate-cases: $(SLICE_RESULTS)/3_3_place_gp.odb
	@passed=0; failed=0; mkdir -p build/flow/gate_cases; \
	for case in $(GATE_CASES); do \
	  name=$$(basename $$case); \
	  expected=$$(sed -n 's/^# Expect: //p' $$case); \
	  log=build/flow/gate_cases/$${name%.*}.log; \
	  sdc=constraints/qps_slice.func.sdc; damage=; \
	  case $$case in \
	    *.sed) sdc=build/flow/gate_cases/$${name%.*}.sdc; sed -f $$case constraints/qps_slice.func.sdc > $$sdc ;; \
	    *.tcl) damage=$(CURDIR)/$$case ;; \
	  esac; \
	  echo "== flow gate case $$name, expecting: $$expected"; \
	  if $(call flow_make,qps_slice) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=gate_case \
	      CHECK_STAGE=3_3_place_gp CHECK_SDC=$$sdc CHECK_ENDPOINTS=1 'CHECK_MACRO_ORIENTATIONS=R0 MY' CHECK_DAMAGE=$$damage > $$log 2>&1; then \
	    echo "   gate passed a bad input"; failed=$$((failed + 1)); \
	  elif grep "^FAIL" $$log | grep -F "$$expected" > /dev/null; then \
	    echo "   gate failed as expected"; passed=$$((passed + 1)); \
	  else \
	    echo "   gate failed without the expected finding, see $$log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Routed design checks
# Each level's rule report, utilization, channels and SLVT share read the
# routed DEF. Set ROUTED_SLICE or ROUTED_TOP to check another database.
ROUTED_SLICE ?= $(SLICE_RESULTS)/6_final.def
ROUTED_TOP ?= $(TOP_RESULTS)/6_final.def
ROUTED_WORK ?= build/flow/routed

.PHONY: check-routed
check-routed: $(SLICE_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb
	@mkdir -p $(ROUTED_WORK); failed=0; \
	for level in qps_slice qps_top; do \
	  database=$(abspath $(ROUTED_SLICE)); \
	  if [ $$level = qps_top ]; then database=$(abspath $(ROUTED_TOP)); fi; \
	  echo "== routed check: $$level"; \
	  $(call flow_make,$$level) LOG_DIR=$(CURDIR)/$(ROUTED_WORK) run RUN_SCRIPT=$(CURDIR)/scripts/check_routed.tcl \
	    RUN_LOG_NAME_STEM=check_routed_$$level ROUTED_DATABASE=$$database || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# Clock trunk census
# Sorts each level's trunk nets by span and their wire off the trunk layers
# into joins between pins, access jogs and the rest, on the routed DEFs, and
# by what made them, with the nets that the pre-route trial's third round
# left to the router (runs/trunk-preroute-trial.LEVEL.left.txt).
.PHONY: trunk-census
trunk-census: $(SLICE_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb
	@mkdir -p $(ROUTED_WORK); failed=0; \
	for level in qps_slice qps_top; do \
	  database=$(abspath $(ROUTED_SLICE)); \
	  if [ $$level = qps_top ]; then database=$(abspath $(ROUTED_TOP)); fi; \
	  echo "== trunk census: $$level"; \
	  $(call flow_make,$$level) LOG_DIR=$(CURDIR)/$(ROUTED_WORK) run RUN_SCRIPT=$(CURDIR)/scripts/trunk_census.tcl \
	    RUN_LOG_NAME_STEM=trunk_census_$$level ROUTED_DATABASE=$$database \
	    TRUNK_LEFT=$(CURDIR)/runs/trunk-preroute-trial.$$level.left.txt || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# Bad inputs of the routed check
# Each case damages a level's database and names the finding that the check
# must report. A case passes when the check fails with that finding.
ROUTED_CASES = $(sort $(wildcard tests/cases/routed/slice_*.tcl tests/cases/routed/top_*.tcl))
.PHONY: check-routed-cases
check-routed-cases:
	@passed=0; failed=0; mkdir -p $(ROUTED_WORK)/cases; \
	for case in $(ROUTED_CASES); do \
	  name=$$(basename $$case .tcl); \
	  level=qps_$${name%%_*}; \
	  database=$(abspath $(ROUTED_SLICE)); \
	  if [ $$level = qps_top ]; then database=$(abspath $(ROUTED_TOP)); fi; \
	  expected=$$(sed -n 's/^# Expect: //p' $$case); \
	  log=$(ROUTED_WORK)/cases/$$name.log; \
	  echo "== routed case $$name on $$level, expecting: $$expected"; \
	  if $(call flow_make,$$level) LOG_DIR=$(CURDIR)/$(ROUTED_WORK)/cases run RUN_SCRIPT=$(CURDIR)/scripts/check_routed.tcl \
	      RUN_LOG_NAME_STEM=case_$$name ROUTED_DATABASE=$$database ROUTED_DAMAGE=$(CURDIR)/$$case > $$log 2>&1; then \
	    echo "   check passed a bad input"; failed=$$((failed + 1)); \
	  elif grep "FAIL" $$log | grep -F -- "$$expected" > /dev/null; then \
	    echo "   check failed as expected"; passed=$$((passed + 1)); \
	  else \
	    echo "   check failed without the expected finding, see $$log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Flat timing of the engine
# Both final netlists, the top's SPEF and the slice's SPEF on every copy,
# one session for each mode and corner.
FLAT_MODES = func shift
FLAT_CORNERS = slow fast
FLAT_INPUTS = FLAT_TOP_NETLIST=$(TOP_RESULTS)/6_final.v FLAT_SLICE_NETLIST=$(SLICE_RESULTS)/6_final.v \
  FLAT_TOP_SPEF=$(TOP_RESULTS)/6_final.spef FLAT_SLICE_SPEF=$(SLICE_RESULTS)/6_final.spef \
  FLAT_THREADS=$(FLOW_THREADS) FLOW_HOME=$(FLOW_HOME)

.PHONY: flat-timing
flat-timing: $(SLICE_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb
	@mkdir -p $(ROUTED_WORK)/flat; failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(ROUTED_WORK)/flat/$$mode.$$corner.log; \
	    echo "== flat timing: $$mode at the $$corner corner"; \
	    $(FLAT_INPUTS) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORTS=$(ROUTED_WORK)/flat \
	      sta -no_splash -exit scripts/flat_timing.tcl > $$log 2>&1 || failed=$$((failed + 1)); \
	    grep -E '^  (pass|FAIL|note)' $$log; \
	  done; \
	done; \
	test $$failed -eq 0

# Bad inputs of flat timing, in the functional mode at the slow corner
FLAT_CASES = $(sort $(wildcard tests/cases/routed/flat_*.tcl))
.PHONY: check-flat-cases
check-flat-cases:
	@passed=0; failed=0; mkdir -p $(ROUTED_WORK)/flat_cases; \
	for case in $(FLAT_CASES); do \
	  name=$$(basename $$case .tcl); \
	  expected=$$(sed -n 's/^# Expect: //p' $$case); \
	  log=$(ROUTED_WORK)/flat_cases/$$name.log; \
	  echo "== flat timing case $$name, expecting: $$expected"; \
	  if $(FLAT_INPUTS) FLAT_MODE=func FLAT_CORNER=slow FLAT_REPORTS=$(ROUTED_WORK)/flat_cases FLAT_DAMAGE=$$case \
	      sta -no_splash -exit scripts/flat_timing.tcl > $$log 2>&1; then \
	    echo "   flat timing passed a bad input"; failed=$$((failed + 1)); \
	  elif grep "FAIL" $$log | grep -F -- "$$expected" > /dev/null; then \
	    echo "   flat timing failed as expected"; passed=$$((passed + 1)); \
	  else \
	    echo "   flat timing failed without the expected finding, see $$log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Scan chains of both routed levels
# The top counts each slice as the chain lengths that the slice check found.
.PHONY: check-scan-chains
check-scan-chains: $(SLICE_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb
	@echo "== scan chain check: qps_slice"
	$(call flow_make,qps_slice) run RUN_SCRIPT=$(CURDIR)/scripts/check_scan_chains.tcl RUN_LOG_NAME_STEM=check_scan_chains \
	  DATABASE=$(CURDIR)/$(SLICE_RESULTS)/6_final.odb
	@echo "== scan chain check: qps_top"
	lengths=$$(sed -n 's/^ *chain [0-9] *\([0-9]*\) own flops.*/\1/p' $(SLICE_RESULTS)/../logs/check_scan_chains.log); \
	$(call flow_make,qps_top) run RUN_SCRIPT=$(CURDIR)/scripts/check_scan_chains.tcl RUN_LOG_NAME_STEM=check_scan_chains \
	  DATABASE=$(CURDIR)/$(TOP_RESULTS)/6_final.odb "SLICE_CHAIN_LENGTHS=$$lengths"

# Bad inputs of the scan chain check
# Each case damages a placed level and names the finding the check must
# report. A case passes when the check fails with that finding.
SCAN_CASES = $(sort $(wildcard tests/cases/scan_chains/*.tcl))

.PHONY: check-scan-cases
check-scan-cases: $(SLICE_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.odb
	@passed=0; failed=0; mkdir -p build/flow/scan_cases; \
	for case in $(SCAN_CASES); do \
	  name=$$(basename $$case .tcl); \
	  level=qps_$${name%%_*}; \
	  expected=$$(sed -n 's/^# Expect: //p' $$case); \
	  log=build/flow/scan_cases/$$name.log; \
	  echo "== scan chain case $$name on $$level, expecting: $$expected"; \
	  if $(call flow_make,$$level) run RUN_SCRIPT=$(CURDIR)/scripts/check_scan_chains.tcl RUN_LOG_NAME_STEM=scan_case \
	      DATABASE=$(CURDIR)/build/$$level/results/3_place.odb SCAN_DAMAGE=$(CURDIR)/$$case > $$log 2>&1; then \
	    echo "   check passed a bad input"; failed=$$((failed + 1)); \
	  elif grep "FAIL" $$log | grep -F "$$expected" > /dev/null; then \
	    echo "   check failed as expected"; passed=$$((passed + 1)); \
	  else \
	    echo "   check failed without the expected finding, see $$log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Scan shift through every chain of both levels
.PHONY: scan-shift scan-shift-cases xcheck xcheck-cases
scan-shift: $(SLICE_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb
	scripts/scan_shift.sh slice top

scan-shift-cases:
	scripts/scan_shift.sh cases

# Four-state reset check on RTL and both netlists
xcheck: $(SLICE_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb
	scripts/xcheck.sh rtl gate

xcheck-cases:
	scripts/xcheck.sh cases

# Register port crossings of the routed top
# Every path between clk_reg and clk_core is listed, and one that no
# exception bounds must still meet timing.
.PHONY: check-crossings check-crossings-cases
check-crossings: $(TOP_RESULTS)/6_final.odb
	CROSSING_REPORTS=$(ROUTED_WORK)/crossings scripts/check_crossings.sh design

check-crossings-cases: $(TOP_RESULTS)/6_final.odb
	CROSSING_REPORTS=$(ROUTED_WORK)/crossings scripts/check_crossings.sh cases

# Project checks of the routed design
.PHONY: routed-checks
routed-checks:
	@status=0; \
	$(MAKE) --no-print-directory check-routed || status=1; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory check-crossings || status=1; \
	$(MAKE) --no-print-directory check-scan-chains || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	exit $$status

# Sign-off runs of both levels
# Each run's verdict goes to build/signoff/LEVEL.status, so that a failing
# level does not stop the rest. The top's run waits for the slice's, whose
# report its levels check reads, and the routed checks run beside it.
# SIGNOFF_FLAGS passes more options to both runs, such as --release --record.
# The slice's run shares the machine with the top's route, and the top's
# with the routed checks alone.
SIGNOFF_JOBS ?= 6
TOP_SIGNOFF_JOBS ?= 10
SIGNOFF_FLAGS ?=
.PHONY: signoff-slice signoff-top signoff-routed-checks
signoff-slice: $(SLICE_RESULTS)/qps_slice.lef
	@mkdir -p build/signoff
	@echo "== signoff qps_slice"
	@signoff run signoff/qps_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/qps_slice > build/signoff/qps_slice.log 2>&1; \
	  echo $$? > build/signoff/qps_slice.status; grep -E '^(PASS|FAIL|OPEN|SIGNOFF|  +fail|figures)' build/signoff/qps_slice.log

signoff-top: signoff-slice $(TOP_RESULTS)/qps_top.lef
	@echo "== signoff qps_top"
	@signoff run signoff/qps_top.toml -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/qps_top > build/signoff/qps_top.log 2>&1; \
	  echo $$? > build/signoff/qps_top.status; grep -E '^(PASS|FAIL|OPEN|SIGNOFF|  +fail|figures)' build/signoff/qps_top.log

signoff-routed-checks: $(SLICE_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb
	@mkdir -p build/signoff
	@echo "== project checks of the routed design"
	@$(MAKE) --no-print-directory routed-checks FLOW_THREADS=4 > build/signoff/routed_checks.log 2>&1; \
	  echo $$? > build/signoff/routed_checks.status; grep -E '^(==|  (pass|FAIL|note))|passed|failed|PASS|FAIL' build/signoff/routed_checks.log

# Clock tree report of both routed levels, at the slow corner
.PHONY: clock-report
clock-report: $(SLICE_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb
	@mkdir -p build/flow
	@for level in qps_slice qps_top; do \
	  echo "== clock tree: $$level"; \
	  $(call flow_make,$$level) run RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report CORNERS=slow \
	    CLOCK_REPORT_STAGE=6_final CLOCK_REPORT_SPEF=$(CURDIR)/build/$$level/results/6_final.spef CLOCK_REPORT_CLOCK=clk_core \
	    SLICE_VIEWS=$(CURDIR)/$(SLICE_RESULTS) > build/flow/$$level.clock_report.log 2>&1 || exit 1; \
	  sed -n '/sinks at the slow corner/,/sinks without/p' build/flow/$$level.clock_report.log; \
	done
