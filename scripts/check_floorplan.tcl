# ==========================================================================
# check_floorplan.tcl  layout against the floorplan targets
# ==========================================================================

# Environment: CHECK_DEF (the layout), CHECK_LEFS (technology, cells and
# macros), CHECK_STAGE (floorplan or place), and flow/config.mk beside it.
set failures 0

proc verdict {ok text} {
    global failures
    if {$ok} {
        puts "PASS  $text"
    } else {
        puts "FAIL  $text"
        incr failures
    }
}

foreach name {CHECK_DEF CHECK_LEFS CHECK_STAGE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  $name is not set"
        exit 1
    }
}
set stage  $::env(CHECK_STAGE)
set config [file join [file dirname [info script]] .. flow config.mk]
foreach path [concat $::env(CHECK_LEFS) [list $::env(CHECK_DEF) $config]] {
    if {![file readable $path]} {
        puts "FAIL  $path is missing"
        exit 1
    }
}

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# Six corners, counterclockwise or not; the notch is the box that the L
# leaves out of its bounding box.
# Tools return the corners as a Tcl list or as a vector object.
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
if {[lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
}
set die    [$block getDieArea]
set die_lx [$die xMin]
set die_ly [$die yMin]
set die_ux [$die xMax]
set die_uy [$die yMax]

set area2 0
foreach a $points b [concat [lrange $points 1 end] [lrange $points 0 0]] {
    set area2 [expr {$area2 + [lindex $a 0] * [lindex $b 1] - [lindex $b 0] * [lindex $a 1]}]
}
set l_area [expr {abs($area2) / 2.0 / $dbu / $dbu}]

set inner_x [lindex [lsort -integer -unique [lmap point $points { lindex $point 0 }]] 1]
set inner_y [lindex [lsort -integer -unique [lmap point $points { lindex $point 1 }]] 1]
set width   [expr {double($die_ux - $die_lx)}]
set height  [expr {double($die_uy - $die_ly)}]
set notch_width  [expr {($die_ux - $inner_x) / $width}]
set notch_height [expr {($die_uy - $inner_y) / $height}]

verdict [expr {[llength $points] == 6}] "outline has [llength $points] corners (an L has 6)"
verdict [expr {abs($width / $height - 1.5) < 0.01}] \
    [format "bounding box %.3f x %.3f um, aspect %.3f (3:2)" [expr {$width / $dbu}] [expr {$height / $dbu}] [expr {$width / $height}]]
verdict [expr {abs($notch_width - 0.40) < 0.005 && abs($notch_height - 0.45) < 0.005}] \
    [format "notch %.1f%% of the width by %.1f%% of the height (40 by 45)" [expr {100 * $notch_width}] [expr {100 * $notch_height}]]

# --------------------------------------------------------------------------
# Utilization of the L
# --------------------------------------------------------------------------

set cell_area  0
set macro_area 0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
set summary [format "utilization %.1f%% of the L (%.0f um2 of cells, %.0f um2 of macros, L of %.0f um2)" \
    $utilization $cell_area $macro_area $l_area]
# The outline was set for 52% at the RTL freeze. The repaired arithmetic of
# specification section 2 added 9% of cells in the same outline, and the
# projection's rounding floor (section 2.8) 5% more, so the floorplan
# carries 57.0%.
if {$stage eq "floorplan"} {
    verdict [expr {abs($utilization - 57.0) <= 2.0}] "$summary, target 57.0 +/- 2"
} else {
    puts "NOTE  $summary"
}

# --------------------------------------------------------------------------
# Notch
# --------------------------------------------------------------------------

proc in_notch {box} {
    global inner_x inner_y die_ux die_uy
    expr {[$box xMax] > $inner_x && [$box yMax] > $inner_y
          && [$box xMin] < $die_ux && [$box yMin] < $die_uy}
}

set rows 0
foreach row [$block getRows] {
    if {[in_notch [$row getBBox]]} { incr rows }
}
verdict [expr {$rows == 0}] "$rows rows in the notch"

set cells 0
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [in_notch [$inst getBBox]]} { incr cells }
}
verdict [expr {$cells == 0}] "$cells cells in the notch"

set straps 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[in_notch $box]} { incr straps }
        }
    }
}
verdict [expr {$straps == 0}] "$straps supply shapes in the notch"

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# Each interface has its edge. Pins on the notch's edges, the north edge or
# the east edge fail whatever their name.
set edges {
    west  {clk rst_n chan_* cfg_*}
    south {prec_* scan_* test_mode}
}
set misplaced {}
set unplaced  {}
set top_layer_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ne "NONE"} {
            set boxes [concat $boxes [$bpin getBoxes]]
        }
    }
    if {[llength $boxes] == 0} {
        if {[$bterm getSigType] ni {POWER GROUND}} { lappend unplaced $name }
        continue
    }
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set want ""
    dict for {edge patterns} $edges {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set want $edge }
        }
    }
    foreach box $boxes {
        set layer [[$box getTechLayer] getName]
        if {[scan $layer M%d level] == 1 && $level > 7} { lappend top_layer_pins $name }
        if {[$box xMin] <= $die_lx} {
            set on west
        } elseif {[$box yMin] <= $die_ly} {
            set on south
        } elseif {[$box yMax] >= $die_uy} {
            set on north
        } elseif {[$box xMax] >= $die_ux} {
            set on east
        } else {
            set on notch
        }
        if {$on ne $want} { lappend misplaced "$name ($on)" }
    }
}
verdict [expr {[llength $unplaced] == 0}] "[llength $unplaced] signal pins unplaced [lrange $unplaced 0 4]"
verdict [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] pins off their edge (clk, rst_n, chan_*, cfg_* west; prec_*, scan_*, test_mode south) [lrange $misplaced 0 4]"
verdict [expr {[llength $top_layer_pins] == 0}] "[llength $top_layer_pins] signal pins above M7"

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

set turned {}
foreach inst $macros {
    if {![$inst isPlaced] || [$inst getOrient] ni {R0 MY}} {
        lappend turned "[$inst getName] [$inst getOrient]"
    }
}
verdict [expr {[llength $macros] == 18}] "[llength $macros] macros (16 banks, 2 basis stores)"
verdict [expr {[llength $turned] == 0}] "[llength $turned] macros unplaced or not R0 or MY [lrange $turned 0 2]"

# --------------------------------------------------------------------------
# Flow settings
# --------------------------------------------------------------------------

set top_layer ""
set file [open $config]
foreach line [split [read $file] "\n"] {
    regexp {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $line -> top_layer
}
close $file
verdict [expr {$top_layer eq "M7"}] "MAX_ROUTING_LAYER is '$top_layer' (M7)"

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

# The port that a clock pin's net comes from, through clock gates, buffers
# and inverters
proc clock_root {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# What a scan signal reaches through buffers, inverters and lockup latches:
# a list of {kind object latches}, kind flop (at SI) or port (scan_out).
proc scan_successors {net} {
    set found {}
    set queue [list [list $net {}]]
    set seen  [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net latches
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out*} [$bterm getName]]} {
                lappend found [list port $bterm $latches]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend found [list flop $inst $latches]
            } elseif {[string match DLL* $master] && $pin eq "D"} {
                lappend queue [list [[$inst findITerm Q] getNet] [concat $latches [list $inst]]]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                lappend queue [list [[$inst findITerm Y] getNet] $latches]
            }
        }
    }
    return $found
}

set scan_flops {}
set spare_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        if {[regexp {^spare_c\d+_r\d+_flop$} [$inst getName]]} {
            lappend spare_flops $inst
        } else {
            lappend scan_flops $inst
        }
    }
}
set plain_flops 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} { incr plain_flops }
}

if {$stage eq "floorplan"} {
    puts "NOTE  [llength $scan_flops] scan flops at the floorplan; chains are stitched in placement"
} else {
    verdict [expr {$plain_flops == 0 && [llength $scan_flops] > 0}] \
        "[llength $scan_flops] scan flops, $plain_flops flops without scan"

    # Spare flops stay off the chains: their inputs are tied and their
    # outputs open until a metal fix takes one.
    set loose {}
    foreach flop $spare_flops {
        foreach pin {D SI SE CLK} {
            set net [[$flop findITerm $pin] getNet]
            if {$net eq "NULL" || ![string match spare_*_tie [$net getName]]} {
                lappend loose "[$flop getName]/$pin"
            }
        }
    }
    verdict [expr {[llength $loose] == 0}] \
        "[llength $spare_flops] spare flops off the chains, [llength $loose] pins not on their group's tie [lrange $loose 0 2]"

    # Spare groups kept whole through repair, the tree and fill
    set roles {tie_lo tie_hi inv_0 inv_1 buf nand2 nor2 and2 or2 aoi21 oai21 ao22 flop}
    set spare_groups [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^(spare_c\d+_r\d+)_([a-z0-9_]+)$} [$inst getName] -> group role]} {
            dict lappend spare_groups $group $role
        }
    }
    set broken_groups {}
    dict for {group found} $spare_groups {
        if {[lsort $found] ne [lsort $roles]} { lappend broken_groups $group }
    }
    verdict [expr {[dict size $spare_groups] > 0 && [llength $broken_groups] == 0}] \
        "[dict size $spare_groups] spare groups of [llength $roles] cells, [llength $broken_groups] incomplete [lrange $broken_groups 0 2]"

    # Reach of the groups: the farthest point of the rows (every fourth
    # row, every 2 um) from its nearest group, Manhattan
    set group_points {}
    foreach inst [$block getInsts] {
        if {[regexp {^spare_c\d+_r\d+_tie_lo$} [$inst getName]]} {
            lappend group_points [$inst getLocation]
        }
    }
    set farthest 0
    set farthest_at {}
    set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {([$box yMin] / $row_pitch) % 4 != 0} continue
        for {set x [$box xMin]} {$x < [$box xMax]} {incr x [expr {2 * $dbu}]} {
            set nearest inf
            foreach point $group_points {
                set distance [expr {abs($x - [lindex $point 0]) + abs([$box yMin] - [lindex $point 1])}]
                if {$distance < $nearest} { set nearest $distance }
            }
            if {$nearest > $farthest} {
                set farthest $nearest
                set farthest_at [list [expr {double($x) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
            }
        }
    }
    if {[llength $group_points]} {
        puts [format "NOTE  farthest point of the rows from a spare group %.1f um, at (%.1f, %.1f)" \
            [expr {double($farthest) / $dbu}] {*}$farthest_at]
    }

    set chained   [dict create]
    set lengths   {}
    set broken    {}
    set unlatched {}
    set reset_end {}
    set lockups   0
    for {set i 0} {$i < 8} {incr i} {
        set bterm [$block findBTerm "scan_in\[$i\]"]
        if {$bterm eq "NULL"} {
            lappend broken "scan_in\[$i\] missing"
            continue
        }
        set next   [scan_successors [$bterm getNet]]
        set length 0
        set last   ""
        set root   ""
        set clock  ""
        while 1 {
            if {[llength $next] != 1} {
                lappend broken "chain $i forks or stops after $length flops ([llength $next] successors)"
                break
            }
            lassign [lindex $next 0] kind object latches
            if {$kind eq "port"} {
                if {[$object getName] ne "scan_out\[$i\]"} {
                    lappend broken "chain $i ends at [$object getName]"
                }
                break
            }
            if {[dict exists $chained [$object getId]]} {
                lappend broken "chain $i meets [$object getName] twice"
                break
            }
            dict set chained [$object getId] $i
            set flop_clock [[$object findITerm CLK] getNet]
            set flop_root  [clock_root $flop_clock]
            if {$root ne "" && $flop_root ne $root} {
                set held 0
                foreach latch $latches {
                    if {[clock_root [[$latch findITerm CLK] getNet]] eq $root} { set held 1 }
                }
                if {!$held} { lappend unlatched "chain $i at [$object getName] ($root to $flop_root)" }
            }
            incr lockups [llength $latches]
            set root  $flop_root
            set last  $object
            incr length
            set next [scan_successors [[$object findITerm QN] getNet]]
        }
        lappend lengths $length
        if {$last ne "" && [string match *_reset.rst_first* [$last getName]]} {
            lappend reset_end "chain $i"
        }
    }

    set unchained [expr {[llength $scan_flops] - [dict size $chained]}]
    verdict [expr {[llength $broken] == 0}] \
        "8 chains from scan_in\[i\] to scan_out\[i\], [llength $broken] faults [lrange $broken 0 2]"
    verdict [expr {$unchained == 0}] "$unchained scan flops on no chain"
    set longest  [tcl::mathfunc::max {*}$lengths 0]
    set shortest [tcl::mathfunc::min {*}$lengths $longest]
    verdict [expr {[llength $lengths] == 8 && $longest - $shortest <= 0.02 * $longest}] \
        "chain lengths $lengths (within 2% of each other)"
    verdict [expr {[llength $unlatched] == 0}] \
        "$lockups lockup latches, [llength $unlatched] passes between clock trees without one [lrange $unlatched 0 2]"
    verdict [expr {[llength $reset_end] == 0}] \
        "[llength $reset_end] chains end on the first stage of a reset pipeline [lrange $reset_end 0 2]"

    # scan_en reaches its pins through a buffer tree
    set widest 0
    foreach iterm [concat [lmap flop $scan_flops { $flop findITerm SE }]] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { set widest [expr {max($widest, [llength [$net getITerms]])}] }
    }
    set port_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
    verdict [expr {$widest <= 160 && $port_loads <= 32}] \
        "scan_en tree: the port drives $port_loads pins, the widest net at a scan flop $widest (at most 32 and 160)"
}

puts [expr {$failures == 0 ? "floorplan check: all passed" : "floorplan check: $failures failed"}]
if {$failures} {
    exit 1
}
