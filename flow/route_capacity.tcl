# ==========================================================================
# route_capacity.tcl  global routing capacity over the SRAMs
# ==========================================================================

# M6 is the only horizontal layer free over the banks, and the nets of a
# bank's mirrored column leave its pin edge westward across the macro on
# it. The grid's M6 straps are already taken off its capacity, so the
# stock 25% reserve would count them twice; a tenth is kept.
set_global_routing_layer_adjustment M6 0.10
