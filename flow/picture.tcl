# ==========================================================================
# picture.tcl  layout pictures of a placed DEF
# ==========================================================================

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The offscreen view has no size of its own, so the area and width are given.
set die  [[ord::get_db_block] getDieArea]
set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
    { expr {double($value) / $dbu} }]
set stem [file rootname $::env(PICTURE_FILE)]

# Cells, macros and pins; no supply grid and no wires
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Shape Types/Special Routing/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Registers by unit, one colour each: lanes 0 to 3, dispatcher and selector,
# ingest, crossbar, output. Gates carry no unit name. The database escapes
# the brackets of g_lane[i], hence the wildcards.
set units {g_lane??0??.* g_lane??1??.* g_lane??2??.* g_lane??3??.* u_dispatcher.* u_ingest.*
           u_xbar.* u_output.*}
foreach pattern $units group {0 1 2 3 4 5 6 7} {
    select -type Inst -name $pattern -highlight $group
}
gui::clear_selections
save_image -area $area -width 1600 $::env(PICTURE_FILE)

# Wire demand estimate of the placement
gui::clear_highlights -1
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
save_image -area $area -width 1600 ${stem}_rudy.png
