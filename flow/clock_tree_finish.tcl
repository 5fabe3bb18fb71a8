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
# corner.
set core_latency [mean_clock_arrival clk slow]
set delay_count  0
proc add_config_delay {} {
    upvar delay_count count
    set net [[[ord::get_db_block] findBTerm cfg_clk] getNet]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx12f_ASAP7_75t_L \
        -buffer_name cfg_clk_delay_$count -net_name cfg_clk_delay_wire_$count
    incr count
}
set config_latency [mean_clock_arrival cfg_clk slow]
add_config_delay
estimate_parasitics -placement
set step [expr {[mean_clock_arrival cfg_clk slow] - $config_latency}]
# One buffer fewer than the first one's delay suggests: the estimate comes
# out long, and the cfg_clk registers would end up late.
set more [expr {int(($core_latency - $config_latency) / $step) - 1}]
for {set i 0} {$i < min($more, 40)} {incr i} {
    add_config_delay
}
estimate_parasitics -placement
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
