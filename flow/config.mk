# Switch tile layout settings

# Design
export DESIGN_NAME = switch_tile
export DESIGN_NICKNAME = switch_tile
export PLATFORM = asap7
export SYNTH_NETLIST_FILES ?= $(abspath $(dir $(DESIGN_CONFIG))../build/synth/switch_tile.v)
export SDC_FILE = $(abspath $(dir $(DESIGN_CONFIG))../constraints/func.sdc)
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

# Outline from the measured cell area in outline.tcl
export DIE_AREA = $(shell tclsh $(dir $(DESIGN_CONFIG))outline.tcl $(PLATFORM_DIR) die)
export CORE_AREA = $(shell tclsh $(dir $(DESIGN_CONFIG))outline.tcl $(PLATFORM_DIR) core)

# Floorplan hooks
export FOOTPRINT_TCL = $(dir $(DESIGN_CONFIG))pins.tcl
export POST_FLOORPLAN_TCL = $(dir $(DESIGN_CONFIG))post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(dir $(DESIGN_CONFIG))macros.tcl
export POST_MACRO_PLACE_TCL = $(dir $(DESIGN_CONFIG))blockages.tcl
export TAPCELL_TCL = $(dir $(DESIGN_CONFIG))tapcell.tcl
export PDN_TCL = $(dir $(DESIGN_CONFIG))pdn.tcl
export POST_PDN_TCL = $(dir $(DESIGN_CONFIG))spares.tcl

# Pins and routing layers
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(dir $(DESIGN_CONFIG))scan_stitch.tcl
export PRE_RESIZE_TCL = $(dir $(DESIGN_CONFIG))port_buffers.tcl

# Clock tree, routing and finishing
include $(dir $(DESIGN_CONFIG))post_place.mk
