# ==========================================================================
# floorplan.tcl  L-shaped outline with the northeast notch
# ==========================================================================

# The die is a 3:2 box with its northeast corner cut away: the notch takes
# 40% of the width and 45% of the height. Its edges snap to the site and row
# grid so that no row is cut short.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]

set site        [[lindex [$block getRows] 0] getSite]
set site_width  [$site getWidth]
set row_height  [$site getHeight]

set die_lx  [$die xMin]
set die_ly  [$die yMin]
set die_ux  [$die xMax]
set die_uy  [$die yMax]
set margin  [expr {[$core xMin] - $die_lx}]

set notch_x [expr {$die_lx + round(0.60 * ($die_ux - $die_lx) / $site_width) * $site_width}]
set notch_y [expr {$die_ly + round(0.55 * ($die_uy - $die_ly) / $row_height) * $row_height}]

set die_polygon [list \
    $die_lx  $die_ly   $die_ux  $die_ly   $die_ux  $notch_y \
    $notch_x $notch_y  $notch_x $die_uy   $die_lx  $die_uy]
set core_polygon [list \
    [expr {$die_lx + $margin}]  [expr {$die_ly + $margin}] \
    [expr {$die_ux - $margin}]  [expr {$die_ly + $margin}] \
    [expr {$die_ux - $margin}]  [expr {$notch_y - $margin}] \
    [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
    [expr {$notch_x - $margin}] [expr {$die_uy - $margin}] \
    [expr {$die_lx + $margin}]  [expr {$die_uy - $margin}]]

# Rows and tracks are made anew for the polygon.
initialize_floorplan \
    -die_area  [lmap value $die_polygon  { expr {double($value) / $dbu} }] \
    -core_area [lmap value $core_polygon { expr {double($value) / $dbu} }] \
    -site [$site getName]
source $::env(MAKE_TRACKS)

# --------------------------------------------------------------------------
# Notch keep-out
# --------------------------------------------------------------------------

# The notch lies outside the die, but the placer spreads over the bounding
# box and the router and grid work in it too. A hard placement blockage and
# an obstruction on every metal layer keep all of them out.
odb::dbBlockage_create $block $notch_x $notch_y $die_ux $die_uy

foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer $notch_x $notch_y $die_ux $die_uy
    }
}

set l_area [expr {(($die_ux - $die_lx) * ($die_uy - $die_ly)
                   - ($die_ux - $notch_x) * ($die_uy - $notch_y)) / double($dbu) / $dbu}]
puts [format "Outline: L of %.1f um2 in a box of %.3f x %.3f um, notch from (%.3f, %.3f)" \
    $l_area [expr {($die_ux - $die_lx) / double($dbu)}] [expr {($die_uy - $die_ly) / double($dbu)}] \
    [expr {$notch_x / double($dbu)}] [expr {$notch_y / double($dbu)}]]
