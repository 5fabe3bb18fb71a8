# ==========================================================================
# congestion.tcl  routing usage at the inner corner and bank channels
# ==========================================================================

# Environment: CONGESTION_DEF (the layout), CONGESTION_LEFS (technology,
# cells and macros), CONGESTION_OUT (folder of the table), and optionally
# CONGESTION_SETUP (the flow's own global routing settings).
foreach name {CONGESTION_DEF CONGESTION_LEFS CONGESTION_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  $name is not set"
        exit 1
    }
}
set setup {}
if {[info exists ::env(CONGESTION_SETUP)] && $::env(CONGESTION_SETUP) ne ""} {
    set setup $::env(CONGESTION_SETUP)
}
foreach path [concat $::env(CONGESTION_LEFS) [list $::env(CONGESTION_DEF)] $setup] {
    if {![file readable $path]} {
        puts "FAIL  $path is missing"
        exit 1
    }
}
set out $::env(CONGESTION_OUT)
file mkdir $out

foreach lef $::env(CONGESTION_LEFS) {
    read_lef $lef
}
read_def $::env(CONGESTION_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Inner corner of the L
# --------------------------------------------------------------------------

# The notch is the northeast box that the L leaves out of its bounding box,
# so its southwest corner has the middle x and the middle y of the outline.
set corners [[$block getDieAreaPolygon] getPoints]
set points  {}
if {[llength $corners] == 1} {
    for {set i 0} {$i < [$corners size]} {incr i} {
        set point [$corners get $i]
        lappend points [list [$point getX] [$point getY]]
    }
} else {
    set points $corners
}
set xs [lsort -integer -unique [lmap point $points { lindex $point 0 }]]
set ys [lsort -integer -unique [lmap point $points { lindex $point 1 }]]
if {[llength $xs] != 3 || [llength $ys] != 3} {
    puts "FAIL  the outline is not an L ([llength $points] corners)"
    exit 1
}
set inner_x [lindex $xs 1]
set inner_y [lindex $ys 1]

# A square of 40 um around the corner, without the notch
set reach [expr {round(20.0 * $dbu)}]
set regions [list [list "inner corner" \
    [list [expr {$inner_x - $reach}] [expr {$inner_y - $reach}] \
          [expr {$inner_x + $reach}] [expr {$inner_y + $reach}]]]]

# --------------------------------------------------------------------------
# Quad channels
# --------------------------------------------------------------------------

# A mirrored bank (pins east) and an unmirrored one (pins west) face each
# other across a channel when they overlap upright and stand less than
# 20 um apart. The two pairs of a quad, stacked less than 5 um apart,
# share one channel.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
        regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index
        lappend banks [list [$inst getOrient] [$inst getBBox] $index]
    }
}
if {[llength $banks] != 16} {
    puts "FAIL  found [llength $banks] column banks, not 16"
    exit 1
}

set gaps {}
foreach west_bank [lsearch -all -inline -index 0 $banks MY] {
    set west [lindex $west_bank 1]
    foreach east_bank [lsearch -all -inline -index 0 $banks R0] {
        set east [lindex $east_bank 1]
        set gap     [expr {[$east xMin] - [$west xMax]}]
        set bottom  [expr {max([$west yMin], [$east yMin])}]
        set top     [expr {min([$west yMax], [$east yMax])}]
        if {$gap > 0 && $gap < 20 * $dbu && $top - $bottom > ([$west yMax] - [$west yMin]) / 2} {
            lappend gaps [list [$west xMax] $bottom [$east xMin] $top \
                [list [lindex $west_bank 2] [lindex $east_bank 2]]]
        }
    }
}

set channels {}
foreach gap [lsort -integer -index 0 [lsort -integer -index 1 $gaps]] {
    lassign $gap lx ly ux uy indices
    set last [lindex $channels end]
    if {[llength $last] && [lindex $last 0] == $lx && [lindex $last 2] == $ux
        && $ly - [lindex $last 3] < 5 * $dbu} {
        lset channels end 3 [expr {max([lindex $last 3], $uy)}]
        lset channels end 4 [concat [lindex $last 4] $indices]
    } else {
        lappend channels $gap
    }
}
if {[llength $channels] != 4} {
    puts "FAIL  found [llength $channels] channels between facing banks, not 4"
    exit 1
}
foreach channel [lsort -integer -index 0 $channels] {
    lappend regions [list "channel [join [lsort -integer [lindex $channel 4]] ,]" [lrange $channel 0 3]]
}

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

# The platform's layers and derating, then the flow's own settings
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
if {$setup ne ""} {
    source $setup
}
global_route -allow_congestion

set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    puts "FAIL  the global route left no gcell grid"
    exit 1
}
set layers [lmap name {M2 M3 M4 M5 M6 M7} { $tech findLayer $name }]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]

# --------------------------------------------------------------------------
# Usage by region
# --------------------------------------------------------------------------

proc in_notch {x y} {
    global inner_x inner_y
    expr {$x > $inner_x && $y > $inner_y}
}

# Usage and capacity of every gcell whose centre lies in the box, on every
# signal layer. A gcell is over capacity on a layer when its edge in the
# layer's direction carries more wires than it has tracks. The router counts
# tracks taken by blockages and by the derating as used, so a gcell beside a
# macro can read 100% with no wire in it.
proc measure {box} {
    global grid grid_x grid_y layers block
    lassign $box lx ly ux uy
    set die   [$block getDieArea]
    set edges_x [concat $grid_x [$die xMax]]
    set edges_y [concat $grid_y [$die yMax]]
    set used     0
    set capacity 0
    set peak     0.0
    set over     0
    set cells    0
    for {set i 0} {$i < [llength $grid_x]} {incr i} {
        set x [expr {([lindex $edges_x $i] + [lindex $edges_x $i+1]) / 2}]
        if {$x < $lx || $x > $ux} continue
        for {set j 0} {$j < [llength $grid_y]} {incr j} {
            set y [expr {([lindex $edges_y $j] + [lindex $edges_y $j+1]) / 2}]
            if {$y < $ly || $y > $uy || [in_notch $x $y]} continue
            incr cells
            foreach layer $layers {
                set have  [$grid getCapacity $layer $i $j]
                set take  [$grid getUsage $layer $i $j]
                set used     [expr {$used + $take}]
                set capacity [expr {$capacity + $have}]
                if {$have > 0} {
                    set peak [expr {max($peak, 100.0 * $take / $have)}]
                }
                if {$take > $have} { incr over }
            }
        }
    }
    list $cells $used $capacity $peak $over
}

set die [$block getDieArea]
lappend regions [list "whole block" [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]

set failures 0
set overflow 0
set table [open $out/congestion.txt w]
set header [format "%-22s %7s %9s %9s %10s" region gcells "mean (%)" "max (%)" overflowing]
puts $header
puts $table $header
foreach region $regions {
    lassign $region name box
    lassign [measure $box] cells used capacity peak over
    if {$cells == 0 || $capacity == 0} {
        puts "FAIL  $name holds no routing capacity"
        incr failures
        continue
    }
    set line [format "%-22s %7d %9.1f %9.1f %10d" $name $cells [expr {100.0 * $used / $capacity}] $peak $over]
    puts $line
    puts $table $line
    if {$name eq "whole block"} {
        set overflow $over
    }
}
close $table

# Routing closes only from a global route without overflow.
if {$overflow > 0} {
    puts "FAIL  $overflow gcell edges over capacity in the block"
    incr failures
}
if {$failures} {
    exit 1
}
puts "PASS  no gcell edge over capacity"
