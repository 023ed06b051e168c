# Physical flow rules

FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW_STAMPS = build/flow/stamps
SLICE_RESULTS = build/qps_slice/results
TOP_RESULTS = build/qps_top/results

# Run one level's flow, with its results, logs and reports under build/LEVEL
flow_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) \
  RESULTS_DIR=$(CURDIR)/build/$(1)/results LOG_DIR=$(CURDIR)/build/$(1)/logs \
  REPORTS_DIR=$(CURDIR)/build/$(1)/reports OBJECTS_DIR=$(CURDIR)/build/$(1)/objects \
  NUM_CORES=$(FLOW_THREADS) 'DONT_USE_CELLS=$(FLOW_DONT_USE)' \
  $(if $(SLICE_RTL),'SLICE_RTL=$(SLICE_RTL)') $(if $(TOP_RTL),'TOP_RTL=$(TOP_RTL)')

# Stage inputs
FLOW_TOOLS = $(shell yosys -V 2>&1; openroad -version 2>&1 | tail -1)
SLICE_SOURCES = $(if $(SLICE_RTL),$(SLICE_RTL),$(sort $(wildcard rtl/slice/*.sv))) $(sort $(wildcard rtl/common/*.sv))
TOP_SOURCES = $(if $(TOP_RTL),$(TOP_RTL),$(sort $(wildcard rtl/top/*.sv))) $(sort $(wildcard rtl/common/*.sv))
FLOORPLAN_SCRIPTS = flow/scripts/track_plan.tcl flow/scripts/free_scan_controls.tcl \
  flow/scripts/routing_layers.tcl flow/scripts/reserve_tracks.tcl \
  flow/scripts/power_straps.tcl flow/scripts/power_vias.tcl
PLACE_SCRIPTS = flow/scripts/padding.tcl flow/scripts/connect_supplies.tcl

# Refresh a stamp only when the content of its inputs changes, so that a
# stage reruns on a change of content and never on a change of date.
# $(1) input files, $(2) words that also count
define refresh_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(notdir $@) changed"; fi
endef

.PHONY: flow-stamps-always
flow-stamps-always:

$(FLOW_STAMPS)/qps_slice.synth: flow-stamps-always
	$(call refresh_stamp,$(SLICE_SOURCES) constraints/qps_slice.func.sdc flow/asap7.mk flow/qps_slice/config.mk flow/scripts/vt_budget.tcl,$(FLOW_TOOLS) $(FLOW_DONT_USE))

$(FLOW_STAMPS)/qps_slice.floorplan: $(FLOW_STAMPS)/qps_slice.synth flow-stamps-always
	$(call refresh_stamp,$< $(FLOORPLAN_SCRIPTS) flow/scripts/slice_pins.tcl flow/scripts/slice_macros.tcl flow/scripts/slice_pdn.tcl flow/scripts/slice_straps.tcl)

$(FLOW_STAMPS)/qps_slice.global_place: $(FLOW_STAMPS)/qps_slice.floorplan flow-stamps-always
	$(call refresh_stamp,$< $(PLACE_SCRIPTS))

$(FLOW_STAMPS)/qps_slice.place: $(FLOW_STAMPS)/qps_slice.global_place flow-stamps-always
	$(call refresh_stamp,$<)

$(FLOW_STAMPS)/qps_slice.abstract: $(FLOW_STAMPS)/qps_slice.place flow-stamps-always
	$(call refresh_stamp,$< flow/scripts/slice_abstract.tcl)

$(FLOW_STAMPS)/qps_top.synth: $(FLOW_STAMPS)/qps_slice.abstract flow-stamps-always
	$(call refresh_stamp,$< $(TOP_SOURCES) constraints/qps_top.func.sdc flow/asap7.mk flow/qps_top/config.mk flow/scripts/vt_budget.tcl,$(FLOW_TOOLS) $(FLOW_DONT_USE))

$(FLOW_STAMPS)/qps_top.floorplan: $(FLOW_STAMPS)/qps_top.synth flow-stamps-always
	$(call refresh_stamp,$< $(FLOORPLAN_SCRIPTS) flow/scripts/top_pins.tcl flow/scripts/top_macros.tcl flow/scripts/top_pdn.tcl flow/scripts/top_straps.tcl)

$(FLOW_STAMPS)/qps_top.place: $(FLOW_STAMPS)/qps_top.floorplan flow-stamps-always
	$(call refresh_stamp,$< $(PLACE_SCRIPTS))

# Slice stages
$(SLICE_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/qps_slice.synth
	$(call flow_make,qps_slice) do-yosys-canonicalize do-yosys do-1_synth

$(SLICE_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/qps_slice.floorplan $(SLICE_RESULTS)/1_synth.odb
	$(call flow_make,qps_slice) do-floorplan

$(SLICE_RESULTS)/3_3_place_gp.odb: $(FLOW_STAMPS)/qps_slice.global_place $(SLICE_RESULTS)/2_floorplan.odb
	$(call flow_make,qps_slice) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(SLICE_RESULTS)/3_place.odb: $(FLOW_STAMPS)/qps_slice.place $(SLICE_RESULTS)/3_3_place_gp.odb
	$(call flow_make,qps_slice) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Slice abstract
# The top reads the placed slice as a macro, with an ideal clock and no
# insertion delay until the slice has its tree. Each corner's view is
# written in a session of its own, because with both corners loaded the
# fast view takes the slow clock-to-output.
$(SLICE_RESULTS)/qps_slice.lef: $(FLOW_STAMPS)/qps_slice.abstract $(SLICE_RESULTS)/3_place.odb
	$(call flow_make,qps_slice) run RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_abstract.tcl RUN_LOG_NAME_STEM=abstract_slow CORNERS=slow ABSTRACT_CORNER=slow
	$(call flow_make,qps_slice) run RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_abstract.tcl RUN_LOG_NAME_STEM=abstract_fast CORNERS=fast ABSTRACT_CORNER=fast
	$(call flow_make,qps_slice) run RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_abstract.tcl RUN_LOG_NAME_STEM=abstract_typical CORNERS=typical ABSTRACT_CORNER=typical

# Top stages
$(TOP_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/qps_top.synth $(SLICE_RESULTS)/qps_slice.lef
	$(call flow_make,qps_top) do-yosys-canonicalize do-yosys do-1_synth

$(TOP_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/qps_top.floorplan $(TOP_RESULTS)/1_synth.odb
	$(call flow_make,qps_top) do-floorplan

$(TOP_RESULTS)/3_place.odb: $(FLOW_STAMPS)/qps_top.place $(TOP_RESULTS)/2_floorplan.odb
	$(call flow_make,qps_top) do-place

.PHONY: slice-synth slice-floorplan slice-global-place slice-place slice-abstract
slice-synth: $(SLICE_RESULTS)/1_synth.odb
slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb
slice-global-place: $(SLICE_RESULTS)/3_3_place_gp.odb
slice-place: $(SLICE_RESULTS)/3_place.odb
slice-abstract: $(SLICE_RESULTS)/qps_slice.lef

.PHONY: top-synth top-floorplan top-place
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb

# Flow gate
# The slice through global placement, then the gate checks in both modes
# and the floorplan check.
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

# Floorplan check of both placed levels
.PHONY: check-floorplan
check-floorplan: $(SLICE_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.odb
	@for level in qps_slice qps_top; do \
	  echo "== floorplan check: $$level"; \
	  $(call flow_make,$$level) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	    FLOORPLAN_DATABASE=$(CURDIR)/build/$$level/results/3_place.odb || exit 1; \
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
	  log=build/flow/cases/$$name.log; \
	  mkdir -p build/flow/cases; \
	  echo "== floorplan case $$name on $$level, expecting: $$expected"; \
	  if $(call flow_make,$$level) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=case_$$name \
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
