# Tool commands and options
# Synthesis: gatesyn. Layout: laypnr under the OpenROAD flow scripts. Simulation: poppy. Equivalence: eqcheck.

THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYPNR_EXE := $(shell command -v laypnr)
OPENROAD_IMAGE_EXE := $(shell command -v openroad)

# Synthesis
SYNTH_DIR ?= build/synth
RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(wildcard rtl/*.sv))
SYNTH_SDC ?= constraints/func.sdc

synth_command = gatesyn tools/synth.tcl $(1) $(PLATFORM_DIR) $(THREADS) $(SYNTH_SDC) $(2) > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; exit 1)

# Layout through the flow scripts, with laypnr in place of openroad.
# The netlist comes from gatesyn, so the flow's own synthesis targets are marked old (-o).
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_VARIANT ?= base
FLOW_CONFIG ?= flow/config.mk
NETLIST ?= $(SYNTH_DIR)/switch_tile.v
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/switch_tile/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/switch_tile/$(FLOW_VARIANT)

flow_command = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	OPENROAD_EXE=$(LAYPNR_EXE) NUM_CORES=$(THREADS) SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc $(addprefix -o ,$(FLOW_OLD_FILES)) $(1)

# A stage's database as DEF, which openroad and sign-off read
def_command = STAGE_ODB=$(FLOW_RESULTS)/$(1).odb STAGE_DEF=$(FLOW_RESULTS)/$(1).def \
	$(LAYPNR_EXE) -no_init -threads $(THREADS) -exit flow/write_def.tcl > $(FLOW_LOGS)/$(1)_def.log 2>&1

# Global route estimate on a placed database
route_estimate_command = STAGE_ODB=$(FLOW_RESULTS)/$(1).odb STAGE_REPORT=$(FLOW_WORK)/$(FLOW_VARIANT)_congestion.rpt \
	$(LAYPNR_EXE) -no_init -threads $(THREADS) -exit flow/route_estimate.tcl > $(FLOW_LOGS)/$(1)_route_estimate.log 2>&1

# Layout picture from a DEF, by openroad, optionally of a given height in pixels
image_command = QT_QPA_PLATFORM=offscreen STAGE_DEF=$(FLOW_RESULTS)/$(1).def STAGE_IMAGE=$(2) PLATFORM_DIR=$(PLATFORM_DIR) \
	IMAGE_HEIGHT=$(3) $(OPENROAD_IMAGE_EXE) -no_init -exit flow/image.tcl > $(FLOW_LOGS)/$(1)_image.log 2>&1

# Clock report of a stage database at each corner, by laypnr
CLOCK_CORNERS ?= slow typical fast
clock_report_command = status=0; for corner in $(CLOCK_CORNERS); do \
	  log=$(FLOW_LOGS)/$(1)_clock_$$corner.log; \
	  STAGE_ODB=$(FLOW_RESULTS)/$(1).odb CLOCK_CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYPNR_EXE) -no_init -threads $(THREADS) -exit scripts/clock_report.tcl > $$log 2>&1 || status=1; \
	  grep -v '^\(read\|generated\|\[\)' $$log; \
	done; exit $$status

# A copy of a stage database with one output tap made late, for the clock report to refuse
clock_fault_command = STAGE_ODB=$(FLOW_RESULTS)/$(1).odb FAULT_ODB=$(2) \
	$(LAYPNR_EXE) -no_init -threads $(THREADS) -exit scripts/clock_fault.tcl > $(2).log 2>&1

# Equivalence of the last placed netlist with the RTL, with scan held off and its outputs removed
EQ_DIR ?= build/eq
eq_reference_command = gatesyn ref --top switch_tile --lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib \
	--remove-port scan_out -o $(EQ_DIR)/in/ref.v $(RTL_FILES)
eq_command = cd $(EQ_DIR) && eqcheck --config job.yaml

# Four-state simulation
POPPY_SEED ?= 1
poppy_command = poppy sim -f $(1) --top $(2) --seed $(POPPY_SEED)

# ---------------------------------------------------------------------------
# Project checks: scan shift and four-state simulation
# ---------------------------------------------------------------------------

# scripts/checks.mk passes these command lines to the check scripts, which run them in their work folder.
rtl_sim_command = $(call poppy_command,$(1),$(2))

# A netlist runs from X with the kit's cell models and without timing.
netlist_sim_command = poppy sim -f $(1) --top $(2) --seed $(POPPY_SEED) -nospecify --timescale 1ns/10ps
KIT_CELL_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell

# ---------------------------------------------------------------------------
# CI: placed checks, placed netlist and equivalence
# ---------------------------------------------------------------------------

# Log lines of a constraint that names nothing, from synthesis (SDC-002) and from the layout steps
UNMATCHED_PATTERN = \[SDC-002\]|\[WARNING STA-[0-9]+\].*(not found|names nothing|does nothing)

placed_checks_command = CHECK_STAGE=$(1) CHECK_SDC="$(abspath $(SYNTH_SDC))" \
	CHECK_LOGS="$(abspath $(SYNTH_DIR)/synth.log) $(FLOW_LOGS)" CHECK_UNMATCHED='$(UNMATCHED_PATTERN)' \
	$(call flow_command,run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=$(1)_checks)

# A stage's database as Verilog, without taps and fill
netlist_command = STAGE_ODB=$(FLOW_RESULTS)/$(1).odb STAGE_NETLIST=$(FLOW_RESULTS)/$(1).v \
	$(LAYPNR_EXE) -no_init -threads $(THREADS) -exit flow/write_netlist.tcl > $(FLOW_LOGS)/$(1)_netlist.log 2>&1 \
	|| (tail -20 $(FLOW_LOGS)/$(1)_netlist.log; exit 1)

# Libraries of every cell in the placed netlist
EQ_LIBS = $(wildcard $(foreach flavour,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*))) \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
EQ_BUDGET_S ?= 900

# These replace the reference and check commands above. The RTL instantiates the kit's clock gate,
# so the reference needs the sequential library as well as the macro's, and gatesyn ref stops without it.
EQ_REFERENCE_LIBS = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
eq_reference_command = gatesyn ref --top switch_tile $(addprefix --lib ,$(EQ_REFERENCE_LIBS)) --remove-port scan_out \
	--findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	|| (tail -20 $(EQ_DIR)/ref.log; exit 1)

# Scan is held off and its outputs are taken off both sides. The stages of synthesis guide the search.
eq_job_command = python3 tools/eq_job.py --dir $(EQ_DIR) --top switch_tile --netlist $(1) \
	--hints $(SYNTH_DIR)/stages --findings $(EQ_DIR)/in/ref.findings --clock core_clk \
	--constant scan_en=0 --remove-port scan_out --liberty $(EQ_LIBS) --budget $(EQ_BUDGET_S) --threads $(THREADS)

# eqcheck refuses a path through a symbolic link, so it runs in the physical folder (cd -P).
# Only exit 0 is a proof: 1 is a difference, 2 no answer, 3 to 5 a refused input or a crash.
eq_command = cd -P $(EQ_DIR) && { eqcheck --config job.yaml > eq.log 2>&1; status=$$?; tail -25 eq.log; \
	echo "eqcheck exit $$status"; exit $$status; }

# Tools that come with the machine, not from the distribution
CI_TOOLS = gatesyn laypnr eqcheck
ci_tools_command = for tool in $(CI_TOOLS); do \
	command -v $$tool > /dev/null || { echo "ci: $$tool is not installed" >&2; exit 1; }; done

# Metal-only change of a routed database: a script run by laypnr on the base, with its inputs in the environment.
# The fifth argument names the stepping's script, stepping_b by default.
eco_command = BASE_ODB=$(1) ECO_TAPS=$(2) ECO_ODB=$(3) ECO_REPORTS=$(4) FLOW_DIR=$(CURDIR)/flow \
	$(LAYPNR_EXE) -no_init -threads $(THREADS) -exit eco/$(or $(5),stepping_b).tcl > $(4)/eco.log 2>&1 || (tail -30 $(4)/eco.log; exit 1)

# Hand-off views of a routed stepping, each Liberty corner in a laypnr session of its own
VIEW_CORNERS ?= slow fast
VIEW_SCRIPT ?= flow/write_views.tcl
view_command = STAGE_ODB=$(1)/6_final.odb STAGE_SPEF=$(1)/6_final.spef VIEW_OUT=$(2) PLATFORM_DIR=$(PLATFORM_DIR) \
	MACRO_LIB=$(abspath $(MACRO_VIEW)) VIEW_KIND=$(3) VIEW_CORNER=$(4) VIEW_MODE=$(5) \
	$(LAYPNR_EXE) -no_init -threads $(THREADS) -exit $(VIEW_SCRIPT) > $(2)/$(3)_$(4)_$(5).log 2>&1 \
	|| (tail -20 $(2)/$(3)_$(4)_$(5).log; exit 1)

# Routed setup slack on the registers that a grant loads, with the flow's parasitics
loop_reserve_command = STAGE_ODB=$(1)/6_final.odb STAGE_SPEF=$(1)/6_final.spef LOOP_SDC=$(abspath $(2)) \
	LOOP_REGISTERS=$(abspath $(3)) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYPNR_EXE) -no_init -threads $(THREADS) -exit scripts/loop_reserve.tcl > $(4) 2>&1; status=$$?; \
	grep '^\(loop reserve\|  \)' $(4); exit $$status

# Worst path to each endpoint under a slack bar, by class, on a stage database
path_classes_command = STAGE_ODB=$(FLOW_RESULTS)/$(1).odb CLASS_SDC=$(abspath $(SYNTH_SDC)) PLATFORM_DIR=$(PLATFORM_DIR) \
	CLASS_SLACK_MAX=$(2) $(3) $(LAYPNR_EXE) -no_init -threads $(THREADS) -exit scripts/path_classes.tcl \
	> $(FLOW_LOGS)/$(1)_path_classes.log 2>&1; status=$$?; grep -v '^\(\[\|read \|generated\)' $(FLOW_LOGS)/$(1)_path_classes.log; exit $$status

# Wires, tracks and cells of a globally routed stage, written as tables for the demand measurement
demand_dump_command = STAGE_ODB=$(FLOW_RESULTS)/$(1).odb DEMAND_DIR=$(2) \
	$(LAYPNR_EXE) -no_init -threads $(THREADS) -exit scripts/demand_dump.tcl > $(2)/dump.log 2>&1 \
	|| (tail -20 $(2)/dump.log; exit 1)
