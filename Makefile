# Tavistock-QPS build

SHELL := /bin/bash
CORES ?= 8
LEVELS := qps_slice qps_top

.PHONY: all ci bench mutants early model signoff release clean

all: signoff

# Flow stages of both levels
include flow/rules.mk

# Model checks, outside CI
include model/murphi/rules.mk

# Check the bench on RTL at both levels
bench:
	@for level in $(LEVELS); do \
	  echo "== bench $$level"; \
	  signoff run signoff/$$level.toml --only lock,design,bench -j $(CORES) --out build/signoff/$$level.bench || exit 1; \
	done

# Draw mutants at both levels
mutants:
	@for level in $(LEVELS); do \
	  echo "== mutants $$level"; \
	  signoff run signoff/$$level.toml --only mutants -j $(CORES) --out build/signoff/$$level.mutants || exit 1; \
	done

# Judge constraints and taps before routing
early: $(SLICE_RESULTS)/3_3_place_gp.odb $(TOP_RESULTS)/1_synth.odb
	@echo "== early qps_slice on the placed slice"
	signoff run signoff/qps_slice.toml --early $(SLICE_RESULTS)/3_3_place_gp.odb -j $(CORES) --out build/signoff/qps_slice.early
	@echo "== early qps_top on the synthesized top"
	signoff run signoff/qps_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -D slice_views=placed -j $(CORES) --out build/signoff/qps_top.early

# Full sign-off of both levels
# Both levels to GDS and their views, the whole sign-off run of the slice
# and then of the top, and the project's checks of the routed design. The
# levels' independent stages run side by side: the top is synthesized and
# placed while the slice is routed, and the slice's sign-off runs while the
# top is routed.
SIGNOFF_PARALLEL ?= 3
signoff:
	@rm -f build/signoff/qps_slice.status build/signoff/qps_top.status build/signoff/routed_checks.status; \
	status=0; \
	$(MAKE) --no-print-directory -j$(SIGNOFF_PARALLEL) handoff signoff-slice signoff-top signoff-routed-checks || status=1; \
	for part in qps_slice qps_top routed_checks; do \
	  result=$$(cat build/signoff/$$part.status 2>/dev/null || echo missing); \
	  echo "$$part: exit status $$result"; \
	  [ "$$result" = 0 ] || status=1; \
	done; \
	exit $$status

# Release runs of both levels
# signoff refuses --record in a release run: the figures are written by a
# whole run with --record (make signoff SIGNOFF_FLAGS=--record), committed,
# and then compared by these runs. They read the routed results of make
# signoff and rebuild nothing.
release:
	@mkdir -p build/signoff
	@status=0; \
	for level in $(LEVELS); do \
	  echo "== release $$level"; \
	  jobs=$$([ $$level = qps_top ] && echo $(TOP_SIGNOFF_JOBS) || echo $(SIGNOFF_JOBS)); \
	  signoff run signoff/$$level.toml --release -j $$jobs --out build/signoff/$$level > build/signoff/$$level.release.log 2>&1; \
	  result=$$?; \
	  grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF|  +fail|figures)' build/signoff/$$level.release.log; \
	  echo "$$level: exit status $$result"; \
	  [ $$result = 0 ] || status=1; \
	done; \
	exit $$status

# Checks that run on every landing
# The steps run side by side, each on its share of the cores. Every step
# writes build/ci/STEP.log and build/ci/STEP.status, and prints its verdict
# as it ends. The count at the end is taken from the status files, so a
# step that never ran counts against CI.
# The slice flow, the top's synthesis and the top's early check set the
# wall time. The steps beside them run at a lower priority, so that on a
# loaded machine that path keeps its cores.
CI_LOGS = build/ci
CI_SHARE = $(shell echo $$(( $(CORES) > 2 ? $(CORES) / 3 : 1 )))
CI_FUNCTION_CHECKS = lock,design,bench,coverage,mutants
CI_STEPS = function-qps_slice function-qps_top slice-global-place flow-gate early-qps_slice top-synth early-qps_top
SIGNOFF_LINES = ^(PASS|FAIL|OPEN|N/A|SIGNOFF|figures)|^ +(note|fail)

# Signoff builds its benches with make, so it gets none of CI's make flags.
# The flow steps' makes stop at the first error (--no-keep-going), because
# the flow would otherwise go on from the results of an earlier build.
CI_SIGNOFF = env -u MAKEFLAGS signoff run

ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); \
	start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory --keep-going --output-sync=target -j$(words $(CI_STEPS)) $(addprefix ci-,$(CI_STEPS)) || status=1; \
	passed=0; failed=0; missing=0; \
	for step in $(CI_STEPS); do \
	  result=$$(cat $(CI_LOGS)/$$step.status 2>/dev/null); \
	  if [ "$$result" = 0 ]; then passed=$$((passed + 1)); \
	  elif [ -z "$$result" ]; then missing=$$((missing + 1)); echo "$$step: not run"; \
	  else failed=$$((failed + 1)); echo "$$step: failed, see $(CI_LOGS)/$$step.log"; fi; \
	done; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$passed passed, $$failed failed, $$missing not run in $$((seconds / 60))m$$((seconds % 60))s: function, flow gate and early checks of qps_slice and qps_top"; \
	[ $$status = 0 ] && [ $$passed = $(words $(CI_STEPS)) ]

# Run one step of CI
# $(1) step, $(2) command, $(3) lines of its log to print
define ci_step
	@start=$$(date +%s); \
	{ $(2); } > $(CI_LOGS)/$(1).log 2>&1; status=$$?; \
	echo $$status > $(CI_LOGS)/$(1).status; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status = 0 ]; then verdict=passed; else verdict=FAILED; fi; \
	echo "== $(1) $$verdict in $$((seconds / 60))m$$((seconds % 60))s, log $(CI_LOGS)/$(1).log"; \
	grep -E '$(3)' $(CI_LOGS)/$(1).log | sed 's/^/   /'; \
	if [ $$status != 0 ]; then \
	  echo "   the end of the log:"; \
	  tail -n 15 $(CI_LOGS)/$(1).log | sed 's/^/   /'; \
	fi; \
	exit $$status
endef

.PHONY: $(addprefix ci-,$(CI_STEPS))

# Function checks of both levels
$(addprefix ci-function-,$(LEVELS)): ci-function-%:
	$(call ci_step,function-$*,nice -n 5 $(CI_SIGNOFF) signoff/$*.toml --only $(CI_FUNCTION_CHECKS) -j $(CI_SHARE) --out build/signoff/$*.ci,$(SIGNOFF_LINES))

# Slice flow through global placement
ci-slice-global-place:
	$(call ci_step,slice-global-place,$(MAKE) --no-print-directory --no-keep-going slice-global-place FLOW_THREADS=$(CI_SHARE),^Inputs of)

# Flow gate on the placed slice
# The gate's make takes the placed slice as it stands (-o), because the
# top's synthesis runs beside it and two makes that refresh the same stamps
# at once would race.
ci-flow-gate: ci-slice-global-place
	$(call ci_step,flow-gate,nice -n 5 $(MAKE) --no-print-directory --no-keep-going -o $(SLICE_RESULTS)/3_3_place_gp.odb ci-flow FLOW_THREADS=$(CI_SHARE),^(== |Flow gate |Floorplan check of |Scan chain check)|FAIL)

# Early check of the placed slice
ci-early-qps_slice: ci-slice-global-place
	$(call ci_step,early-qps_slice,nice -n 5 $(CI_SIGNOFF) signoff/qps_slice.toml --early $(SLICE_RESULTS)/3_3_place_gp.odb -j $(CI_SHARE) --out build/signoff/qps_slice.early,$(SIGNOFF_LINES))

# Slice abstract and top synthesis
ci-top-synth: ci-slice-global-place
	$(call ci_step,top-synth,$(MAKE) --no-print-directory --no-keep-going top-synth FLOW_THREADS=$(CI_SHARE),^Inputs of)

# Early check of the synthesized top
ci-early-qps_top: ci-top-synth
	$(call ci_step,early-qps_top,$(CI_SIGNOFF) signoff/qps_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -D slice_views=placed -j $(CI_SHARE) --out build/signoff/qps_top.early,$(SIGNOFF_LINES))
