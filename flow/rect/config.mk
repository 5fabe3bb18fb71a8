# ==========================================================================
# config.mk  layout flow settings of the derivative in the rectangular slot
# ==========================================================================

# Included at the end of flow/config.mk when FLOW_LEVEL is trakai_rla_rect.
# Everything not set here is the L's: netlist, constraints, libraries,
# threshold plan, grid, scan, port buffers, spares, clock tree, routing.

# The derivative chip's slot: 217.080 x 144.720 um, 4,020 sites by 536
# rows. The core keeps the L's margin of four rows, so that the grid's
# straps and the bump columns stand where they stand in the L.
export DIE_AREA  = 0 0 217.080 144.720
export CORE_AREA = 1.080 1.080 216.000 143.640

# The flow lays the rectangle from the two areas; the footprint script only
# checks it against the slot.
export FOOTPRINT_TCL        = $(CONFIG_DIR)/rect/floorplan.tcl
export MACRO_PLACEMENT_TCL  = $(CONFIG_DIR)/rect/macros.tcl
export POST_MACRO_PLACE_TCL = $(CONFIG_DIR)/rect/pins.tcl

# Standard cells and macros fill about 62% of the die against 52% of the L,
# so the placer's target density rises with the share of the free rows that
# the cells take.
export PLACE_DENSITY = 0.70

# Spare groups may stand anywhere in their 20 um grid cell (7 um from its
# centre in the L), so that the basis stores' channel gets a group.
export SPARE_SEARCH_HALF = 10.0
