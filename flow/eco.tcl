# ==========================================================================
# eco.tcl  input hold margin repaired on the routed layout
# ==========================================================================

# Environment: ECO_DB_IN and ECO_DB_OUT (routed databases), ECO_SLOW_LIBS,
# ECO_FAST_LIBS, ECO_SPEF_SLOW and ECO_SPEF_FAST (the sign-off extraction of
# ECO_DB_IN), ECO_SDC, ECO_RC (the platform's wire model for new nets),
# ECO_INPUT_MARGIN and ECO_HOLD_MARGIN (ps), ECO_FILL_CELLS, ECO_REPORT and
# ECO_DONT_USE (cells that the hold repair leaves alone).
foreach name {ECO_DB_IN ECO_DB_OUT ECO_SLOW_LIBS ECO_FAST_LIBS ECO_SPEF_SLOW ECO_SPEF_FAST
              ECO_SDC ECO_RC ECO_INPUT_MARGIN ECO_HOLD_MARGIN ECO_FILL_CELLS ECO_REPORT
              ECO_DONT_USE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco.tcl: $name is not set"
    }
}

# --------------------------------------------------------------------------
# Layout, libraries and extracted parasitics
# --------------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_DB_IN)
source $::env(ECO_RC)
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
set_dont_use $::env(ECO_DONT_USE)

set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

# --------------------------------------------------------------------------
# Constraints with the input hold margin
# --------------------------------------------------------------------------

# The timing models read input hold up to the model tolerance optimistic,
# so the block keeps that much hold slack at its inputs itself. In each
# sign-off mode the inputs' minimum delays are moved earlier by the margin,
# using the constraints' own port groups and clock references, and hold is
# repaired against that.
set input_margin $::env(ECO_INPUT_MARGIN)
set ::clock_tree_built 1
proc constrain {mode margin} {
    set ::MODE $mode
    uplevel #0 [list source $::env(ECO_SDC)]
    set_propagated_clock [all_clocks]
    if {$margin != 0} {
        set early [expr {-double($margin)}]
        uplevel #0 [list set_input_delay {*}$::core -min $early \
            [concat $::chan_inputs $::prec_inputs $::other_inputs]]
        uplevel #0 [list set_input_delay {*}$::config -min $early $::cfg_inputs]
    }
}

proc input_hold {corner} {
    set worst 1e9
    foreach path_end [find_timing_paths -path_delay min -from [all_inputs] -corner $corner \
                          -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e6] {
        set worst [expr {min($worst, [get_property $path_end slack])}]
    }
    return $worst
}

proc summary {label} {
    set lines {}
    foreach mode {func capture shift} {
        constrain $mode 0
        lappend lines [format "%-7s %-8s setup SS %7.2f  hold FF %7.2f  input hold FF %7.2f" \
            $label $mode [worst_slack -max -corner slow] [worst_slack -min -corner fast] \
            [input_hold fast]]
    }
    foreach line $lines {
        puts $line
        puts $::report $line
    }
}

summary before

set before [dict create]
set master_before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getPlacementStatus]
    dict set master_before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# --------------------------------------------------------------------------
# cfg_clk root delay aimed at the extracted clk arrival
# --------------------------------------------------------------------------

# The tree stage aims the buffer chain at the cfg_clk port with the
# placement estimate, whose error against the extraction changes from one
# layout to the next. Here both trees are extracted. The chain as built and
# the chain one buffer longer (or shorter, where cfg_clk comes late) are
# each tried with every size of the buffer at the port that is no wider
# than the chain's, and the pair that brings the mean arrivals at SS
# closest is kept.
constrain func 0
proc arrival_gap {} {
    expr {[mean_clock_arrival clk slow] - [mean_clock_arrival cfg_clk slow]}
}
proc port_buffer {} {
    set net [[[ord::get_db_block] findBTerm cfg_clk] getNet]
    set loads [$net getITerms]
    set inst [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match cfg_clk_delay_* [$inst getName]]} {
        error "eco.tcl: the cfg_clk port drives no delay chain"
    }
    return $inst
}
proc add_port_buffer {master} {
    set net [[[ord::get_db_block] findBTerm cfg_clk] getNet]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $master \
        -buffer_name cfg_clk_delay_eco -net_name cfg_clk_delay_eco_wire
}
proc remove_port_buffer {} {
    set name [get_full_name [get_cells [[port_buffer] getName]]]
    if {$name eq ""} {
        error "eco.tcl: no cfg_clk delay buffer to remove"
    }
    remove_buffers $name
}

# Every size no wider than the chain's, with the gap that it leaves
proc size_trials {chain_master} {
    set width [[[ord::get_db] findMaster $chain_master] getWidth]
    set trials {}
    foreach size {BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2} {
        set master [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
        if {$master eq "NULL" || [$master getWidth] > $width} continue
        replace_cell [get_cells [[port_buffer] getName]] [$master getName]
        lappend trials [list [expr {abs([arrival_gap])}] [$master getName]]
    }
    replace_cell [get_cells [[port_buffer] getName]] $chain_master
    return $trials
}

set chain_master [[[port_buffer] getMaster] getName]
set gap_before [arrival_gap]
set step [expr {$gap_before > 0 ? 1 : -1}]

set trials {}
foreach trial [size_trials $chain_master] {
    lappend trials [concat $trial 0]
}
if {$step > 0} {
    add_port_buffer $chain_master
} else {
    remove_port_buffer
}
foreach trial [size_trials $chain_master] {
    lappend trials [concat $trial $step]
}
lassign [lindex [lsort -real -index 0 $trials] 0] - best_master chain_change
if {$chain_change == 0} {
    if {$step > 0} {
        remove_port_buffer
    } else {
        add_port_buffer $chain_master
    }
}
replace_cell [get_cells [[port_buffer] getName]] $best_master
set gap_after [arrival_gap]
set line [format "cfg_clk root: clk minus cfg_clk mean arrival at SS %.1f ps before, %.1f ps after (chain %+d, port buffer %s)" \
    $gap_before $gap_after $chain_change $best_master]
puts $line
puts $report $line

# --------------------------------------------------------------------------
# Hold repair, mode by mode
# --------------------------------------------------------------------------

foreach mode {func capture shift} {
    constrain $mode $input_margin
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}

# New cells are legalized around the old ones, which keep their sites.
set added {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend added $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        $inst setPlacementStatus [dict get $before [$inst getName]]
    }
}
puts $report "added [llength $added] cells"

# --------------------------------------------------------------------------
# One-site gaps at the end of a gate line
# --------------------------------------------------------------------------

# The kit's one-site filler draws its gate 0.5 nm shorter than the logic
# cells do, at the cell's top edge (their bottom ends agree). Where a row
# has no row beyond that edge (along an SRAM, the notch or the core edge)
# the gate lines end there, and a one-site filler between two logic cells
# leaves its gate short of both neighbours' gates; the deck's GATE.S.1
# check (exact 54 nm gate pitch, by projection) then marks the 0.5 nm
# strip, though every gate keeps the pitch. Every one-site gap between two
# cells at such an edge (whatever the cells, so the test is wider than the
# rule) is closed or widened to two sites by moving one of its two cells
# by one site, where that leaves no new such gap, and the moved cells'
# nets are routed again with the others below. A gap that no move can fix
# stops the ECO.
# The derivative's rows end in x at the quads' halos, and its first
# layout kept one such filler where the row behind the cells' bottom edge
# ended (a row along a south quad's halo), which the test above does not
# see. With ECO_GAPS_BOTH_EDGES = 1 a gap counts where either neighbouring
# row is missing at it.
set ::gaps_both_edges [expr {[info exists ::env(ECO_GAPS_BOTH_EDGES)] && $::env(ECO_GAPS_BOTH_EDGES) == 1}]
proc row_spans {} {
    set spans [dict create]
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
        set ::row_orient([$box yMin]) [$row getOrient]
    }
    return $spans
}
proc in_row {spans y x} {
    if {[dict exists $spans $y]} {
        foreach span [dict get $spans $y] {
            if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
                return 1
            }
        }
    }
    return 0
}
# Cells of each row, by the row's lower edge; taller instances (the SRAMs)
# in every row that they cross
proc row_cells {spans height} {
    set cells [dict create]
    set y0 [lindex [lsort -integer [dict keys $spans]] 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set box [$inst getBBox]
        set y [expr {$y0 + (([$box yMin] - $y0) / $height) * $height}]
        for {} {$y < [$box yMax]} {incr y $height} {
            if {$y + $height > [$box yMin] && [dict exists $spans $y]} {
                dict lappend cells $y $inst
            }
        }
    }
    return $cells
}
# Intervals {xMin xMax inst} of a row, sorted
proc row_intervals {insts y} {
    set intervals {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend intervals [list [$box xMin] [$box xMax] $inst]
    }
    return [lsort -integer -index 0 $intervals]
}
# One-site gaps between two cells of row y whose site has no row beyond the
# cells' top edge (above an R0 row, below an MX row): {x left right} each
proc line_end_gaps {spans cells y site height} {
    set gaps {}
    set intervals [row_intervals [dict get $cells $y] $y]
    foreach left [lrange $intervals 0 end-1] right [lrange $intervals 1 end] {
        set x [lindex $left 1]
        if {[lindex $right 0] - $x != $site} continue
        set middle [expr {$x + $site / 2}]
        if {![in_row $spans $y $middle]} continue
        set beyond [expr {$::row_orient($y) eq "MX" ? $y - $height : $y + $height}]
        set behind [expr {$::row_orient($y) eq "MX" ? $y + $height : $y - $height}]
        if {![in_row $spans $beyond $middle]
                || ($::gaps_both_edges && ![in_row $spans $behind $middle])} {
            lappend gaps [list $x [lindex $left 2] [lindex $right 2]]
        }
    }
    return $gaps
}

# The cells that abut inst to the right (direction 1) or to the left (-1),
# inst first, up to a gap; 40 at most
proc abutting {intervals inst direction} {
    set index [lsearch -exact -index 2 $intervals $inst]
    set run [list $inst]
    while {[llength $run] < 40} {
        set next [expr {$index + $direction}]
        if {$next < 0 || $next >= [llength $intervals]} break
        set here [lindex $intervals $index]
        set there [lindex $intervals $next]
        if {$direction > 0 ? [lindex $there 0] != [lindex $here 1] : [lindex $there 1] != [lindex $here 0]} break
        lappend run [lindex $there 2]
        set index $next
    }
    return $run
}
proc shift {insts step} {
    foreach inst $insts {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $step}] $y
    }
}

set spans [row_spans]
set first_row [lindex [$block getRows] 0]
set site [[$first_row getSite] getWidth]
set height [[$first_row getSite] getHeight]
set dbu [$block getDbUnitsPerMicron]
set cells [row_cells $spans $height]
set moved {}
set gap_count 0
foreach y [lsort -integer [dict keys $cells]] {
    set gaps [line_end_gaps $spans $cells $y $site $height]
    set tries 0
    while {[llength $gaps] > 0} {
        incr gap_count
        if {[incr tries] > 20} {
            error "eco.tcl: one-site gaps at a gate line's end in the row at y = $y stay after 20 moves"
        }
        lassign [lindex $gaps 0] x left right
        set intervals [row_intervals [dict get $cells $y] $y]
        set fixed 0
        # Widen first (the right cell right, the left cell left), then
        # close; each cell with the cells that abut it on the far side
        foreach {inst step} [list $right $site $left [expr {-$site}] $right [expr {-$site}] $left $site] {
            set run [abutting $intervals $inst [expr {$inst eq $right ? 1 : -1}]]
            set movable 1
            foreach cell $run {
                if {[$cell getPlacementStatus] ne "PLACED" || [[$cell getMaster] getHeight] != $height} {
                    set movable 0
                }
            }
            if {!$movable} continue
            shift $run $step
            set legal 1
            foreach cell $run {
                set box [$cell getBBox]
                if {![in_row $spans $y [$box xMin]] || ![in_row $spans $y [expr {[$box xMax] - 1}]]} {
                    set legal 0
                }
            }
            if {$legal} {
                set intervals_after [row_intervals [dict get $cells $y] $y]
                foreach a [lrange $intervals_after 0 end-1] b [lrange $intervals_after 1 end] {
                    if {[lindex $b 0] < [lindex $a 1]} {
                        set legal 0
                        break
                    }
                }
            }
            if {$legal} {
                set after [line_end_gaps $spans $cells $y $site $height]
                if {[llength $after] < [llength $gaps]} {
                    lappend moved {*}$run
                    puts $report [format "moved %d cells from %s (%s) by %+.3f um, gap at x %.3f y %.3f um" \
                        [llength $run] [$inst getName] [[$inst getMaster] getName] \
                        [expr {double($step) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
                    set gaps $after
                    set fixed 1
                    break
                }
            }
            shift $run [expr {-$step}]
        }
        if {!$fixed} {
            error "eco.tcl: no one-site move fixes the gap at x = $x in the row at y = $y"
        }
    }
}
puts $report "one-site gaps at a gate line's end: $gap_count, [llength $moved] cells moved"

# --------------------------------------------------------------------------
# Gate lines that end short of both neighbours
# --------------------------------------------------------------------------

# The kit's masters end their gate lines 3.5 to 5.5 nm beyond the cell
# edge, site by site (flow/gate_ends.tcl, written by scripts/gate_ends.py
# from the kit's cell GDS), and the fill cells 5.0 nm at both edges. At a
# row edge with no row beyond it, a line that ends short of the lines on
# both sides gets the same GATE.S.1 marker as the one-site gaps above, at
# either edge of the row (an OA332x1, whose first line is 1.5 nm short,
# has one beside any longer line). Each such line is removed by flipping its cell or moving
# it along the row into free sites (for a one-site gap, one of the two
# cells beside it), the nearest trial first, where the row is left with no
# new such line. A shift of one site seldom helps, since the gap it opens
# is filled with 5.0 nm lines, so trials go up to 20 sites, far enough to
# reach a row beyond or a neighbour's line that is as short. A line that
# no trial fixes stops the ECO.
source [file join [file dirname [info script]] gate_ends.tcl]
set ::site $site
set ::height $height

proc master_reach {master} {
    set name [regsub {_(L|SL|R)$} $master ""]
    if {![dict exists $::gate_ends $name]} {
        error "eco.tcl: flow/gate_ends.tcl has no $master"
    }
    return [dict get $::gate_ends $name]
}

set ::fill_reach {}
foreach master $::env(ECO_FILL_CELLS) {
    lappend ::fill_reach {*}[concat {*}[master_reach $master]]
}
set ::fill_reach [lsort -unique -real $::fill_reach]
if {[llength $::fill_reach] != 1} {
    error "eco.tcl: the fill cells' gate lines end at $::fill_reach nm"
}

set ::grid_x0 [lindex [lsort -integer [lmap row [$block getRows] {[$row getBBox] xMin}]] 0]
foreach row [$block getRows] {
    if {([[$row getBBox] xMin] - $::grid_x0) % $site != 0} {
        error "eco.tcl: row [$row getName] is off the site grid"
    }
}

# Reach of each site's line beyond the cell's bottom or top edge, left to
# right as placed
proc site_reach {inst edge} {
    lassign [master_reach [[$inst getMaster] getName]] bottoms tops
    set orient [$inst getOrient]
    set values [expr {($edge eq "bottom") != ($orient in {MX R180}) ? $bottoms : $tops}]
    return [expr {$orient in {MY R180} ? [lreverse $values] : $values}]
}

# The parts of span {from to} that no interval of others covers
proc uncovered {span others} {
    set parts [list $span]
    foreach other $others {
        lassign $other low high
        set next {}
        foreach part $parts {
            lassign $part from to
            if {$high <= $from || $low >= $to} {
                lappend next $part
                continue
            }
            if {$low > $from} {
                lappend next [list $from $low]
            }
            if {$high < $to} {
                lappend next [list $high $to]
            }
        }
        set parts $next
    }
    return $parts
}

# Lines of row y that end short of both neighbours: {x edge inst} each,
# inst empty for a filler
proc line_end_places {spans cells y} {
    set exposed {}
    foreach edge {bottom top} {
        set beyond [expr {$edge eq "bottom" ? $y - $::height : $y + $::height}]
        set others [expr {[dict exists $spans $beyond] ? [dict get $spans $beyond] : {}}]
        foreach span [dict get $spans $y] {
            foreach part [uncovered $span $others] {
                lappend exposed $edge $beyond {*}$part
            }
        }
    }
    if {[llength $exposed] == 0} {
        return {}
    }

    set reach [dict create]
    foreach inst [dict get $cells $y] {
        if {[[$inst getMaster] getHeight] != $::height} continue
        set first [expr {([[$inst getBBox] xMin] - $::grid_x0) / $::site}]
        foreach edge {bottom top} {
            set index $first
            foreach value [site_reach $inst $edge] {
                dict set reach $edge,$index [list $value $inst]
                incr index
            }
        }
    }

    set places {}
    foreach {edge beyond from to} $exposed {
        for {set index [expr {($from - $::grid_x0) / $::site}]} {$index < ($to - $::grid_x0) / $::site} {incr index} {
            set lines {}
            foreach neighbour [list [expr {$index - 1}] $index [expr {$index + 1}]] {
                set x [expr {$::grid_x0 + $neighbour * $::site + $::site / 2}]
                if {[in_row $spans $beyond $x]} {
                    lappend lines [list 1e9 ""]
                } elseif {![in_row $spans $y $x]} {
                    lappend lines {}
                } elseif {[dict exists $reach $edge,$neighbour]} {
                    lappend lines [dict get $reach $edge,$neighbour]
                } else {
                    lappend lines [list $::fill_reach ""]
                }
            }
            lassign $lines left own right
            if {$left ne "" && $right ne ""
                    && [lindex $left 0] > [lindex $own 0] && [lindex $right 0] > [lindex $own 0]} {
                lappend places [list [expr {$::grid_x0 + $index * $::site + $::site / 2}] $edge [lindex $own 1]]
            }
        }
    }
    return $places
}

# A cell in free sites of row y: inside a row and clear of every other cell
proc free_sites {spans cells y inst} {
    set box [$inst getBBox]
    if {![in_row $spans $y [$box xMin]] || ![in_row $spans $y [expr {[$box xMax] - 1}]]} {
        return 0
    }
    foreach other [dict get $cells $y] {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]} {
            return 0
        }
    }
    return 1
}

# OA332x1 and AO332x1 draw one short line, at their first site, which no
# flip or nearby move may hide along a long exposed edge. Their x2 masters,
# one site wider, draw two short lines side by side, which never end short
# of both neighbours, so the cell takes that master where nothing else fixes
# its line.
set ::wider {OA332x1 OA332x2 AO332x1 AO332x2}
proc cell_masters {master} {
    set masters [list $master]
    if {[regexp {^(.*)_ASAP7_75t_([A-Z]+)$} [$master getName] -> name vt]
            && [dict exists $::wider $name]} {
        set other [[ord::get_db] findMaster "[dict get $::wider $name]_ASAP7_75t_$vt"]
        if {$other eq "NULL" || $other eq ""} {
            error "eco.tcl: no [dict get $::wider $name]_ASAP7_75t_$vt"
        }
        lappend masters $other
    }
    return $masters
}

set flip {R0 MY MY R0 MX R180 R180 MX}
set trials [list [list 0 1]]
for {set step 1} {$step <= 20} {incr step} {
    lappend trials [list $step 0] [list $step 1] [list -$step 0] [list -$step 1]
}
set line_count 0
foreach y [lsort -integer [dict keys $cells]] {
    set places [line_end_places $spans $cells $y]
    while {[llength $places] > 0} {
        incr line_count
        if {$line_count > 200} {
            error "eco.tcl: over 200 gate lines end short of both neighbours"
        }
        lassign [lindex $places 0] x edge inst
        set keys [lmap place $places {lrange $place 0 1}]
        set candidates [list $inst]
        if {$inst eq ""} {
            set candidates {}
            foreach interval [row_intervals [dict get $cells $y] $y] {
                if {[lindex $interval 1] == $x - $site / 2 || [lindex $interval 0] == $x + $site / 2} {
                    lappend candidates [lindex $interval 2]
                }
            }
        }
        set fixed 0
        foreach cell $candidates {
            if {[$cell getPlacementStatus] ne "PLACED" || [[$cell getMaster] getHeight] != $height} continue
            lassign [$cell getLocation] cell_x cell_y
            set orient [$cell getOrient]
            set own [$cell getMaster]
            foreach master [cell_masters $own] {
                if {$master ne $own} {
                    $cell swapMaster $master
                }
                foreach trial $trials {
                    lassign $trial step flipped
                    $cell setOrient [expr {$flipped ? [dict get $flip $orient] : $orient}]
                    $cell setLocation [expr {$cell_x + $step * $site}] $cell_y
                    if {[free_sites $spans $cells $y $cell]} {
                        set after [line_end_places $spans $cells $y]
                        set new 0
                        foreach place $after {
                            if {[lsearch -exact $keys [lrange $place 0 1]] < 0} {
                                set new 1
                            }
                        }
                        if {!$new && [llength $after] < [llength $places]} {
                            lappend moved $cell
                            puts $report [format "%s %s (%s) by %+.3f um, its line ending short at the %s edge, x %.3f y %.3f um" \
                                [expr {!$flipped ? "moved" : $step == 0 ? "flipped" : "flipped and moved"}] [$cell getName] \
                                [expr {$master eq $own ? [$own getName] : "[$own getName] to [$master getName]"}] \
                                [expr {double($step * $site) / $dbu}] $edge [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
                            set places $after
                            set fixed 1
                            break
                        }
                    }
                    $cell setOrient $orient
                    $cell setLocation $cell_x $cell_y
                }
                if {$fixed} break
                if {$master ne $own} {
                    $cell swapMaster $own
                }
            }
            if {$fixed} break
        }
        if {!$fixed} {
            error "eco.tcl: no flip, move or wider master fixes the gate line ending short at the $edge edge, x = $x, in the row at y = $y"
        }
    }
}
puts $report "gate lines ending short of both neighbours: $line_count"
summary after

# --------------------------------------------------------------------------
# Routing of the changed nets
# --------------------------------------------------------------------------

set changed [concat $added $moved]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $master_before $name] && [dict get $master_before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
puts $report "resized [expr {[llength $changed] - [llength $added] - [llength $moved]}] cells"

set touched [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ([$net getSigType] eq "SIGNAL"
                               || ([$net getSigType] eq "CLOCK" && [lsearch -exact $moved $inst] >= 0))} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts $report "rerouted [dict size $touched] nets"

global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_DB_OUT)
close $report
