# Switch tile layout settings, compact derivative

# Design
export DESIGN_NAME = switch_tile
export DESIGN_NICKNAME = switch_tile
export PLATFORM = asap7
export SDC_FILE = $(abspath $(dir $(DESIGN_CONFIG))../../constraints/func.sdc)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export GDS_ALLOW_EMPTY = fake.*

# Libraries: RVT first, so taps, ties and fill come from it
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC

# Repair at the slow and the fast corner, each with the macro's view
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns this list after the design's settings, so it is overridden.
# DFFHQx4 has no scan twin, and scan flops and clock gates are placed by script only.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Outline from the die area goal and the measured demand in outline.tcl. The released scripts are
# linked into this folder, so each reads the compact outline beside it.
COMPACT = $(dir $(DESIGN_CONFIG))
export DIE_AREA = $(shell tclsh $(COMPACT)outline.tcl $(PLATFORM_DIR) die)
export CORE_AREA = $(shell tclsh $(COMPACT)outline.tcl $(PLATFORM_DIR) core)

# Floorplan hooks
export FOOTPRINT_TCL = $(COMPACT)pins.tcl
export POST_FLOORPLAN_TCL = $(COMPACT)post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(COMPACT)macros.tcl
export POST_MACRO_PLACE_TCL = $(COMPACT)blockages.tcl
export TAPCELL_TCL = $(COMPACT)tapcell.tcl
export PDN_TCL = $(COMPACT)../pdn.tcl
export POST_PDN_TCL = $(COMPACT)spares.tcl

# Pins and routing layers
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(COMPACT)post_global_place.tcl
export PRE_RESIZE_TCL = $(COMPACT)port_buffers.tcl

# Clock tree, routing and finishing
include $(COMPACT)post_place.mk
