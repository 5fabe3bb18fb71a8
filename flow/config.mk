# ==========================================================================
# config.mk  layout flow settings of trakai_rla
# ==========================================================================

CONFIG_DIR   := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_ROOT := $(abspath $(CONFIG_DIR)/..)

export DESIGN_NAME     = trakai_rla
export DESIGN_NICKNAME = trakai_rla
export PLATFORM        = asap7

# --------------------------------------------------------------------------
# Netlist, constraints and libraries
# --------------------------------------------------------------------------

export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/trakai_rla/synth/trakai_rla.v
export SDC_FILE             = $(PROJECT_ROOT)/constraints/trakai_rla.sdc

# Slow corner, LVT
export CORNER       = WC
export ASAP7_USE_VT = LVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# The platform sets this list after the design's settings, so it is forced.
# DFFHQx4 has no scan twin: flops stay DFFHQN for the swap to SDFH.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

# Bounding box of the L in um, 641 rows high; floorplan.tcl cuts the notch
# out of it.
export DIE_AREA  = 0 0 262.872 175.230
export CORE_AREA = 1.080 1.080 261.792 174.150

export FOOTPRINT_TCL        = $(CONFIG_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL  = $(CONFIG_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(CONFIG_DIR)/pins.tcl
export PDN_TCL              = $(CONFIG_DIR)/pdn.tcl

export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.5

export IO_PLACER_H = M4
export IO_PLACER_V = M5

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

# Scan insertion plugs in here: flops are swapped to SDFH after the floorplan
# and the eight chains are stitched by location after global placement.
export POST_FLOORPLAN_TCL    ?=
export POST_GLOBAL_PLACE_TCL ?=
