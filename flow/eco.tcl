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
summary after

# --------------------------------------------------------------------------
# Routing of the changed nets
# --------------------------------------------------------------------------

set changed $added
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $master_before $name] && [dict get $master_before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
puts $report "resized [expr {[llength $changed] - [llength $added]}] cells"

set touched [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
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
