# ==========================================================================
# spares.tcl  spare cell groups on a grid over the L
# ==========================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Group content
# --------------------------------------------------------------------------

# Two rows of cells a group. The kit has no 2:1 mux cell, so the AO22 and
# an inverter on the select make one. Every input is tied to the group's
# TIELO, the flop's clock too, and every output is left open.
set rows_of_group {
    {tie_lo TIELOx1  tie_hi TIEHIx1  inv_0 INVx2  inv_1 INVx2  buf BUFx2
     nand2 NAND2x1  nor2 NOR2x1  and2 AND2x2  or2 OR2x2}
    {aoi21 AOI21x1  oai21 OAI21x1  ao22 AO22x1  flop SDFHx1}
}
set suffix _ASAP7_75t_L

# --------------------------------------------------------------------------
# Grid
# --------------------------------------------------------------------------

# 20 um pitch: no point of the rows is further than 20 um (Manhattan) from a
# group, which bounds a fix's detour as the specification derives. A group
# stands at the centre of its grid cell, or where the centre is off the
# rows (SRAMs and their halo, the notch) at the nearest point of the cell
# that has rows, so that the channels between the SRAMs get one too.
set pitch [expr {round(20.0 * $dbu)}]

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Row boxes by row index, since macros split a row into several
set ::row_height $row_height
set ::row_base   [[$block getCoreArea] yMin]
set ::row_boxes  [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::row_boxes [expr {([$box yMin] - $::row_base) / $row_height}] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The row under a point, with room for a group on both sides
proc row_at {x y reach} {
    set index [expr {($y - $::row_base) / $::row_height}]
    if {![dict exists $::row_boxes $index]} {
        return {}
    }
    foreach box [dict get $::row_boxes $index] {
        lassign $box lx ly ux uy
        if {$y >= $ly && $y < $uy && $x - $reach >= $lx && $x + $reach < $ux} {
            return $box
        }
    }
    return {}
}

# Nearest point of a grid cell with room for a group in two rows
proc group_site {x y half step reach height} {
    for {set distance 0} {$distance <= 2 * $half} {incr distance $step} {
        for {set dx -$distance} {$dx <= $distance} {incr dx $step} {
            set rest [expr {$distance - abs($dx)}]
            foreach dy [lsort -unique [list -$rest $rest]] {
                if {abs($dx) > $half || abs($dy) > $half} continue
                set px [expr {$x + $dx}]
                set py [expr {$y + $dy}]
                set base [row_at $px $py $reach]
                if {$base ne "" && [row_at $px [expr {$py + $height}] $reach] ne ""} {
                    return [list $px $base]
                }
            }
        }
    }
    return {}
}

set core [$block getCoreArea]
set columns [expr {([$core xMax] - [$core xMin] + $pitch - 1) / $pitch}]
set lines   [expr {([$core yMax] - [$core yMin] + $pitch - 1) / $pitch}]
set reach   [expr {round(3.0 * $dbu)}]
set step    [expr {round(1.0 * $dbu)}]
set half    [expr {$pitch / 2 - $reach}]

# The derivative lets a group look over its whole grid cell, so that the
# basis stores' channel, which falls between two cell centres, gets one.
if {[info exists ::env(SPARE_SEARCH_HALF)]} {
    set half [expr {round($::env(SPARE_SEARCH_HALF) * $dbu)}]
}

# --------------------------------------------------------------------------
# Groups
# --------------------------------------------------------------------------

set groups 0
set cells  0
for {set column 0} {$column < $columns} {incr column} {
    for {set line 0} {$line < $lines} {incr line} {
        set x [expr {[$core xMin] + $column * $pitch + $pitch / 2}]
        set y [expr {[$core yMin] + $line * $pitch + $pitch / 2}]
        set found [group_site $x $y $half $step $reach $row_height]
        if {$found eq ""} continue
        lassign $found x base

        set name [format "spare_c%02d_r%02d" $column $line]
        set tie [odb::dbNet_create $block ${name}_tie]
        $tie setSigType SIGNAL

        set row_y [lindex $base 1]
        foreach cell_row $rows_of_group {
            set row_x [expr {$x - $reach}]
            set row_x [expr {$row_x - ($row_x - [lindex $base 0]) % $site_width}]
            foreach {role master_name} $cell_row {
                set master [$db findMaster $master_name$suffix]
                if {$master eq "NULL"} {
                    error "spares.tcl: no cell $master_name$suffix"
                }
                set inst [odb::dbInst_create $block $master ${name}_$role]
                $inst setLocation $row_x $row_y
                $inst setPlacementStatus PLACED
                set row_x [expr {$row_x + [$master getWidth]}]

                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
                    if {$role eq "tie_lo" && [$mterm getIoType] eq "OUTPUT"} {
                        [$inst findITerm [$mterm getName]] connect $tie
                    } elseif {$role ne "tie_lo" && [$mterm getIoType] eq "INPUT"} {
                        [$inst findITerm [$mterm getName]] connect $tie
                    }
                }

                # The tree builder stops at a flop that may not be touched,
                # so only the gates are held against repair.
                if {$role ne "flop"} {
                    $inst setDoNotTouch 1
                }
                incr cells
            }
            set row_y [expr {$row_y + $row_height}]
        }
        $tie setDoNotTouch 1
        incr groups
    }
}

global_connect

puts [format "spares.tcl: %d groups, %d cells, pitch %.1f um" $groups $cells \
    [expr {double($pitch) / $dbu}]]
