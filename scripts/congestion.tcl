# ==========================================================================
# congestion.tcl  routing usage at the inner corner and bank channels
# ==========================================================================

# Environment: CONGESTION_DEF (the layout), CONGESTION_LEFS (technology,
# cells and macros), CONGESTION_OUT (folder of the table), and optionally
# CONGESTION_SETUP (the flow's own global routing settings) and
# CONGESTION_LEVEL (trakai_rla_1150, the default, or trakai_rla_rect).
#
# The L (trakai_rla_1150) is measured at its inner corner, in its four bank
# channels and as a whole. The rectangular derivative (trakai_rla_rect) has
# no inner corner: it is measured at the five channel mouths between the
# north and south macro rows, in its bank channels and the basis stores'
# channel, in the band between the rows and as a whole. Both are judged
# alike.
foreach name {CONGESTION_DEF CONGESTION_LEFS CONGESTION_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  $name is not set"
        exit 1
    }
}
set level trakai_rla_1150
if {[info exists ::env(CONGESTION_LEVEL)] && $::env(CONGESTION_LEVEL) ne ""} {
    set level $::env(CONGESTION_LEVEL)
}
if {$level ni {trakai_rla_1150 trakai_rla_rect}} {
    puts "FAIL  CONGESTION_LEVEL is '$level', not trakai_rla_1150 or trakai_rla_rect"
    exit 1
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
# Outline
# --------------------------------------------------------------------------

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
set regions {}

if {$level eq "trakai_rla_1150"} {

    # ----------------------------------------------------------------------
    # Inner corner of the L
    # ----------------------------------------------------------------------

    # The notch is the northeast box that the L leaves out of its bounding
    # box, so its southwest corner has the middle x and the middle y of the
    # outline.
    if {[llength $xs] != 3 || [llength $ys] != 3} {
        puts "FAIL  the outline is not an L ([llength $points] corners)"
        exit 1
    }
    set inner_x [lindex $xs 1]
    set inner_y [lindex $ys 1]

    # A square of 40 um around the corner, without the notch
    set reach [expr {round(20.0 * $dbu)}]
    lappend regions [list "inner corner" \
        [list [expr {$inner_x - $reach}] [expr {$inner_y - $reach}] \
              [expr {$inner_x + $reach}] [expr {$inner_y + $reach}]]]
} else {
    # The derivative's slot is a rectangle, with no notch.
    if {[llength $xs] != 2 || [llength $ys] != 2} {
        puts "FAIL  the outline is not a rectangle ([llength $points] corners)"
        exit 1
    }
}

proc in_notch {x y} {
    global level inner_x inner_y
    if {$level ne "trakai_rla_1150"} {
        return 0
    }
    expr {$x > $inner_x && $y > $inner_y}
}

# --------------------------------------------------------------------------
# Quad channels
# --------------------------------------------------------------------------

# A mirrored macro (pins east) and an unmirrored one (pins west) face each
# other across a channel when they overlap upright and stand less than
# 20 um apart. The two pairs of a quad, stacked less than 5 um apart,
# share one channel. Macros are found by master in the DEF: the column
# banks are fakeram7_128x64 (g_bank[b]), the basis stores fakeram_256x64
# (g_basis[s]).
proc macros_of {master pattern} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            regexp $pattern [$inst getName] -> index
            lappend found [list [$inst getOrient] [$inst getBBox] $index]
        }
    }
    return $found
}

proc channels_of {macros} {
    global dbu
    set gaps {}
    foreach west_macro [lsearch -all -inline -index 0 $macros MY] {
        set west [lindex $west_macro 1]
        foreach east_macro [lsearch -all -inline -index 0 $macros R0] {
            set east [lindex $east_macro 1]
            set gap     [expr {[$east xMin] - [$west xMax]}]
            set bottom  [expr {max([$west yMin], [$east yMin])}]
            set top     [expr {min([$west yMax], [$east yMax])}]
            if {$gap > 0 && $gap < 20 * $dbu && $top - $bottom > ([$west yMax] - [$west yMin]) / 2} {
                lappend gaps [list [$west xMax] $bottom [$east xMin] $top \
                    [list [lindex $west_macro 2] [lindex $east_macro 2]]]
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
    return [lsort -integer -index 0 $channels]
}

set banks [macros_of fakeram7_128x64 {g_bank\\?\[(\d+)\\?\]}]
if {[llength $banks] != 16} {
    puts "FAIL  found [llength $banks] column banks, not 16"
    exit 1
}
set channels [channels_of $banks]
if {[llength $channels] != 4} {
    puts "FAIL  found [llength $channels] channels between facing banks, not 4"
    exit 1
}
set channel_regions {}
foreach channel $channels {
    lappend channel_regions [list "channel [join [lsort -integer [lindex $channel 4]] ,]" [lrange $channel 0 3]]
}

if {$level eq "trakai_rla_1150"} {
    set regions [concat $regions $channel_regions]
} else {

    # ----------------------------------------------------------------------
    # Channel mouths and the band between the macro rows
    # ----------------------------------------------------------------------

    # The basis stores face each other across a channel of their own.
    set stores [macros_of fakeram_256x64 {g_basis\\?\[(\d+)\\?\]}]
    if {[llength $stores] != 2} {
        puts "FAIL  found [llength $stores] basis stores, not 2"
        exit 1
    }
    set store_channels [channels_of $stores]
    if {[llength $store_channels] != 1} {
        puts "FAIL  found [llength $store_channels] channels between the basis stores, not 1"
        exit 1
    }
    lappend channel_regions [list "channel basis [join [lsort -integer [lindex $store_channels 0 4]] ,]" \
        [lrange [lindex $store_channels 0] 0 3]]

    # A macro whose centre lies above the die's middle stands in the north
    # row, the others in the south row. The band between the rows runs
    # across the die from the top of the south row to the foot of the north
    # row.
    set die    [$block getDieArea]
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set north_foot {}
    set south_top  {}
    foreach macro [concat $banks $stores] {
        set box [lindex $macro 1]
        if {([$box yMin] + [$box yMax]) / 2 > $middle} {
            set north_foot [expr {$north_foot eq "" ? [$box yMin] : min($north_foot, [$box yMin])}]
        } else {
            set south_top [expr {$south_top eq "" ? [$box yMax] : max($south_top, [$box yMax])}]
        }
    }
    if {$north_foot eq "" || $south_top eq "" || $north_foot <= $south_top} {
        puts "FAIL  the macros form no north and south rows with a band between them"
        exit 1
    }

    # Each channel opens toward the band, at its foot in the north row and
    # at its top in the south row. Its mouth is the box in front of that
    # opening: the channel's width and 10 um on either side, 20 um deep into
    # the band.
    set side  [expr {round(10.0 * $dbu)}]
    set depth [expr {round(20.0 * $dbu)}]
    set mouths {}
    foreach region $channel_regions {
        lassign $region name box
        lassign $box lx ly ux uy
        set label [string map {"channel " "mouth "} $name]
        if {($ly + $uy) / 2 > $middle} {
            lappend mouths [list $label [list [expr {$lx - $side}] [expr {$ly - $depth}] \
                [expr {$ux + $side}] $ly]]
        } else {
            lappend mouths [list $label [list [expr {$lx - $side}] $uy [expr {$ux + $side}] \
                [expr {$uy + $depth}]]]
        }
    }
    if {[llength $mouths] != 5} {
        puts "FAIL  found [llength $mouths] channel mouths, not 5"
        exit 1
    }
    set mouths [lsort -command {apply {{a b} {
        expr {[lindex $a 1 0] - [lindex $b 1 0]}
    }}} $mouths]
    set regions [concat $mouths $channel_regions \
        [list [list "band between rows" [list [$die xMin] $south_top [$die xMax] $north_foot]]]]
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
