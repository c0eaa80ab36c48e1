# Project checks on a placed or routed switch tile

CHECKS_MK := $(lastword $(MAKEFILE_LIST))
ifndef netlist_sim_command
ifeq ($(GRADE),1ghz)
include flow/grade_1ghz/grade.mk
endif
ifeq ($(DERIVATIVE),compact)
include flow/compact/compact.mk
endif
include tools/flow.mk
endif

CHECK_STAGE ?= 3_5_place_dp
OUTLINE_SCRIPT ?= flow/outline.tcl
CHECK_WORK ?= build/checks
CHECK_DEF ?= $(FLOW_RESULTS)/$(CHECK_STAGE).def
CHECK_NETLIST ?= $(FLOW_RESULTS)/$(CHECK_STAGE).v
CHECK_FLOORPLAN_DEF ?= $(FLOW_RESULTS)/2_1_floorplan.def
SIM_MODELS ?= sim/ICGx1_ASAP7_75t_R.v sim/fakeregfile_32x46.v
CELL_MODELS = $(CHECK_WORK)/cells.v
COMPACT_OUTLINE_DEF ?= $(CHECK_FLOORPLAN_DEF)
COMPACT_REFERENCE_DEF ?= $(FLOW_WORK)/results/asap7/switch_tile/base/6_final.def
COMPACT_LIMITS ?= signoff/switch_tile_compact.limits.toml
OUTLINE_CHECK = $(if $(filter compact,$(DERIVATIVE)),check-compact-outline,check-outline)
CHECKS = check-scan check-four-state check-four-state-netlist check-slvt check-spares $(OUTLINE_CHECK)

.PHONY: checks $(CHECKS) check-outline check-compact-outline checks-bad-inputs checks-bad-inputs-compact

checks:
	@failed=""; \
	for check in $(CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory -f $(CHECKS_MK) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks FAIL:$$failed"; exit 1; fi; \
	echo "checks PASS: $(CHECKS)"

$(FLOW_RESULTS)/$(CHECK_STAGE).v: $(FLOW_RESULTS)/$(CHECK_STAGE).odb
	$(call netlist_command,$(CHECK_STAGE))

$(CELL_MODELS):
	python3 scripts/kit_models.py $(KIT_CELL_MODELS) $@

# A stepping's chains must also repeat those of the netlist it was changed from, flop for flop
SCAN_REFERENCE ?=
SCAN_REPORT ?= $(CHECK_WORK)/scan_chains.csv

check-scan: $(CHECK_NETLIST) $(CELL_MODELS)
	python3 scripts/check_scan.py --netlist $(CHECK_NETLIST) --work $(CHECK_WORK)/scan \
	  --cell-models $(CELL_MODELS) --simulate '$(call netlist_sim_command,files.f,scan_shift_tb)' \
	  --report $(SCAN_REPORT) $(if $(SCAN_REFERENCE),--reference $(SCAN_REFERENCE))

check-four-state:
	scripts/check_four_state.sh $(CHECK_WORK)/four_state '$(call rtl_sim_command,files.f,four_state_tb)' \
	  $(RTL_FILES) $(SIM_MODELS)

check-four-state-netlist: $(CHECK_NETLIST) $(CELL_MODELS)
	scripts/check_four_state.sh $(CHECK_WORK)/four_state_netlist '$(call netlist_sim_command,files.f,four_state_tb)' \
	  $(CELL_MODELS) sim/fakeregfile_32x46.v $(CHECK_NETLIST)

check-slvt:
	python3 scripts/check_slvt.py $(CHECK_DEF)

check-spares:
	python3 scripts/check_spares.py --def $(CHECK_DEF) --platform $(PLATFORM_DIR) $(if $(SPARE_SHARE),--share $(SPARE_SHARE))

# Pin sides and order come from the floorplan check. Its placed utilization is held at the placed
# stage in CI, because fill and decap cells of a routed stage count there too.
check-outline:
	python3 scripts/check_outline.py --def $(CHECK_FLOORPLAN_DEF) --platform $(PLATFORM_DIR)
	python3 scripts/check_floorplan.py --def $(CHECK_DEF) --config $(FLOW_CONFIG) --outline $(OUTLINE_SCRIPT) --platform $(PLATFORM_DIR) \
	  --skip keepouts --skip macros --skip chains --skip layers --skip utilization

# The compact derivative keeps stepping A's die height and west edge in a shorter depth
compact_outline_check = python3 scripts/check_compact_outline.py --def $(1) --reference $(2) --limits $(3) \
	--outline $(OUTLINE_SCRIPT) --platform $(PLATFORM_DIR)

check-compact-outline:
	$(call compact_outline_check,$(COMPACT_OUTLINE_DEF),$(COMPACT_REFERENCE_DEF),$(COMPACT_LIMITS))

# Run each check on a doctored copy, which it must reject
BAD = $(CHECK_WORK)/bad
expect_failure = if $(1); then echo "$(2) passed a bad input"; exit 1; else echo "$(2) rejected its bad input"; fi

checks-bad-inputs: $(CHECK_NETLIST)
	mkdir -p $(BAD)
	python3 tests/bad_inputs.py chain $(CHECK_NETLIST) $(BAD)/broken_chain.v
	@$(call expect_failure,$(MAKE) --no-print-directory -f $(CHECKS_MK) check-scan CHECK_NETLIST=$(BAD)/broken_chain.v CHECK_WORK=$(BAD),check-scan)
	python3 tests/bad_inputs.py gate $(CHECK_NETLIST) $(BAD)/stuck_gate.v
	@$(call expect_failure,$(MAKE) --no-print-directory -f $(CHECKS_MK) check-scan CHECK_NETLIST=$(BAD)/stuck_gate.v CHECK_WORK=$(BAD),check-scan)
	python3 tests/bad_inputs.py reset $(BAD)/rtl
	@$(call expect_failure,$(MAKE) --no-print-directory -f $(CHECKS_MK) check-four-state RTL_FILES="$(addprefix $(BAD)/rtl/,$(notdir $(RTL_FILES)))" CHECK_WORK=$(BAD),check-four-state)
	@$(call expect_failure,python3 scripts/check_slvt.py $(CHECK_DEF) --limit 5,check-slvt)
	python3 tests/bad_inputs.py spares $(CHECK_DEF) $(BAD)/spares_30um.def --pitch 30
	@$(call expect_failure,$(MAKE) --no-print-directory -f $(CHECKS_MK) check-spares CHECK_DEF=$(BAD)/spares_30um.def,check-spares)
	python3 tests/bad_inputs.py rows $(CHECK_FLOORPLAN_DEF) $(BAD)/short_core.def
	@$(call expect_failure,python3 scripts/check_outline.py --def $(BAD)/short_core.def --platform $(PLATFORM_DIR),check-outline)
	@echo "checks-bad-inputs PASS: every check rejected its bad input"

checks-bad-inputs-compact:
	mkdir -p $(BAD)
	python3 tests/bad_inputs.py track $(COMPACT_OUTLINE_DEF) $(BAD)/west_pin_track.def
	@$(call expect_failure,$(call compact_outline_check,$(BAD)/west_pin_track.def,$(COMPACT_REFERENCE_DEF),$(COMPACT_LIMITS)),check-compact-outline on west_pin_track.def)
	python3 tests/bad_inputs.py north $(COMPACT_OUTLINE_DEF) $(BAD)/north_reset.def
	@$(call expect_failure,$(call compact_outline_check,$(BAD)/north_reset.def,$(COMPACT_REFERENCE_DEF),$(COMPACT_LIMITS)),check-compact-outline on north_reset.def)
	python3 tests/bad_inputs.py wide $(COMPACT_OUTLINE_DEF) $(BAD)/wide_die.def --limits $(COMPACT_LIMITS)
	@$(call expect_failure,$(call compact_outline_check,$(BAD)/wide_die.def,$(COMPACT_REFERENCE_DEF),$(COMPACT_LIMITS)),check-compact-outline on wide_die.def)
	python3 tests/bad_inputs.py rows $(COMPACT_OUTLINE_DEF) $(BAD)/compact_short_core.def
	@$(call expect_failure,$(call compact_outline_check,$(BAD)/compact_short_core.def,$(COMPACT_REFERENCE_DEF),$(COMPACT_LIMITS)),check-compact-outline on compact_short_core.def)
	python3 tests/bad_inputs.py goal $(COMPACT_LIMITS) $(BAD)/no_area_goal.toml
	@$(call expect_failure,$(call compact_outline_check,$(COMPACT_OUTLINE_DEF),$(COMPACT_REFERENCE_DEF),$(BAD)/no_area_goal.toml),check-compact-outline on no_area_goal.toml)
	@$(call expect_failure,$(call compact_outline_check,$(COMPACT_OUTLINE_DEF),$(BAD)/missing_reference.def,$(COMPACT_LIMITS)),check-compact-outline without its reference DEF)
	@echo "checks-bad-inputs-compact PASS: the compact outline check rejected every bad input"
