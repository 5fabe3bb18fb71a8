# ==========================================================================
# floorplan.tcl  the derivative's rectangular slot
# ==========================================================================

# The flow has already laid the die and core of DIE_AREA and CORE_AREA
# (flow/rect/config.mk) with rows and tracks. The slot is the derivative
# chip's: 217.080 x 144.720 um, 4,020 sites by 536 rows, and nothing of it
# may differ.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set site  [[lindex [$block getRows] 0] getSite]

set sites [expr {[$die dx] / double([$site getWidth])}]
set rows  [expr {[$die dy] / double([$site getHeight])}]
if {[$die xMin] != 0 || [$die yMin] != 0 || $sites != 4020 || $rows != 536} {
    error [format "rect/floorplan.tcl: the die is %.3f x %.3f um (%.2f sites by %.2f rows), not the slot" \
        [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $sites $rows]
}
puts [format "Outline: rectangle of %.1f um2, %.3f x %.3f um, %d core rows" \
    [expr {[$die dx] * double([$die dy]) / $dbu / $dbu}] [expr {[$die dx] / double($dbu)}] \
    [expr {[$die dy] / double($dbu)}] [llength [$block getRows]]]
