# Switch tile build

SHELL := bash
.DEFAULT_GOAL := ci

# GRADE=1ghz builds the 1 GHz speed grade with its own RTL, constraints, settings and results
GRADE ?=
ifeq ($(GRADE),1ghz)
include flow/grade_1ghz/grade.mk
endif
# DERIVATIVE=compact builds the compact derivative with its own outline, settings and results
DERIVATIVE ?=
ifeq ($(DERIVATIVE),compact)
include flow/compact/compact.mk
endif

include flow/Makefile.inc
-include model/model.mk
-include scripts/checks.mk

PLACED_STAGE = 3_5_place_dp
PLACED_DEF = $(FLOW_RESULTS)/$(PLACED_STAGE).def
EARLY_DIR ?= build/signoff_early

.PHONY: bench eq early placed-checks signoff signoff-1ghz signoff-compact own-checks grade-own-checks compact-own-checks macro-views

# Buffer macro view without the kit's placeholder internal power
MACRO_VIEW = build/macro/fakeregfile_32x46.lib

$(MACRO_VIEW): scripts/macro_liberty.py | build
	python3 scripts/macro_liberty.py $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib $@

macro-views: $(MACRO_VIEW)

bench early ci-bench signoff-full signoff-timing: $(MACRO_VIEW)

build:
	mkdir -p $@

# Testbench runs
bench: | build
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_bench

# Placed design against the constraints, the macro rules and the supplies
placed-checks: place
	$(call placed_checks_command,$(PLACED_STAGE))

# Equivalence of the last placed netlist with the RTL
eq: place
	mkdir -p $(EQ_DIR)/in
	$(call netlist_command,$(PLACED_STAGE))
	$(eq_reference_command)
	$(call eq_job_command,$(FLOW_RESULTS)/$(PLACED_STAGE).v)
	$(eq_command)

# Constraints and taps on the placed DEF
early: place
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PLACED_DEF) --out $(EARLY_DIR)

# Whole sign-off of the three steppings, the 1 GHz grade and the compact derivative, and the own checks on
# the routed designs. The three layouts are built side by side first, each on a third of the threads, as makes
# of their own, because the flow's makefile does not run its stages in parallel. The sign-off runs then follow
# one at a time, while the own checks of the three layouts run beside them on a few threads, and those of
# steppings B and C once both are routed. Every step runs even when an earlier one fails, so that one call
# shows all that is open.
OWN_CHECK_THREADS ?= 3
# --record makes the compact's first whole run write its figures to runs/signoff.csv in place of comparing them
COMPACT_SIGNOFF_OPTIONS ?=

signoff: | build
	@status=0; \
	$(MAKE) --no-print-directory $(MACRO_VIEW) stepping-c-rtl || status=1; \
	third=$$(( $(THREADS) / 3 + 2 )); \
	( $(MAKE) --no-print-directory gds THREADS=$$third > build/layout_base.log 2>&1 ) & base=$$!; \
	( $(MAKE) --no-print-directory grade-gds THREADS=$$third > build/layout_grade_1ghz.log 2>&1 ) & grade=$$!; \
	( $(MAKE) --no-print-directory compact-gds THREADS=$$third > build/layout_compact.log 2>&1 ) & compact=$$!; \
	wait $$base || { status=1; tail -20 build/layout_base.log; }; \
	wait $$grade || { status=1; tail -20 build/layout_grade_1ghz.log; }; \
	wait $$compact || { status=1; tail -20 build/layout_compact.log; }; \
	( $(MAKE) --no-print-directory own-checks THREADS=$(OWN_CHECK_THREADS) > build/own_checks.log 2>&1 ) & checks=$$!; \
	$(MAKE) --no-print-directory signoff-full || status=1; \
	$(MAKE) --no-print-directory signoff-b || status=1; \
	$(MAKE) --no-print-directory signoff-c || status=1; \
	( $(MAKE) --no-print-directory stepping-checks THREADS=$(OWN_CHECK_THREADS) > build/stepping_checks.log 2>&1 ) & steppings=$$!; \
	$(MAKE) --no-print-directory check-lower-layers || status=1; \
	$(MAKE) --no-print-directory check-eco-counts || status=1; \
	$(MAKE) --no-print-directory grade-signoff-full || status=1; \
	$(MAKE) --no-print-directory compact-signoff-full SIGNOFF_OPTIONS="$(COMPACT_SIGNOFF_OPTIONS)" || status=1; \
	wait $$checks || status=1; \
	wait $$steppings || status=1; \
	cat build/own_checks.log build/stepping_checks.log; \
	exit $$status

# Own checks of the routed stepping A, grade and compact layouts, and the unchanged inputs of the released designs
own-checks:
	@status=0; \
	$(MAKE) --no-print-directory checks CHECK_STAGE=6_final || status=1; \
	$(MAKE) --no-print-directory grade-own-checks || status=1; \
	$(MAKE) --no-print-directory compact-own-checks || status=1; \
	$(MAKE) --no-print-directory check-release-inputs || status=1; \
	$(MAKE) --no-print-directory check-derivative-inputs || status=1; \
	if [ $$status -ne 0 ]; then echo "own checks FAIL"; else echo "own checks PASS"; fi; \
	exit $$status

# Whole sign-off of the 1 GHz grade and its own checks on the routed layout. Its [frozen] table
# starts from stepping A's routed layout, which is built first.
signoff-1ghz:
	@status=0; \
	$(MAKE) --no-print-directory final || status=1; \
	$(MAKE) --no-print-directory grade-signoff-full || status=1; \
	$(MAKE) --no-print-directory grade-own-checks || status=1; \
	exit $$status

grade-own-checks:
	@status=0; \
	$(MAKE) --no-print-directory grade-checks CHECK_STAGE=6_final || status=1; \
	$(MAKE) --no-print-directory grade-clock-report CLOCK_STAGE=6_final \
	  CLOCK_SPEF=$(FLOW_WORK)/results/asap7/switch_tile/grade_1ghz/6_final.spef || status=1; \
	$(MAKE) --no-print-directory grade-loop-reserve || status=1; \
	exit $$status

# Whole sign-off of the compact derivative and its own checks on the routed layout. Its [frozen] table
# starts from stepping A's routed layout, which is built first.
signoff-compact:
	@status=0; \
	$(MAKE) --no-print-directory final || status=1; \
	$(MAKE) --no-print-directory compact-signoff-full || status=1; \
	$(MAKE) --no-print-directory compact-own-checks || status=1; \
	exit $$status

compact-own-checks:
	@status=0; \
	$(MAKE) --no-print-directory compact-checks CHECK_STAGE=6_final || status=1; \
	$(MAKE) --no-print-directory compact-clock-report CLOCK_STAGE=6_final \
	  CLOCK_SPEF=$(FLOW_WORK)/results/asap7/switch_tile/compact/6_final.spef || status=1; \
	$(MAKE) --no-print-directory compact-loop-reserve || status=1; \
	exit $$status

# An explicit signoff-full rule in flow/Makefile.inc takes precedence over this pattern.
signoff-%:
	@echo "make: no rule for $@ in flow/Makefile.inc, so the full sign-off can't run" >&2
	@exit 1

# CI
#
# Mutants run in CI since every bench run passes, and coverage since RTL freeze
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
CI_DIR ?= build/ci
CI_LOGS = $(CI_DIR)/logs
CI_SETTINGS = SYNTH_DIR=$(CI_DIR)/synth FLOW_WORK=$(CURDIR)/$(CI_DIR)/flow \
	EQ_DIR=$(CI_DIR)/eq EARLY_DIR=$(CI_DIR)/signoff_early

# The compact shares the flow's work folder under its own variant. Its other folders must differ from the
# base's, because these settings override the ones in flow/compact/compact.mk.
CI_COMPACT_DIR = $(CI_DIR)/compact
CI_COMPACT_SETTINGS = SYNTH_DIR=$(CI_COMPACT_DIR)/synth FLOW_WORK=$(CURDIR)/$(CI_DIR)/flow \
	EQ_DIR=$(CI_COMPACT_DIR)/eq EARLY_DIR=$(CI_COMPACT_DIR)/signoff_early CHECK_WORK=$(CI_COMPACT_DIR)/checks

# Lanes run side by side and the steps of a lane one after another, each as STEP:THREADS.
# The largest count of each lane adds up to the 15 cores of a CI machine.
CI_LANES = bench steppings base compact
CI_LANE_bench = ci-bench:6
CI_LANE_steppings = ci-bench-b:3 ci-bench-c:3 ci-bench-1ghz:3
CI_LANE_base = ci-place:3 ci-eq:3 ci-placed-checks:3 ci-early:3 ci-floorplan:1
CI_LANE_compact = ci-compact-place:3 ci-compact-early:3 ci-compact-floorplan:1 ci-compact-outline:1
CI_STEPS = $(foreach lane,$(CI_LANES),$(foreach entry,$(CI_LANE_$(lane)),$(firstword $(subst :, ,$(entry)))))

# A step waits for what it needs, as STEP:NEED, and is not run when that did not pass.
# The compact's outline is held against the base's floorplan.
CI_PLACED_STEPS = ci-placed-checks ci-eq ci-early ci-floorplan
CI_COMPACT_PLACED_STEPS = ci-compact-early ci-compact-floorplan ci-compact-outline
CI_NEEDS = $(addsuffix :ci-place,$(CI_PLACED_STEPS) ci-compact-outline) \
	$(addsuffix :ci-compact-place,$(CI_COMPACT_PLACED_STEPS))
CI_UNRUN_NEEDS = $(sort $(foreach pair,$(CI_NEEDS),$(if $(filter $(firstword $(subst :, ,$(pair))),$(CI_STEPS)), \
	$(filter-out $(CI_STEPS),$(lastword $(subst :, ,$(pair)))))))
CI_BASE_FLOORPLAN = $(CURDIR)/$(CI_DIR)/flow/results/asap7/switch_tile/base/2_1_floorplan.def

.PHONY: ci ci-inputs $(CI_STEPS)

# Run one step in the background into its own log, and keep its result and seconds beside it
define ci_step_function
ci_step() { \
  local step=$$1 threads=$$2 pair need seconds result start; \
  for pair in $(CI_NEEDS); do \
    [ "$${pair%%:*}" = "$$step" ] || continue; \
    need=$${pair#*:}; \
    until [ -f $(CI_LOGS)/$$need.result ]; do sleep 5; done; \
    read -r seconds result < $(CI_LOGS)/$$need.result; \
    if [ "$$result" != pass ]; then \
      echo "0 not run" > $(CI_LOGS)/$$step.result; echo "ci: $$step not run, $$need did not pass"; return; \
    fi; \
  done; \
  echo "ci: $$step started with THREADS=$$threads"; \
  start=$$(date +%s); \
  if $(MAKE) --no-print-directory $$step THREADS=$$threads > $(CI_LOGS)/$$step.log 2>&1; then result=pass; else result=FAIL; fi; \
  seconds=$$(( $$(date +%s) - start )); \
  echo "$$seconds $$result" > $(CI_LOGS)/$$step.part && mv $(CI_LOGS)/$$step.part $(CI_LOGS)/$$step.result; \
  echo "ci: $$step $$result in $$seconds s"; \
}
endef

# Run every step and fail at the end if any failed. The inputs that several steps share are built first,
# because their rules copy and patch RTL in place. If that fails, the lanes run one at a time.
ci: | build
	@$(ci_tools_command)
	@test -f "$(FLOW_HOME)/Makefile" || { echo "ci: no flow scripts in FLOW_HOME ($(FLOW_HOME))" >&2; exit 1; }
	@$(if $(CI_UNRUN_NEEDS),echo "ci: no lane runs $(CI_UNRUN_NEEDS) that other steps need" >&2; exit 1)
	@$(ci_step_function); \
	rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); begin=$$(date +%s); serial=""; \
	ci_step ci-inputs 1 || true; \
	read -r seconds result < $(CI_LOGS)/ci-inputs.result; \
	[ "$$result" = pass ] || { serial=1; echo "ci: shared inputs failed, lanes run one at a time"; }; \
	$(foreach lane,$(CI_LANES),( for entry in $(CI_LANE_$(lane)); do ci_step $${entry%:*} $${entry#*:}; done ) & \
	  [ -z "$$serial" ] || wait;) \
	wait; \
	failed=""; summary=""; \
	for step in ci-inputs $(CI_STEPS); do \
	  if [ -f $(CI_LOGS)/$$step.result ]; then read -r seconds result < $(CI_LOGS)/$$step.result; \
	  else seconds=0; result=FAIL; fi; \
	  [ "$$result" = pass ] || failed+=" $$step"; \
	  if [ "$$result" = FAIL ]; then echo; echo "ci: $$step failed, end of $(CI_LOGS)/$$step.log:"; tail -20 $(CI_LOGS)/$$step.log; fi; \
	  summary+=$$(printf '%-22s %-8s %5d s' $$step "$$result" $$seconds)$$'\n'; \
	done; \
	echo; echo -n "$$summary"; printf '%-31s %5d s\n' total $$(( $$(date +%s) - begin )); \
	if [ -n "$$failed" ]; then echo "ci: FAILED:$$failed"; exit 1; fi; \
	echo "ci: passed"

ci-inputs: $(MACRO_VIEW) stepping-b-rtl stepping-c-rtl grade-rtl

ci-bench: | build
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/signoff_bench

# Stepping B's testbench runs on its patched RTL
ci-bench-b: | build
	$(MAKE) --no-print-directory stepping-b-rtl $(MACRO_VIEW)
	signoff run signoff/switch_tile_b.toml -j $(THREADS) --only lock,design,bench --out $(CI_DIR)/signoff_bench_b

# Stepping C's testbench runs on its patched RTL
ci-bench-c: | build
	$(MAKE) --no-print-directory stepping-c-rtl $(MACRO_VIEW)
	signoff run signoff/switch_tile_c.toml -j $(THREADS) --only lock,design,bench --out $(CI_DIR)/signoff_bench_c

# The 1 GHz grade's testbench runs on its RTL copy
ci-bench-1ghz: | build
	$(MAKE) --no-print-directory grade-rtl $(MACRO_VIEW)
	signoff run signoff/switch_tile_1ghz.toml -j $(THREADS) --only lock,design,bench --out $(CI_DIR)/signoff_bench_1ghz

ci-place: | build
	$(MAKE) --no-print-directory place $(CI_SETTINGS)

# Run the later steps on what ci-place left, without placing again
ci-placed-checks ci-eq ci-early: | build
	$(MAKE) --no-print-directory -o place $(patsubst ci-%,%,$@) $(CI_SETTINGS)

ci-floorplan: | build
	$(MAKE) --no-print-directory -o place check-floorplan $(CI_SETTINGS)

# Compact derivative through placement, and its checks on what that left
ci-compact-place: | build
	$(MAKE) --no-print-directory compact-place $(CI_COMPACT_SETTINGS)

ci-compact-early: | build
	$(MAKE) --no-print-directory DERIVATIVE=compact -o place early $(CI_COMPACT_SETTINGS)

ci-compact-floorplan: | build
	$(MAKE) --no-print-directory DERIVATIVE=compact -o place check-floorplan $(CI_COMPACT_SETTINGS)

ci-compact-outline: | build
	$(MAKE) --no-print-directory DERIVATIVE=compact -o place check-compact-outline $(CI_COMPACT_SETTINGS) \
	  COMPACT_REFERENCE_DEF=$(CI_BASE_FLOORPLAN)

# Steppings B and C
include eco/eco.mk

# 1 GHz speed grade: stepping C's RTL with the grade's own patch, laid out anew at 1.000 ns
GRADE_DIR = build/grade_1ghz
# The grade's own RTL patch, applied after stepping C's. None is needed at present: the grade signs off
# without the route compute patch of commit 4630e8f (Runs, Route compute at 1.000 ns).
GRADE_PATCH ?=
GRADE_TARGETS = synth floorplan place cts grt route final gds checks signoff-full signoff-timing \
	check-floorplan placed-checks eq early layout-image layout-figure floorplan-figure route-estimate clock-report views

GRADE_TARGETS += loop-reserve loop-reserve-bad path-classes

.PHONY: grade-rtl $(addprefix grade-,$(GRADE_TARGETS)) loop-reserve loop-reserve-bad path-classes check-release-inputs \
	check-derivative-inputs

# The stamp names the patch and its content, so a copy made with another patch, or none, is made again
GRADE_PATCH_ID = $(if $(GRADE_PATCH),$(GRADE_PATCH) $(firstword $(shell sha256sum $(GRADE_PATCH))),none)
ifneq ($(GRADE_PATCH_ID),$(shell cat $(GRADE_DIR)/rtl.stamp 2>/dev/null))
$(shell rm -f $(GRADE_DIR)/rtl.stamp)
endif

$(GRADE_DIR)/rtl.stamp: build/stepping_c/rtl.stamp $(GRADE_PATCH)
	rm -rf $(GRADE_DIR)/rtl
	mkdir -p $(GRADE_DIR)
	cp -r build/stepping_c/rtl $(GRADE_DIR)/rtl
	$(if $(GRADE_PATCH),patch -p1 -s -d $(GRADE_DIR) < $(GRADE_PATCH))
	echo "$(GRADE_PATCH_ID)" > $@

grade-rtl: $(GRADE_DIR)/rtl.stamp

$(addprefix grade-,$(GRADE_TARGETS)): grade-%: grade-rtl $(MACRO_VIEW)
	$(MAKE) --no-print-directory GRADE=1ghz $*

# Routed setup slack on the registers that a grant loads, against 40 ps, and a copy with slow wires refused
LOOP_RESERVE_SDC ?= flow/grade_1ghz/loop_reserve.sdc

loop-reserve:
	$(call loop_reserve_command,$(FLOW_RESULTS),$(SYNTH_SDC),$(LOOP_RESERVE_SDC),$(FLOW_LOGS)/6_final_loop_reserve.log)

loop-reserve-bad:
	mkdir -p $(GRADE_DIR)/bad
	cp $(FLOW_RESULTS)/6_final.odb $(GRADE_DIR)/bad/6_final.odb
	python3 tests/bad_inputs.py wires $(FLOW_RESULTS)/6_final.spef $(GRADE_DIR)/bad/6_final.spef
	@if ( $(call loop_reserve_command,$(GRADE_DIR)/bad,$(SYNTH_SDC),$(LOOP_RESERVE_SDC),$(GRADE_DIR)/bad/loop_reserve.log) ); then \
	  echo "loop-reserve passed a layout with slow wires"; exit 1; \
	else echo "loop-reserve rejected a layout with slow wires"; fi

# Worst path to each endpoint by class: CLASS_STAGE, under CLASS_SLACK_MAX ps
CLASS_STAGE ?= 6_final
CLASS_SLACK_MAX ?= 0
path-classes:
	$(call path_classes_command,$(CLASS_STAGE),$(CLASS_SLACK_MAX),$(if $(filter 6_final,$(CLASS_STAGE)),CLASS_SPEF=$(FLOW_RESULTS)/6_final.spef) \
	  $(if $(filter 3_%,$(CLASS_STAGE)),,CLASS_CLOCK_BUILT=1) $(if $(filter 5_1_grt,$(CLASS_STAGE)),CLASS_ESTIMATE=global_routing))

# Build inputs of steppings A, B and C unchanged since release 1.1
RELEASE_11 = 565fe1c

check-release-inputs:
	scripts/check_release_inputs.sh $(RELEASE_11)

# Build inputs of steppings A, B and C and the grade unchanged since the compact derivative began
COMPACT_BASE = 7a68df4

check-derivative-inputs:
	scripts/check_release_inputs.sh $(COMPACT_BASE) "" grade

# The grade's synthesized netlist against stepping C's RTL, whose function the grade keeps cycle for cycle
GRADE_EQ_STEPPING_C_DIR = $(GRADE_DIR)/eq_stepping_c

.PHONY: grade-eq-stepping-c grade-eq-stepping-c-run

grade-eq-stepping-c: grade-synth
	$(MAKE) --no-print-directory GRADE=1ghz grade-eq-stepping-c-run EQ_DIR=$(GRADE_EQ_STEPPING_C_DIR) RTL_FILES="$(STEPPING_C_RTL)"

grade-eq-stepping-c-run:
	mkdir -p $(EQ_DIR)/in
	$(eq_reference_command)
	$(call eq_job_command,$(NETLIST))
	$(eq_command)

# Hand-off views of the 1 GHz grade and its spare map
.PHONY: views-1ghz
views-1ghz: grade-views

# Compact derivative: stepping C's RTL, unchanged, in a smaller outline behind the same port strip
COMPACT_TARGETS = synth floorplan place cts grt route final gds checks signoff-full signoff-timing \
	check-floorplan placed-checks eq early layout-image layout-figure floorplan-figure route-estimate clock-report views \
	loop-reserve path-classes

.PHONY: $(addprefix compact-,$(COMPACT_TARGETS))

$(addprefix compact-,$(COMPACT_TARGETS)): compact-%: stepping-c-rtl $(MACRO_VIEW)
	$(MAKE) --no-print-directory DERIVATIVE=compact $*

# Wire and cell demand by region and port row on a globally routed stage, and the widths that it derives
DEMAND_STAGE ?= 5_1_grt
DEMAND_DIR ?= build/demand/$(FLOW_VARIANT)
DEMAND_DENSITY ?= 0.70
DEMAND_DIE_DEPTH ?= 93.08

.PHONY: demand
demand: grt
	mkdir -p $(DEMAND_DIR)
	$(call demand_dump_command,$(DEMAND_STAGE),$(DEMAND_DIR))
	python3 scripts/measure_demand.py --dump $(DEMAND_DIR) --outline $(OUTLINE_SCRIPT) --platform $(PLATFORM_DIR) \
	  --congestion $(FLOW_WORK)/reports/asap7/switch_tile/$(FLOW_VARIANT)/congestion.rpt --output $(DEMAND_DIR)/demand.csv \
	  --density $(DEMAND_DENSITY) --die-depth $(DEMAND_DIE_DEPTH)

# Hand-off views of the compact derivative and its spare map
.PHONY: views-compact
views-compact: compact-views
