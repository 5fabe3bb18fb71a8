# ==========================================================================
# handoff_lef.tcl  LEF abstract of the block from the final DEF
# ==========================================================================

# Environment: ABSTRACT_DEF, ABSTRACT_LEFS (technology, cells and macros),
# ABSTRACT_OUT, ABSTRACT_SUPPLY_LAYERS, ABSTRACT_OBS_LAYERS and
# ABSTRACT_PIN_CLEARANCE (um).
foreach name {ABSTRACT_DEF ABSTRACT_LEFS ABSTRACT_OUT ABSTRACT_SUPPLY_LAYERS ABSTRACT_OBS_LAYERS
              ABSTRACT_PIN_CLEARANCE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  $name is not set"
        exit 1
    }
}
foreach path [concat $::env(ABSTRACT_LEFS) [list $::env(ABSTRACT_DEF)]] {
    if {![file readable $path]} {
        puts "FAIL  $path is missing"
        exit 1
    }
}

foreach lef $::env(ABSTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(ABSTRACT_DEF)

set block  [ord::get_db_block]
set design [$block getName]
set dbu    [$block getDbUnitsPerMicron]
set digits [expr {int(round(log10($dbu)))}]

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# Tools return the corners as a Tcl list or as a vector object.
set corners [[$block getDieAreaPolygon] getPoints]
set outline {}
if {[llength $corners] == 1} {
    for {set i 0} {$i < [$corners size]} {incr i} {
        set point [$corners get $i]
        lappend outline [list [$point getX] [$point getY]]
    }
} else {
    set outline $corners
}
if {[lindex $outline 0] eq [lindex $outline end]} {
    set outline [lrange $outline 0 end-1]
}

set die    [$block getDieArea]
set die_lx [$die xMin]
set die_ly [$die yMin]
set die_ux [$die xMax]
set die_uy [$die yMax]

# LEF coordinates count from the lower left corner of the bounding box.
proc um {value} {
    global dbu digits
    format "%.${digits}f" [expr {double($value) / $dbu}]
}
proc rect_text {x0 y0 x1 y1} {
    global die_lx die_ly
    format "RECT %s %s %s %s ;" [um [expr {$x0 - $die_lx}]] [um [expr {$y0 - $die_ly}]] \
        [um [expr {$x1 - $die_lx}]] [um [expr {$y1 - $die_ly}]]
}

# --------------------------------------------------------------------------
# Region arithmetic
# --------------------------------------------------------------------------

# The outline less a set of boxes, as rectangles: the outline is cut into
# horizontal slabs at every corner and box edge, the boxes are taken out of
# each slab, and slabs with the same span are joined upward.
proc outline_spans {y} {
    global outline
    set crossings {}
    foreach a $outline b [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
        lassign $a ax ay
        lassign $b bx by
        if {$ax == $bx && $y > min($ay, $by) && $y < max($ay, $by)} {
            lappend crossings $ax
        }
    }
    set crossings [lsort -integer $crossings]
    set spans {}
    foreach {x0 x1} $crossings {
        lappend spans [list $x0 $x1]
    }
    return $spans
}

proc subtract_spans {spans x0 x1} {
    set result {}
    foreach span $spans {
        lassign $span s0 s1
        if {$x1 <= $s0 || $x0 >= $s1} {
            lappend result $span
            continue
        }
        if {$x0 > $s0} { lappend result [list $s0 $x0] }
        if {$x1 < $s1} { lappend result [list $x1 $s1] }
    }
    return $result
}

proc outline_less {boxes} {
    global outline
    set ys [lmap point $outline { lindex $point 1 }]
    foreach box $boxes {
        lappend ys [lindex $box 1] [lindex $box 3]
    }
    set ys [lsort -integer -unique $ys]

    set rects {}
    set open  [dict create]
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
        set spans [outline_spans [expr {($y0 + $y1) / 2.0}]]
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$by0 <= $y0 && $by1 >= $y1} {
                set spans [subtract_spans $spans $bx0 $bx1]
            }
        }
        set next [dict create]
        foreach span $spans {
            if {[dict exists $open $span]} {
                dict set next $span [dict get $open $span]
            } else {
                dict set next $span $y0
            }
        }
        dict for {span start} $open {
            if {![dict exists $next $span]} {
                lappend rects [list [lindex $span 0] $start [lindex $span 1] $y0]
            }
        }
        set open $next
    }
    dict for {span start} $open {
        lappend rects [list [lindex $span 0] $start [lindex $span 1] [lindex $ys end]]
    }
    return [lsort -integer -index 1 [lsort -integer -index 0 $rects]]
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

set supply_layers $::env(ABSTRACT_SUPPLY_LAYERS)
set clearance [expr {round($::env(ABSTRACT_PIN_CLEARANCE) * $dbu)}]

set pin_text  {}
set keep_free [dict create]
set supply_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set use  [$bterm getSigType]
    lappend pin_text "  PIN $name" "    DIRECTION [$bterm getIoType] ;" "    USE $use ;"

    # Supply pins are the straps of their net on the supply layers. Rails,
    # vias and lower straps stay under the obstructions.
    if {$use in {POWER GROUND}} {
        set shapes [dict create]
        foreach swire [[$bterm getNet] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                if {$layer in $supply_layers} {
                    dict lappend shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        if {[dict size $shapes] == 0} {
            puts "FAIL  $name has no straps on $supply_layers"
            exit 1
        }
        lappend pin_text "    PORT"
        foreach layer $supply_layers {
            if {![dict exists $shapes $layer]} continue
            lappend pin_text "      LAYER $layer ;"
            set boxes [lsort -unique [dict get $shapes $layer]]
            foreach box [lsort -integer -index 1 [lsort -integer -index 0 $boxes]] {
                lappend pin_text "        [rect_text {*}$box]"
            }
        }
        lappend pin_text "    END"
        incr supply_count
    } else {
        set placed 0
        foreach bpin [$bterm getBPins] {
            lappend pin_text "    PORT"
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                lappend pin_text "      LAYER $layer ;" \
                    "        [rect_text [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
                dict lappend keep_free $layer [list \
                    [expr {max([$box xMin] - $clearance, $die_lx)}] [expr {max([$box yMin] - $clearance, $die_ly)}] \
                    [expr {min([$box xMax] + $clearance, $die_ux)}] [expr {min([$box yMax] + $clearance, $die_uy)}]]
                incr placed
            }
            lappend pin_text "    END"
        }
        if {$placed == 0} {
            puts "FAIL  $name has no pin shape"
            exit 1
        }
    }
    lappend pin_text "  END $name"
}
if {$supply_count == 0} {
    puts "FAIL  no supply pin in [file tail $::env(ABSTRACT_DEF)]"
    exit 1
}

# --------------------------------------------------------------------------
# Obstructions
# --------------------------------------------------------------------------

# An L is given on the overlap layer, so that the parent may place the
# fronthaul interface's block in the notch. A rectangle gets no overlap
# shape, since SIZE already describes it, and the parent's technology then
# needs no overlap layer. Every signal layer is blocked over the outline,
# except for a clearance around each pin on its own layer, where the
# parent's router reaches the pin from outside the edge.
set obs_text [list "  OBS"]
if {[llength $outline] > 4} {
    lappend obs_text "    LAYER OVERLAP ;"
    set polygon "      POLYGON"
    foreach point $outline {
        append polygon " [um [expr {[lindex $point 0] - $die_lx}]] [um [expr {[lindex $point 1] - $die_ly}]]"
    }
    lappend obs_text "$polygon ;"
}

foreach layer $::env(ABSTRACT_OBS_LAYERS) {
    set boxes {}
    if {[dict exists $keep_free $layer]} {
        set boxes [dict get $keep_free $layer]
    }
    set rects [outline_less $boxes]
    lappend obs_text "    LAYER $layer ;"
    foreach rect $rects {
        lappend obs_text "      [rect_text {*}$rect]"
    }
    puts "$layer: [llength $rects] obstruction rectangles, [llength $boxes] pin openings"
}
foreach layer [dict keys $keep_free] {
    if {$layer ni $::env(ABSTRACT_OBS_LAYERS)} {
        puts "FAIL  signal pins on $layer, which is not obstructed"
        exit 1
    }
}
lappend obs_text "  END"

# --------------------------------------------------------------------------
# LEF
# --------------------------------------------------------------------------

file mkdir [file dirname $::env(ABSTRACT_OUT)]
set out [open $::env(ABSTRACT_OUT) w]
puts $out "VERSION 5.8 ;"
puts $out "BUSBITCHARS \"\[\]\" ;"
puts $out "DIVIDERCHAR \"/\" ;"
puts $out ""
puts $out "MACRO $design"
puts $out "  CLASS BLOCK ;"
puts $out "  FOREIGN $design 0 0 ;"
puts $out "  ORIGIN 0 0 ;"
puts $out "  SIZE [um [expr {$die_ux - $die_lx}]] BY [um [expr {$die_uy - $die_ly}]] ;"
puts $out "  SYMMETRY X Y ;"
puts $out [join $pin_text \n]
puts $out [join $obs_text \n]
puts $out "END $design"
puts $out ""
puts $out "END LIBRARY"
close $out

puts [format "wrote %s: %d pins, box %s x %s um" $::env(ABSTRACT_OUT) [llength [$block getBTerms]] \
    [um [expr {$die_ux - $die_lx}]] [um [expr {$die_uy - $die_ly}]]]
