# 1 GHz speed grade: RTL, constraints, layout settings and results of its own

GRADE_DIR = build/grade_1ghz
FLOW_VARIANT ?= grade_1ghz
FLOW_CONFIG = flow/grade_1ghz/config.mk
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design_1ghz.json"))["files"]))')
SYNTH_DIR = $(GRADE_DIR)/synth
SYNTH_SDC = constraints/grade_1ghz/func.sdc
SIGNOFF_CONFIG = signoff/switch_tile_1ghz.toml
SIGNOFF_FULL_DIR = build/signoff_1ghz
SIGNOFF_TIMING_DIR = build/signoff_1ghz_timing
EARLY_DIR = $(GRADE_DIR)/signoff_early
EQ_DIR = $(GRADE_DIR)/eq
CHECK_WORK = $(GRADE_DIR)/checks
VIEWS_DIR = build/views/grade_1ghz
VIEW_SCRIPT = flow/grade_1ghz/write_views.tcl
OUTLINE_SCRIPT = flow/outline.tcl
FLOORPLAN_FIGURE = switch_tile_1ghz_floorplan.png

# Stage inputs: the released outline, pins, macros, taps, grid and spares, with the grade's own constraints and hooks
FLOORPLAN_INPUTS = flow/grade_1ghz/config.mk flow/outline.tcl flow/pins.tcl flow/grade_1ghz/post_floorplan.tcl \
	flow/scan_swap.tcl flow/grade_1ghz/loop_reserve.sdc flow/grade_1ghz/reset_reserve.sdc
MACRO_INPUTS = flow/outline.tcl flow/macros.tcl flow/blockages.tcl
TAPCELL_INPUTS = flow/tapcell.tcl
PDN_INPUTS = flow/pdn.tcl flow/grade_1ghz/spares.tcl
GLOBAL_PLACE_INPUTS = flow/grade_1ghz/post_global_place.tcl flow/scan_stitch.tcl flow/grade_1ghz/reset_tree.tcl
RESIZE_INPUTS = flow/port_buffers.tcl
CTS_INPUTS = flow/grade_1ghz/post_place.mk flow/clock_trunk.tcl flow/clock_skew.tcl flow/grade_1ghz/post_cts.tcl \
	constraints/grade_1ghz/func.sdc flow/grade_1ghz/loop_reserve.sdc flow/grade_1ghz/reset_reserve.sdc
GRT_INPUTS = flow/global_route.tcl
FINAL_INPUTS = flow/final_rc.tcl flow/grade_1ghz/final_eco.tcl flow/grade_1ghz/loop_reserve.sdc

# Clock report: the grade's constraints, and port registers within 5% of the 1.000 ns period of the mean
export CLOCK_SDC = $(CURDIR)/constraints/grade_1ghz/func.sdc
export PORT_WINDOW_PS = 50

# Spares between 1.8% and 2.4% of the cell area after repair
SPARE_SHARE = 1.8 2.4
