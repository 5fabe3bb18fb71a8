# ==========================================================================
# port_buffers.tcl  port buffers moved beside their pins
# ==========================================================================

# Global placement pulls each port buffer towards the logic that it serves,
# which left up to 60 um of wire (12 to 15 fF) between an input pin and its
# buffer. The chip then sees that wire as the block's input load, and the
# timing models, which lump it, read input hold optimistic. Each buffer that
# is the one cell on a port's net goes back to the pin, just inside the
# core, and the legalizer finds it a site there.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set inset [expr {round(1.0 * $dbu)}]

# A point of the core, which is the union of the rows
set ::row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc in_core {x y} {
    foreach box $::row_boxes {
        lassign $box lx ly ux uy
        if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
            return 1
        }
    }
    return 0
}

# The nearest point of the core to a pin, looked for along the pin's inward
# normal, which is whichever of the four directions reaches the core first
proc inside_point {x y step} {
    for {set distance $step} {$distance < 40 * $step} {incr distance $step} {
        foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
            set px [expr {$x + $dx * $distance}]
            set py [expr {$y + $dy * $distance}]
            if {[in_core $px $py]} {
                return [list $px $py]
            }
        }
    }
    return {}
}

set moved 0
set total_distance 0.0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} continue

    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set point [inside_point $x $y $inset]
    if {$point eq ""} {
        error "port_buffers.tcl: no core row near pin [$bterm getName]"
    }

    set box [$inst getBBox]
    set old_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set old_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set width  [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    lassign $point new_x new_y
    $inst setLocation [expr {$new_x - $width / 2}] [expr {$new_y - $height / 2}]
    $inst setPlacementStatus PLACED
    set total_distance [expr {$total_distance + (abs($new_x - $old_x) + abs($new_y - $old_y)) / double($dbu)}]
    incr moved
}

if {$moved == 0} {
    error "port_buffers.tcl: no port buffer found"
}
puts [format "port_buffers.tcl: %d port buffers moved to their pins, %.0f um on average" \
    $moved [expr {$total_distance / $moved}]]
