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
# the brackets of g_lane[i], hence the wildcards. The colours are those that
# the viewer gives highlight groups 0 to 7, read off its pictures.
set units {
    g_lane??0??.*  "lane 0"                  #00ff00
    g_lane??1??.*  "lane 1"                  #ffff00
    g_lane??2??.*  "lane 2"                  #00ffff
    g_lane??3??.*  "lane 3"                  #ff00ff
    u_dispatcher.* "dispatcher and selector" #ff0000
    u_ingest.*     "ingest"                  #008000
    u_xbar.*       "crossbar and banks"      #800080
    u_output.*     "output"                  #0000ff
}
set group 0
set legend {}
foreach {pattern name colour} $units {
    if {[select -type Inst -name $pattern -highlight $group] > 0} {
        lappend legend $name $colour
    }
    incr group
}
gui::clear_selections

# Spare groups, a white square on each
set spare_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_c\d+_r\d+_tie_lo$} [$inst getName]]} continue
    set box [$inst getBBox]
    add_label -position [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]] \
        -anchor "center" -color white -size 18 "\u25a1"
    incr spare_count
}
if {$spare_count > 0} {
    lappend legend "spare group" #ffffff
}

# --------------------------------------------------------------------------
# Legend
# --------------------------------------------------------------------------

# The legend stands in the notch, which holds no cells. The notch is the
# box between the die outline's inner corner and the one corner of the
# bounding box that the outline misses.
set xs {}
set ys {}
set outline [[[ord::get_db_block] getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$outline size]} {incr index} {
    set point [$outline get $index]
    lappend xs [$point getX]
    lappend ys [$point getY]
}
set inner {}
set missing {}
foreach x $xs y $ys {
    if {$x ni [list [$die xMin] [$die xMax]] && $y ni [list [$die yMin] [$die yMax]]} {
        set inner [list $x $y]
    }
}
foreach x [list [$die xMin] [$die xMax]] {
    foreach y [list [$die yMin] [$die yMax]] {
        set found 0
        foreach point_x $xs point_y $ys {
            if {$point_x == $x && $point_y == $y} {
                set found 1
            }
        }
        if {!$found} {
            set missing [list $x $y]
        }
    }
}
set corners [lsort -unique [lmap x $xs y $ys { list $x $y }]]
if {[llength $corners] == 4} {
    # A rectangle has no notch: the picture grows eastward by a strip of
    # 75% of the die's height, and the legend stands in the strip's upper
    # part.
    set notch_x  [expr {double([$die xMax]) / $dbu}]
    set notch_y  [expr {double([$die yMax]) / $dbu}]
    set notch_dy [expr {0.75 * [$die dy] / double($dbu)}]
    lset area 2 [expr {[lindex $area 2] + $notch_dy}]
} elseif {$inner eq "" || $missing eq ""} {
    error "picture.tcl: the die outline has no notch to hold the legend"
} else {
    set notch_x  [expr {double(min([lindex $inner 0], [lindex $missing 0])) / $dbu}]
    set notch_y  [expr {double(max([lindex $inner 1], [lindex $missing 1])) / $dbu}]
    set notch_dy [expr {abs([lindex $inner 1] - [lindex $missing 1]) / double($dbu)}]
}

# Rows from the top of the notch down, a swatch in the colour and the
# name in white, sized to stay legible when the picture is scaled to 640
# pixels across.
set pitch [expr {$notch_dy / (([llength $legend] / 2) + 1.5)}]
set x [expr {$notch_x + 0.06 * $notch_dy}]
set y [expr {$notch_y - 0.8 * $pitch}]
add_label -position [list $x $y] -anchor "left center" -color white -size 26 "Registers by unit"
foreach {name colour} $legend {
    set y [expr {$y - $pitch}]
    set swatch [expr {$name eq "spare group" ? "\u25a1" : "\u25a0"}]
    add_label -position [list $x $y] -anchor "left center" -color $colour -size 30 $swatch
    add_label -position [list [expr {$x + 0.10 * $notch_dy}] $y] -anchor "left center" -color white \
        -size 26 $name
}
gui::set_display_controls "Misc/Labels" visible true
save_image -area $area -width 1600 $::env(PICTURE_FILE)

# Wire demand estimate of the placement
gui::clear_highlights -1
gui::clear_labels
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
save_image -area $area -width 1600 ${stem}_rudy.png
