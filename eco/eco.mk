# Steppings B and C: patched RTL, metal-only changes on the routed databases, and their sign-off

STEPPING_B_DIR = build/stepping_b
STEPPING_B_RTL = $(addprefix $(STEPPING_B_DIR)/,$(RTL_FILES))
STEPPING_B_RESULTS = $(FLOW_WORK)/results/asap7/switch_tile/stepping_b
STEPPING_B_REPORTS = $(FLOW_WORK)/reports/asap7/switch_tile/stepping_b
STEPPING_B_TAPS = eco/stepping_b_taps.txt
STEPPING_B_SIGNATURES = $(STEPPING_B_DIR)/signatures.tcl
BENCH_FILES = tb/tile_packet.sv tb/tile_model.sv tb/tile_scoreboard.sv tb/link_partner.sv tb/switch_tile_tb.sv
SIGNATURE_TESTS = drop routing mgmt reset workload all_vcs two_vc link_reset first_cycle credit latency one_vc

.PHONY: stepping-b-rtl stepping-b-synth stepping-b-bench stepping-b-signatures stepping-b-trial stepping-b-eco stepping-b-final stepping-b-report signoff-b \
	check-lower-layers check-lower-layers-bad check-eco-counts check-eco-counts-bad views-b

# Apply the RTL patch to a copy
$(STEPPING_B_DIR)/rtl.stamp: $(RTL_FILES) eco/stepping_b.patch
	rm -rf $(STEPPING_B_DIR)/rtl
	mkdir -p $(STEPPING_B_DIR)
	cp -r rtl $(STEPPING_B_DIR)/rtl
	patch -p1 -s -d $(STEPPING_B_DIR) < eco/stepping_b.patch
	touch $@

stepping-b-rtl: $(STEPPING_B_DIR)/rtl.stamp

# Synthesize the patched RTL, which equivalence compares with the changed layout
stepping-b-synth: $(STEPPING_B_DIR)/rtl.stamp
	$(MAKE) --no-print-directory $(STEPPING_B_DIR)/synth/switch_tile.v SYNTH_DIR=$(STEPPING_B_DIR)/synth RTL_FILES="$(STEPPING_B_RTL)"

# Testbench runs on the patched RTL
stepping-b-bench: $(STEPPING_B_DIR)/rtl.stamp $(MACRO_VIEW)
	signoff run signoff/switch_tile_b.toml --only design,bench --out build/signoff_b_bench

# Cross-check of the taps: nets of the routed stepping A netlist whose values in the bench runs
# match the RTL signals that the change needs. The change itself finds its taps by name.
$(STEPPING_B_DIR)/cells.v:
	mkdir -p $(STEPPING_B_DIR)
	python3 scripts/kit_models.py $(KIT_CELL_MODELS) $@

$(STEPPING_B_SIGNATURES): $(FLOW_RESULTS)/6_final.v eco/stepping_b_roles.txt scripts/eco_signatures.py $(STEPPING_B_DIR)/cells.v \
	$(BENCH_FILES) $(RTL_FILES)
	python3 scripts/eco_signatures.py --jobs 4 --roles eco/stepping_b_roles.txt \
	  --rtl-files $(SIM_MODELS) $(RTL_FILES) --netlist-files $(STEPPING_B_DIR)/cells.v sim/fakeregfile_32x46.v $< \
	  --bench-files $(BENCH_FILES) --tests $(SIGNATURE_TESTS) --work $(STEPPING_B_DIR)/signatures \
	  --rtl-simulate '$(call rtl_sim_command,files.f,signature_top)' \
	  --netlist-simulate '$(call netlist_sim_command,files.f,signature_top)' --output $@

stepping-b-signatures: $(STEPPING_B_SIGNATURES)

# Change the routed database with spare cells and route the changed nets
STEPPING_B_SCRIPTS = eco/stepping_b.tcl eco/change1_priority.tcl eco/change2_flag.tcl eco/spare_cells.tcl eco/route_changes.tcl

$(STEPPING_B_RESULTS)/6_1_fill.odb: $(STEPPING_B_TAPS) $(STEPPING_B_SCRIPTS) flow/global_route.tcl $(FLOW_RESULTS)/6_final.odb
	mkdir -p $(STEPPING_B_RESULTS) $(STEPPING_B_REPORTS) $(FLOW_WORK)/logs/asap7/switch_tile/stepping_b
	$(call eco_command,$(FLOW_RESULTS)/6_final.odb,$(abspath $(STEPPING_B_TAPS)),$@,$(STEPPING_B_REPORTS))
	cp $(FLOW_RESULTS)/6_final.sdc $(STEPPING_B_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/5_route.sdc $(STEPPING_B_RESULTS)/5_route.sdc

stepping-b-eco: $(STEPPING_B_RESULTS)/6_1_fill.odb

# Final report, DEF, netlist, parasitics and GDS of the changed database, as the flow writes them for stepping A
stepping-b-final: stepping-b-eco
	$(MAKE) --no-print-directory stepping-b-report FLOW_VARIANT=stepping_b

stepping-b-report:
	$(call flow_command,do-6_final.sdc do-6_report do-gds)

# Whole sign-off of stepping B
signoff-b: stepping-b-final stepping-b-synth $(MACRO_VIEW)
	signoff run signoff/switch_tile_b.toml -j $(THREADS) --out build/signoff_b

# Every mask through M1 of steppings B and C equal to stepping A's, and a copy with one more M1 shape refused
STEPPING_A_GDS = $(FLOW_RESULTS)/6_final.gds
STEPPING_B_GDS = $(STEPPING_B_RESULTS)/6_final.gds
STEPPING_C_GDS = $(FLOW_WORK)/results/asap7/switch_tile/stepping_c/6_final.gds

check-lower-layers:
	@status=0; \
	for changed in $(STEPPING_B_GDS) $(STEPPING_C_GDS); do \
	  $(PYTHON_EXE) scripts/check_lower_layers.py --base $(STEPPING_A_GDS) --changed $$changed || status=1; \
	done; exit $$status

check-lower-layers-bad:
	mkdir -p $(STEPPING_B_DIR)/bad
	$(PYTHON_EXE) tests/bad_inputs.py m1 $(STEPPING_B_GDS) $(STEPPING_B_DIR)/bad/extra_m1.gds
	@if $(PYTHON_EXE) scripts/check_lower_layers.py --base $(STEPPING_A_GDS) --changed $(STEPPING_B_DIR)/bad/extra_m1.gds; then \
	  echo "check-lower-layers passed a bad input"; exit 1; \
	else echo "check-lower-layers rejected its bad input"; fi

# Gates and flops of each change, from the stepping's spare map and the DEF, every cell in its place in the
# stepping it starts from, and maps with 31 gates and a moved spare refused
STEPPING_B_MAP = $(STEPPING_B_REPORTS)/spare_map.txt
STEPPING_B_DEF = $(STEPPING_B_RESULTS)/6_final.def
STEPPING_C_MAP = $(FLOW_WORK)/reports/asap7/switch_tile/stepping_c/spare_map.txt
STEPPING_C_DEF = $(FLOW_WORK)/results/asap7/switch_tile/stepping_c/6_final.def

check-eco-counts:
	@status=0; \
	python3 scripts/check_eco_counts.py --map $(STEPPING_B_MAP) --def $(STEPPING_B_DEF) --base $(FLOW_RESULTS)/6_final.def || status=1; \
	python3 scripts/check_eco_counts.py --map $(STEPPING_C_MAP) --def $(STEPPING_C_DEF) --base $(STEPPING_B_DEF) || status=1; \
	exit $$status

check-eco-counts-bad:
	mkdir -p $(STEPPING_B_DIR)/bad
	python3 tests/bad_inputs.py change $(STEPPING_B_MAP) $(STEPPING_B_DIR)/bad/spare_map.txt
	@if python3 scripts/check_eco_counts.py --map $(STEPPING_B_DIR)/bad/spare_map.txt --def $(STEPPING_B_DEF); then \
	  echo "check-eco-counts passed a map with 31 gates"; exit 1; \
	else echo "check-eco-counts rejected a map with 31 gates"; fi
	python3 tests/bad_inputs.py change $(STEPPING_C_MAP) $(STEPPING_B_DIR)/bad/spare_map_c.txt --change 3
	@if python3 scripts/check_eco_counts.py --map $(STEPPING_B_DIR)/bad/spare_map_c.txt --def $(STEPPING_C_DEF); then \
	  echo "check-eco-counts passed a map with 31 change 3 gates"; exit 1; \
	else echo "check-eco-counts rejected a map with 31 change 3 gates"; fi
	python3 tests/bad_inputs.py moved $(STEPPING_B_DEF) $(STEPPING_B_DIR)/bad/moved_spare.def
	@if python3 scripts/check_eco_counts.py --map $(STEPPING_B_MAP) --def $(STEPPING_B_DIR)/bad/moved_spare.def \
	  --base $(FLOW_RESULTS)/6_final.def; then \
	  echo "check-eco-counts passed a moved cell"; exit 1; \
	else echo "check-eco-counts rejected a moved cell"; fi

# Hand-off views of stepping B
views-b: stepping-b-final $(MACRO_VIEW)
	$(MAKE) --no-print-directory write-views FLOW_VARIANT=stepping_b SCAN_REFERENCE=$(STEPPING_A_NETLIST)

# Trial of both changes on a placed or globally routed stepping A database, timed with estimated wires
TRIAL_STAGE ?= 5_1_grt

stepping-b-trial:
	ECO_TAPS=$(abspath $(STEPPING_B_TAPS)) TRIAL_STAGE=$(TRIAL_STAGE) \
	  $(call flow_command,run RUN_SCRIPT=$(CURDIR)/eco/trial.tcl RUN_LOG_NAME_STEM=$(TRIAL_STAGE)_stepping_b_trial) \
	  | grep -E '^(trial|change|spare:|Startpoint|Endpoint|.*slack|.*[0-9] +-?[0-9.]+ +\(?VIOLATED)'

# Stepping C: change 3 on the routed stepping B database
STEPPING_C_DIR = build/stepping_c
STEPPING_C_RTL = $(addprefix $(STEPPING_C_DIR)/,$(RTL_FILES))
STEPPING_C_RESULTS = $(FLOW_WORK)/results/asap7/switch_tile/stepping_c
STEPPING_C_REPORTS = $(FLOW_WORK)/reports/asap7/switch_tile/stepping_c
STEPPING_C_TAPS = eco/stepping_c_taps.txt
STEPPING_C_SCRIPTS = eco/stepping_c.tcl eco/change3_class_rule.tcl eco/spares_in_use.tcl eco/spare_cells.tcl eco/route_changes.tcl

.PHONY: stepping-c-rtl stepping-c-synth stepping-c-bench stepping-c-trial stepping-c-eco stepping-c-final stepping-c-report \
	signoff-c views-c

# Apply the stepping C patch to a copy of the stepping B sources
$(STEPPING_C_DIR)/rtl.stamp: $(STEPPING_B_DIR)/rtl.stamp eco/stepping_c.patch
	rm -rf $(STEPPING_C_DIR)/rtl
	mkdir -p $(STEPPING_C_DIR)
	cp -r $(STEPPING_B_DIR)/rtl $(STEPPING_C_DIR)/rtl
	patch -p1 -s -d $(STEPPING_C_DIR) < eco/stepping_c.patch
	touch $@

stepping-c-rtl: $(STEPPING_C_DIR)/rtl.stamp

stepping-c-synth: $(STEPPING_C_DIR)/rtl.stamp
	$(MAKE) --no-print-directory $(STEPPING_C_DIR)/synth/switch_tile.v SYNTH_DIR=$(STEPPING_C_DIR)/synth RTL_FILES="$(STEPPING_C_RTL)"

stepping-c-bench: $(STEPPING_C_DIR)/rtl.stamp $(MACRO_VIEW)
	signoff run signoff/switch_tile_c.toml --only design,bench --out build/signoff_c_bench

# Change 3 on the routed stepping B database
$(STEPPING_C_RESULTS)/6_1_fill.odb: $(STEPPING_C_TAPS) $(STEPPING_C_SCRIPTS) flow/global_route.tcl $(STEPPING_B_RESULTS)/6_final.odb
	mkdir -p $(STEPPING_C_RESULTS) $(STEPPING_C_REPORTS) $(FLOW_WORK)/logs/asap7/switch_tile/stepping_c
	ECO_BASE_MAP=$(STEPPING_B_MAP) \
	  $(call eco_command,$(STEPPING_B_RESULTS)/6_final.odb,$(abspath $(STEPPING_C_TAPS)),$@,$(STEPPING_C_REPORTS),stepping_c)
	cp $(STEPPING_B_RESULTS)/6_final.sdc $(STEPPING_C_RESULTS)/6_1_fill.sdc
	cp $(STEPPING_B_RESULTS)/5_route.sdc $(STEPPING_C_RESULTS)/5_route.sdc

stepping-c-eco: $(STEPPING_C_RESULTS)/6_1_fill.odb

# Stepping B's final database, for a stepping C build that starts without it
$(STEPPING_B_RESULTS)/6_final.odb: $(STEPPING_B_RESULTS)/6_1_fill.odb
	$(MAKE) --no-print-directory stepping-b-report FLOW_VARIANT=stepping_b

$(STEPPING_C_RESULTS)/6_final.odb: $(STEPPING_C_RESULTS)/6_1_fill.odb
	$(MAKE) --no-print-directory stepping-b-report FLOW_VARIANT=stepping_c

stepping-c-final: stepping-c-eco
	$(MAKE) --no-print-directory stepping-b-report FLOW_VARIANT=stepping_c

# Whole sign-off of stepping C. SIGNOFF_C_OPTIONS=--record writes its figures to runs/signoff.csv
# in place of comparing them, for a first run.
SIGNOFF_C_OPTIONS ?=

signoff-c: stepping-c-final stepping-c-synth $(MACRO_VIEW)
	signoff run signoff/switch_tile_c.toml -j $(THREADS) $(SIGNOFF_C_OPTIONS) --out build/signoff_c

views-c: stepping-c-final $(MACRO_VIEW)
	$(MAKE) --no-print-directory write-views FLOW_VARIANT=stepping_c SCAN_REFERENCE=$(STEPPING_A_NETLIST)

# Trial of change 3 on the routed stepping B database, timed with estimated wires
stepping-c-trial:
	TRIAL_ODB=$(STEPPING_B_RESULTS)/6_final.odb ECO_TAPS=$(abspath $(STEPPING_C_TAPS)) \
	  $(call flow_command,run RUN_SCRIPT=$(CURDIR)/eco/trial_c.tcl RUN_LOG_NAME_STEM=stepping_c_trial) \
	  | grep -E '^(trial|change|spare:|Startpoint|Endpoint|.*slack|.*[0-9] +-?[0-9.]+ +\(?VIOLATED)'

# Own checks of the delivered steppings: scan shift through every chain, in stepping A's order, and
# four-state runs of the patched RTL and of the changed netlist
STEPPING_A_NETLIST = $(FLOW_RESULTS)/6_final.v
STEPPING_CHECKS = check-scan check-four-state check-four-state-netlist
stepping_checks = $(MAKE) --no-print-directory checks CHECKS="$(STEPPING_CHECKS)" CHECK_STAGE=6_final FLOW_VARIANT=$(1) \
	CHECK_WORK=build/checks_$(1) RTL_FILES="$(2)" SCAN_REFERENCE=$(STEPPING_A_NETLIST)

.PHONY: stepping-b-checks stepping-c-checks stepping-checks stepping-checks-bad

stepping-b-checks: $(STEPPING_B_RESULTS)/6_final.odb $(STEPPING_B_DIR)/rtl.stamp
	$(call stepping_checks,stepping_b,$(STEPPING_B_RTL))

stepping-c-checks: $(STEPPING_C_RESULTS)/6_final.odb $(STEPPING_C_DIR)/rtl.stamp
	$(call stepping_checks,stepping_c,$(STEPPING_C_RTL))

stepping-checks:
	@status=0; \
	$(MAKE) --no-print-directory stepping-b-checks || status=1; \
	$(MAKE) --no-print-directory stepping-c-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "stepping checks FAIL"; else echo "stepping checks PASS"; fi; \
	exit $$status

# Stepping B's netlist with two scan inputs swapped in one chain, which the trace refuses, and with two
# neighbouring flops exchanged, which keeps the chain's length and inversion, so that only the comparison
# with stepping A's chains refuses it
STEPPING_BAD = build/checks_stepping_b/bad
stepping_bad_scan = $(MAKE) --no-print-directory -f scripts/checks.mk check-scan FLOW_VARIANT=stepping_b \
	CHECK_WORK=$(STEPPING_BAD) CHECK_NETLIST=$(STEPPING_BAD)/$(1) SCAN_REFERENCE=$(STEPPING_A_NETLIST)

stepping-checks-bad: $(STEPPING_B_RESULTS)/6_final.odb
	mkdir -p $(STEPPING_BAD)
	python3 tests/bad_inputs.py chain $(STEPPING_B_RESULTS)/6_final.v $(STEPPING_BAD)/swapped_inputs.v
	@$(call expect_failure,$(call stepping_bad_scan,swapped_inputs.v),check-scan on stepping B with two scan inputs swapped)
	python3 tests/bad_inputs.py reorder $(STEPPING_B_RESULTS)/6_final.v $(STEPPING_BAD)/reordered_chain.v
	@$(call expect_failure,$(call stepping_bad_scan,reordered_chain.v),check-scan on stepping B with two flops exchanged)
	@echo "stepping-checks-bad PASS: check-scan rejected both copies of stepping B"
