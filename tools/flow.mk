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
NETLIST ?= $(SYNTH_DIR)/switch_tile.v
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/switch_tile/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/switch_tile/$(FLOW_VARIANT)

flow_command = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	OPENROAD_EXE=$(LAYPNR_EXE) NUM_CORES=$(THREADS) SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc $(1)

# A stage's database as DEF, which openroad and sign-off read
def_command = STAGE_ODB=$(FLOW_RESULTS)/$(1).odb STAGE_DEF=$(FLOW_RESULTS)/$(1).def \
	$(LAYPNR_EXE) -no_init -threads $(THREADS) -exit flow/write_def.tcl > $(FLOW_LOGS)/$(1)_def.log 2>&1

# Global route estimate on a placed database
route_estimate_command = STAGE_ODB=$(FLOW_RESULTS)/$(1).odb STAGE_REPORT=$(FLOW_WORK)/$(FLOW_VARIANT)_congestion.rpt \
	$(LAYPNR_EXE) -no_init -threads $(THREADS) -exit flow/route_estimate.tcl > $(FLOW_LOGS)/$(1)_route_estimate.log 2>&1

# Layout picture from a DEF, by openroad
image_command = QT_QPA_PLATFORM=offscreen STAGE_DEF=$(FLOW_RESULTS)/$(1).def STAGE_IMAGE=$(2) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(OPENROAD_IMAGE_EXE) -no_init -exit flow/image.tcl > $(FLOW_LOGS)/$(1)_image.log 2>&1

# Equivalence of the last placed netlist with the RTL, with scan held off and its outputs removed
EQ_DIR ?= build/eq
eq_reference_command = gatesyn ref --top switch_tile --lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib \
	--remove-port scan_out -o $(EQ_DIR)/in/ref.v $(RTL_FILES)
eq_command = cd $(EQ_DIR) && eqcheck --config job.yaml

# Four-state simulation
POPPY_SEED ?= 1
poppy_command = poppy sim -f $(1) --top $(2) --seed $(POPPY_SEED)
