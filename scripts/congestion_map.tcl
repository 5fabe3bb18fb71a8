# ==========================================================================
# congestion_map.tcl  global route guides and gcell grid of a layout
# ==========================================================================

# Environment: MAP_DEF, MAP_LEFS, MAP_SETUP (the flow's own global routing
# settings) and MAP_OUT (folder). The route is that of the congestion
# check: M2 to M7, the stock 25% reserve, then the flow's settings.
# scripts/congestion_map.py draws the map from what this writes.
foreach name {MAP_DEF MAP_LEFS MAP_SETUP MAP_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "congestion_map.tcl: $name is not set"
    }
}
foreach lef $::env(MAP_LEFS) {
    read_lef $lef
}
read_def $::env(MAP_DEF)

set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
source $::env(MAP_SETUP)
global_route -allow_congestion
file mkdir $::env(MAP_OUT)
write_guides $::env(MAP_OUT)/route.guide

# Grid lines and layers
set block [ord::get_db_block]
set grid  [$block getGCellGrid]
set out   [open $::env(MAP_OUT)/grid.txt w]
puts $out "dbu [$block getDbUnitsPerMicron]"
puts $out "die [[$block getDieArea] xMin] [[$block getDieArea] yMin] [[$block getDieArea] xMax] [[$block getDieArea] yMax]"
puts $out "x [$grid getGridX]"
puts $out "y [$grid getGridY]"
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    puts $out "layer [$layer getName] [$layer getDirection] [$layer getPitch]"
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $out "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
close $out
