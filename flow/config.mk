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

# LVT, with SLVT for timing repair (below). Synthesis and the placer's
# estimates use the slow corner; timing repair from the clock tree on works
# at both.
export CORNER       = WC
export ASAP7_USE_VT = LVT SLVT
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# The platform sets this list after the design's settings, so it is forced.
# DFFHQx4 has no scan twin: flops stay DFFHQN for the swap to SDFH.
#
# Vt plan: LVT everywhere. The stages from the clock tree on are called
# with VT_REPAIR = 1, and their timing repair may then give a
# combinational cell its SLVT twin and size a scan flop (SDFHx1 to x4, all
# LVT) where a path needs it. Flops, latches and clock gates stay LVT, and
# fill takes the threshold of its neighbours.
VT_REPAIR ?= 0
ifeq ($(VT_REPAIR),1)
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_L \
                                 SDF*_SL DFF*_SL DHL*_SL DLL*_SL TIE*_SL
else
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L \
                                 *_ASAP7_75t_SL
# At the floorplan, the repair's threshold swap gave 37 flops an SLVT
# master, which has no scan twin, though the list above bars them.
export SKIP_VT_SWAP      = 1
export SKIP_CRIT_VT_SWAP = 1
endif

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

# Flops are swapped to SDFH once the floorplan is saved, so that the
# floorplan keeps the utilization of the netlist at RTL freeze, and the eight
# chains are stitched by location after global placement.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(CONFIG_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL        = $(CONFIG_DIR)/scan_stitch.tcl

# --------------------------------------------------------------------------
# Port buffers and spare cells
# --------------------------------------------------------------------------

# Port buffers go back to their pins before electrical repair, and the spare
# groups are added before legalization.
export PRE_RESIZE_TCL       = $(CONFIG_DIR)/port_buffers.tcl
export PRE_DETAIL_PLACE_TCL = $(CONFIG_DIR)/spares.tcl

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# BUFx12-class buffers on M5 wires. CTS_TOOL_ARGS comes from the tool set-up.
export CTS_ARGS = -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
                  -root_buf BUFx16f_ASAP7_75t_L \
                  -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
                  -repair_clock_nets $(CTS_TOOL_ARGS)

# Port budgets follow the tree, so the constraints are read again before
# timing repair, in the hook after the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(CONFIG_DIR)/clock_tree_prepare.tcl
export POST_CTS_TCL           = $(CONFIG_DIR)/clock_tree_finish.tcl
export SCAN_REORDER_TCL       = $(CONFIG_DIR)/scan_reorder.tcl
export CONSTRAINTS_FILE       = $(SDC_FILE)

# Hold is repaired on estimated parasitics, which read up to 7 ps more
# hold slack at the worst endpoint than the extracted layout after the last
# repair at global route, and up to 14 ps more at 1% of register endpoints
# after the tree. The margin is in ps like the SDC.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# Capacity over the SRAMs, antenna repair
export PRE_GLOBAL_ROUTE_TCL         = $(CONFIG_DIR)/route_capacity.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# --------------------------------------------------------------------------
# Final report
# --------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(CONFIG_DIR)/final_rc.tcl

# --------------------------------------------------------------------------
# Level
# --------------------------------------------------------------------------

# The derivative in the rectangular slot (FLOW_LEVEL = trakai_rla_rect)
# takes its outline, macro places, pins and placement settings from
# flow/rect/config.mk; the L (trakai_rla_1150) is laid out by the settings
# above alone.
ifeq ($(FLOW_LEVEL),trakai_rla_rect)
include $(CONFIG_DIR)/rect/config.mk
endif
