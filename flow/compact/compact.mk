# Compact derivative: stepping C's RTL in a smaller outline, with settings and results of its own

COMPACT_DIR = build/compact
FLOW_VARIANT ?= compact
FLOW_CONFIG = flow/compact/config.mk
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design_c.json"))["files"]))')
SYNTH_DIR = $(COMPACT_DIR)/synth
SYNTH_SDC = constraints/func.sdc
SIGNOFF_CONFIG = signoff/switch_tile_compact.toml
SIGNOFF_FULL_DIR = build/signoff_compact
SIGNOFF_TIMING_DIR = build/signoff_compact_timing
EARLY_DIR = $(COMPACT_DIR)/signoff_early
EQ_DIR = $(COMPACT_DIR)/eq
CHECK_WORK = $(COMPACT_DIR)/checks
VIEWS_DIR = build/views/compact
OUTLINE_SCRIPT = flow/compact/outline.tcl
FLOORPLAN_FIGURE = switch_tile_compact_floorplan.png

# Stage inputs. The linked scripts count by their content, the released files that they point to.
FLOORPLAN_INPUTS = flow/compact/config.mk flow/compact/outline.tcl flow/compact/pins.tcl flow/compact/post_floorplan.tcl \
	flow/scan_swap.tcl flow/loop_reserve.sdc
MACRO_INPUTS = flow/compact/outline.tcl flow/compact/macros.tcl flow/compact/blockages.tcl
TAPCELL_INPUTS = flow/compact/outline.tcl flow/compact/tapcell.tcl
PDN_INPUTS = flow/compact/outline.tcl flow/pdn.tcl flow/compact/spares.tcl
GLOBAL_PLACE_INPUTS = flow/compact/post_global_place.tcl flow/scan_stitch.tcl
RESIZE_INPUTS = flow/compact/outline.tcl flow/compact/port_buffers.tcl
CTS_INPUTS = flow/compact/outline.tcl flow/compact/post_place.mk flow/compact/clock_trunk.tcl flow/compact/clock_skew.tcl \
	flow/compact/post_cts.tcl constraints/func.sdc flow/loop_reserve.sdc
GRT_INPUTS = flow/global_route.tcl
FINAL_INPUTS = flow/final_rc.tcl

# Spares between 1.8% and 2.4% of the cell area after repair
SPARE_SHARE = 1.8 2.4

# Clock report: port registers within 5% of the 1.111 ns period of the mean arrival
export CLOCK_SDC = $(CURDIR)/constraints/func.sdc
export PORT_WINDOW_PS = 55.6
