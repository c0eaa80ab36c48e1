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
CHECKS = check-scan check-four-state check-four-state-netlist check-slvt check-spares check-outline

.PHONY: checks $(CHECKS) checks-bad-inputs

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

check-scan: $(CHECK_NETLIST) $(CELL_MODELS)
	python3 scripts/check_scan.py --netlist $(CHECK_NETLIST) --work $(CHECK_WORK)/scan \
	  --cell-models $(CELL_MODELS) --simulate '$(call netlist_sim_command,files.f,scan_shift_tb)'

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
