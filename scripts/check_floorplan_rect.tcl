# ==========================================================================
# check_floorplan_rect.tcl  the derivative's layout against its floorplan
# ==========================================================================

# The rectangular derivative (LEVEL=trakai_rla_rect), as check_floorplan.tcl
# checks the L. Environment: CHECK_DEF (the layout), CHECK_LEFS (technology,
# cells and macros), CHECK_STAGE (floorplan, place, cts or final), and
# flow/config.mk and flow/rect/config.mk beside it.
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
set stage $::env(CHECK_STAGE)
if {$stage ni {floorplan place cts final}} {
    puts "FAIL  CHECK_STAGE is '$stage', not floorplan, place, cts or final"
    exit 1
}
set flow    [file join [file dirname [info script]] .. flow]
set configs [list [file join $flow config.mk] [file join $flow rect config.mk]]
foreach path [concat $::env(CHECK_LEFS) [list $::env(CHECK_DEF)] $configs] {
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

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

# --------------------------------------------------------------------------
# Outline: the slot
# --------------------------------------------------------------------------

# The derivative chip's slot: 217.080 x 144.720 um from (0, 0), 4,020
# sites by 536 rows of 0.054 x 0.270 um, with the core four rows in from
# every edge. Tools return the corners as a Tcl list or as a vector object.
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
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]

set site [[lindex [$block getRows] 0] getSite]
set site_width  [$site getWidth]
set site_height [$site getHeight]
set sites [expr {double([$die dx]) / $site_width}]
set tiers [expr {double([$die dy]) / $site_height}]

verdict [expr {[llength $points] == 4}] "outline has [llength $points] corners (a rectangle has 4)"
verdict [expr {$die_lx == 0 && $die_ly == 0 && abs([um $die_ux] - 217.080) < 1e-6 && abs([um $die_uy] - 144.720) < 1e-6}] \
    [format "die (%.3f %.3f) to (%.3f %.3f) um (the slot: 0 0 217.080 144.720)" \
        [um $die_lx] [um $die_ly] [um $die_ux] [um $die_uy]]
verdict [expr {abs([um $site_width] - 0.054) < 1e-6 && abs([um $site_height] - 0.270) < 1e-6 \
               && $sites == 4020 && $tiers == 536}] \
    [format "die of %.2f sites by %.2f rows of %.3f x %.3f um (4020 by 536 of 0.054 x 0.270)" \
        $sites $tiers [um $site_width] [um $site_height]]

set core [$block getCoreArea]
verdict [expr {abs([um [$core xMin]] - 1.080) < 1e-6 && abs([um [$core yMin]] - 1.080) < 1e-6
               && abs([um [$core xMax]] - 216.000) < 1e-6 && abs([um [$core yMax]] - 143.640) < 1e-6}] \
    [format "core %.3f..%.3f x %.3f..%.3f um (1.080..216.000 x 1.080..143.640)" \
        [um [$core xMin]] [um [$core xMax]] [um [$core yMin]] [um [$core yMax]]]

# Rows: segments cut around the macros, on 528 rows of the core
set row_ys  [dict create]
set outside 0
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set row_ys [$box yMin] 1
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr outside
    }
}
set core_rows [expr {([$core yMax] - [$core yMin]) / $site_height}]
verdict [expr {[dict size $row_ys] == $core_rows && $outside == 0}] \
    "[llength [$block getRows]] row segments on [dict size $row_ys] rows ($core_rows in the core), $outside outside the core"

# --------------------------------------------------------------------------
# Utilization of the die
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
set utilization [expr {100.0 * ($cell_area + $macro_area) / $die_area}]
set summary [format "utilization %.1f%% of the die (%.0f um2 of cells, %.0f um2 of macros, die of %.0f um2)" \
    $utilization $cell_area $macro_area $die_area]
# The slot held 62% of cells and macros before the repaired arithmetic of
# specification section 2 added 9% of cells and the projection's rounding
# floor (section 2.8) 5% more; it carries 68.5%.
if {$stage eq "floorplan"} {
    verdict [expr {abs($utilization - 68.5) <= 2.0}] "$summary, target 68.5 +/- 2"
} else {
    puts "NOTE  $summary"
}

set cells 0
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            incr cells
        }
    }
}
verdict [expr {$cells == 0}] "$cells placed cells outside the core"

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# Each interface has its edge, as in the L. Pins on the north edge or the
# east edge fail whatever their name, and signal pins lie on M2 to M7.
set edges {
    west  {clk rst_n chan_* cfg_*}
    south {prec_* scan_* test_mode}
}
set misplaced {}
set unplaced  {}
set off_layers {}
set on_edge [dict create north {} east {}]
set supply_layers [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ne "NONE"} {
            set boxes [concat $boxes [$bpin getBoxes]]
        }
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach box $boxes {
            dict set supply_layers $name [[$box getTechLayer] getName] 1
        }
        continue
    }
    if {[llength $boxes] == 0} {
        lappend unplaced $name
        continue
    }
    set want ""
    dict for {edge patterns} $edges {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set want $edge }
        }
    }
    foreach box $boxes {
        set layer [[$box getTechLayer] getName]
        if {[scan $layer M%d level] != 1 || $level < 2 || $level > 7} { lappend off_layers "$name ($layer)" }
        if {[$box xMin] <= $die_lx} {
            set on west
        } elseif {[$box yMin] <= $die_ly} {
            set on south
        } elseif {[$box yMax] >= $die_uy} {
            set on north
        } elseif {[$box xMax] >= $die_ux} {
            set on east
        } else {
            set on inside
        }
        if {$on in {north east}} { dict lappend on_edge $on $name }
        if {$on ne $want} { lappend misplaced "$name ($on)" }
    }
}
verdict [expr {[llength $unplaced] == 0}] "[llength $unplaced] signal pins unplaced [lrange $unplaced 0 4]"
verdict [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] pins off their edge (clk, rst_n, chan_*, cfg_* west; prec_*, scan_*, test_mode south) [lrange $misplaced 0 4]"
verdict [expr {[llength [dict get $on_edge north]] == 0 && [llength [dict get $on_edge east]] == 0}] \
    "[llength [dict get $on_edge north]] signal pins on the north edge, [llength [dict get $on_edge east]] on the east edge [lrange [concat [dict get $on_edge north] [dict get $on_edge east]] 0 4]"
verdict [expr {[llength $off_layers] == 0}] "[llength $off_layers] signal pins off M2 to M7 [lrange $off_layers 0 4]"

# Supply pins: VDD and VSS on M8 and M9, where the chip's grid meets them
set supply_text {}
set supply_ok [expr {[dict size $supply_layers] == 2}]
foreach net {VDD VSS} {
    set layers [expr {[dict exists $supply_layers $net] ? [lsort [dict keys [dict get $supply_layers $net]]] : {}}]
    lappend supply_text "$net on [expr {$layers eq "" ? "nothing" : [join $layers ,]}]"
    if {$layers ne {M8 M9}} { set supply_ok 0 }
}
verdict $supply_ok "supply pins [join $supply_text {, }] (VDD and VSS, each on M8 and M9 alone)"

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

set turned  {}
set outside {}
set bare    {}
set masters [dict create]
set halo_min {}
foreach inst $macros {
    dict incr masters [[$inst getMaster] getName]
    if {![$inst isPlaced] || [$inst getOrient] ni {R0 MY}} {
        lappend turned "[$inst getName] [$inst getOrient]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [$inst getName]
    }
    set halo [$inst getHalo]
    if {$halo eq "NULL" || $halo eq ""} {
        lappend bare [$inst getName]
        continue
    }
    foreach side [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {
        if {$side <= 0} { lappend bare [$inst getName] }
        if {$halo_min eq "" || $side < $halo_min} { set halo_min $side }
    }
}
set banks  [expr {[dict exists $masters fakeram7_128x64] ? [dict get $masters fakeram7_128x64] : 0}]
set stores [expr {[dict exists $masters fakeram_256x64] ? [dict get $masters fakeram_256x64] : 0}]
verdict [expr {[llength $macros] == 18 && $banks == 16 && $stores == 2}] \
    "[llength $macros] macros, $banks fakeram7_128x64 and $stores fakeram_256x64 (16 banks, 2 basis stores)"
verdict [expr {[llength $turned] == 0}] "[llength $turned] macros unplaced or not R0 or MY [lrange $turned 0 2]"
verdict [expr {[llength $outside] == 0}] "[llength $outside] macros outside the core [lrange $outside 0 2]"
set halo_text none
if {$halo_min ne ""} {
    set halo_text [format "%.3f um" [um $halo_min]]
}
verdict [expr {[llength $bare] == 0 && $halo_min ne ""}] \
    "[llength [lsort -unique $bare]] macros without a halo on every side, smallest halo $halo_text"

# Rows keep off the macros and their halos.
set covered 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach inst $macros {
        set macro [$inst getBBox]
        set halo  [$inst getHalo]
        set grow  [expr {$halo eq "NULL" || $halo eq "" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
        lassign $grow left bottom right top
        if {[$box xMax] > [$macro xMin] - $left && [$box xMin] < [$macro xMax] + $right
            && [$box yMax] > [$macro yMin] - $bottom && [$box yMin] < [$macro yMax] + $top} {
            incr covered
            break
        }
    }
}
verdict [expr {$covered == 0}] "$covered row segments under a macro or its halo"

set soft 0
set hard 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { incr soft } else { incr hard }
}
puts "NOTE  placement blockages: $soft soft, $hard hard"

# --------------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------------

# Every row segment holds a tap cell; the largest stretch of a row from a
# point to its nearest tap is noted.
set taps [dict create]
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]] && [$inst isPlaced]} {
        set box [$inst getBBox]
        dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set untapped {}
set reach 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set found {}
    if {[dict exists $taps [$box yMin]]} {
        foreach tap [dict get $taps [$box yMin]] {
            lassign $tap lx ux
            if {$lx >= [$box xMin] && $ux <= [$box xMax]} { lappend found $tap }
        }
    }
    if {$found eq ""} {
        lappend untapped [$row getName]
        continue
    }
    set found [lsort -integer -index 0 $found]
    set reach [expr {max($reach, [lindex $found 0 0] - [$box xMin], [$box xMax] - [lindex $found end 1])}]
    foreach a [lrange $found 0 end-1] b [lrange $found 1 end] {
        set reach [expr {max($reach, ([lindex $b 0] - [lindex $a 1]) / 2)}]
    }
}
verdict [expr {[llength $untapped] == 0 && [dict size $taps] > 0}] \
    "[llength $untapped] of [llength [$block getRows]] row segments without a tap cell [lrange $untapped 0 2]"
puts [format "NOTE  farthest point of a row from its nearest tap %.2f um" [um $reach]]

# --------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------

# The flow routes signals on M2 to M7 (flow/config.mk, with the derivative's
# flow/rect/config.mk read after it), and M8 and M9 carry the supply alone.
set routing [dict create MIN_ROUTING_LAYER "" MAX_ROUTING_LAYER ""]
foreach config $configs {
    set file [open $config]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*export\s+(MIN_ROUTING_LAYER|MAX_ROUTING_LAYER)\s*\??=\s*(\S+)} $line -> name value]} {
            dict set routing $name $value
        }
    }
    close $file
}
verdict [expr {[dict get $routing MIN_ROUTING_LAYER] eq "M2" && [dict get $routing MAX_ROUTING_LAYER] eq "M7"}] \
    "routing layers '[dict get $routing MIN_ROUTING_LAYER]' to '[dict get $routing MAX_ROUTING_LAYER]' in the flow settings (M2 to M7)"

# Shapes of the layout above M7: special wires of signal nets, and the
# routed wires of signal nets (M1 is reached only by the vias onto the
# cells' pins). Supply straps on M8 and M9 are what the grid is for.
proc above_m7 {layer} {
    expr {[scan [$layer getName] M%d level] == 1 && $level > 7}
}
set special_high 0
set supply_high  [dict create]
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {![above_m7 $layer]} continue
            if {$supply} {
                dict set supply_high [$layer getName] 1
            } else {
                incr special_high
            }
        }
    }
}
set routed 0
set high_nets {}
set layers_used [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} continue
    incr routed
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set high 0
    while 1 {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
            || $op == $odb::dbWireDecoder_SHORT} {
            set layer [$decoder getLayer]
            dict set layers_used [$layer getName] 1
            if {[above_m7 $layer]} { set high 1 }
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            set via [$decoder getTechVia]
            foreach layer [list [$via getTopLayer] [$via getBottomLayer]] {
                if {[above_m7 $layer]} { set high 1 }
            }
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            set via [$decoder getVia]
            foreach layer [list [$via getTopLayer] [$via getBottomLayer]] {
                if {[above_m7 $layer]} { set high 1 }
            }
        }
    }
    if {$high} { lappend high_nets [$net getName] }
}
verdict [expr {$special_high == 0 && [llength $high_nets] == 0}] \
    "[llength $high_nets] of $routed routed signal nets and $special_high special signal shapes above M7 [lrange $high_nets 0 2]"
if {$routed} {
    puts "NOTE  routed signal wires on [join [lsort [dict keys $layers_used]] {, }] (M1 by the vias onto the cells' pins alone)"
}
puts "NOTE  supply straps above M7 on [expr {[dict size $supply_high] ? [join [lsort [dict keys $supply_high]] {, }] : "no layer"}]"

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

# As check_floorplan.tcl checks the L's.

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
