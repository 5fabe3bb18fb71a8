# ==========================================================================
# clock_tree_finish.tcl  SRAM clocks, constraints again, timing repair
# ==========================================================================

set block [ord::get_db_block]

# SRAM clock pins on their clock gates
foreach entry $::sram_clock_gates {
    lassign $entry sram gate
    set net [[[$block findInst $gate] findITerm GCLK] getNet]
    [[$block findInst $sram] findITerm clk] connect $net
    [$block findInst $gate] setPlacementStatus PLACED
}
puts "Clock tree: [llength $::sram_clock_gates] SRAM clock pins on their clock gates"

source $::env(SCAN_REORDER_TCL)

# The port budgets count from the registers' mean clock arrival, which the
# constraints measure once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# --------------------------------------------------------------------------
# cfg_clk tree delayed to the clk tree
# --------------------------------------------------------------------------

# Both clocks reach the block's ports together, and their paths are timed
# as single-cycle ones. The cfg_clk tree is two levels deep against eight,
# so buffers at its root bring its mean arrival to that of clk at the slow
# corner. Against the extracted layout, the placement estimate reads the
# clk tree 7 ps long and the buffer chain 9 ps short, so the chain stops
# at the buffer that lands nearest 16 ps under clk's estimated mean.
set core_latency [mean_clock_arrival clk slow]
set target       [expr {$core_latency - 16.0}]
set delay_count  0
# insert_buffer appends a number to the name it is given, so each buffer
# is looked up after it is made.
set delay_buffers {}
proc add_config_delay {} {
    upvar delay_count count
    upvar delay_buffers buffers
    set net [[[ord::get_db_block] findBTerm cfg_clk] getNet]
    set before [lmap cell [get_cells -quiet cfg_clk_delay_*] { get_full_name $cell }]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx12f_ASAP7_75t_L \
        -buffer_name cfg_clk_delay_$count -net_name cfg_clk_delay_wire_$count
    set made [lmap cell [get_cells -quiet cfg_clk_delay_*] {
        set name [get_full_name $cell]
        expr {$name in $before ? [continue] : $name}
    }]
    if {[llength $made] != 1} {
        error "clock_tree_finish.tcl: cfg_clk delay buffer $count is '$made'"
    }
    lappend buffers $made
    incr count
}
set config_latency [mean_clock_arrival cfg_clk slow]
set latency $config_latency
while {$delay_count < 40} {
    add_config_delay
    estimate_parasitics -placement
    set previous $latency
    set latency  [mean_clock_arrival cfg_clk slow]
    if {$latency >= $target} {
        if {$latency - $target > $target - $previous} {
            remove_buffers [lindex $delay_buffers end]
            set delay_buffers [lrange $delay_buffers 0 end-1]
            incr delay_count -1
            estimate_parasitics -placement
        }
        break
    }
}
puts [format "Clock tree: clk at %.1f ps, cfg_clk from %.1f to %.1f ps by %d buffers" \
    $core_latency $config_latency [mean_clock_arrival cfg_clk slow] $delay_count]

read_sdc $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SRAM inputs whose driving registers lead the SRAM clock too little
source [file join [file dirname [info script]] sram_hold_cells.tcl]
