# ==========================================================================
# scan_reorder.tcl  scan chains regrouped by clock tree leaf
# ==========================================================================

# The chains are stitched by location before the clock tree exists, so
# neighbours in a chain often hang on different leaf buffers. A shift step
# from QN straight to SI then sees the skew between the two leaves, and
# those steps took 4,100 of the 7,000 hold buffers of the first signed-off
# layout. Once the tree stands, each chain segment between lockup latches
# takes its flops leaf by leaf, leaves in the order in which the chain first
# reaches them and flops within a leaf in their stitched order. Only steps
# between leaves remain exposed to skew.
set block [ord::get_db_block]

# The next scan input on a net, also behind buffers that placement's
# repair put in. Such a buffer goes once nothing else hangs on it.
proc scan_load {net {depth 0}} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} { return $iterm }
        if {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} { return $iterm }
        if {[string match scan_output_buffer_* [$inst getName]] && $pin eq "A"} { return $iterm }
    }
    if {$depth < 4} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            if {[string match scan_* [$inst getName]]} continue
            set found [scan_load [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}

proc move_scan_input {iterm net} {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    while {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        set driver [$old getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set upstream [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old
        incr ::scan_buffers_removed
        set old $upstream
    }
}
set ::scan_buffers_removed 0

proc reorder {segment} {
    set leaves {}
    set members [dict create]
    foreach flop $segment {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        if {![dict exists $members $leaf]} { lappend leaves $leaf }
        dict lappend members $leaf $flop
    }
    set order {}
    foreach leaf $leaves {
        lappend order {*}[dict get $members $leaf]
    }
    return $order
}

set moved_leaves 0
set chain_index 0
while {[set input [$block findInst "scan_input_buffer_$chain_index"]] ne "NULL"} {
    set start [[$input findITerm Y] getNet]

    # Walk the chain as stitched: flops, lockup latches, the output buffer
    set segments {}
    set segment  {}
    set latches  {}
    set net $start
    while 1 {
        set load [scan_load $net]
        if {$load eq ""} {
            error "scan_reorder.tcl: chain $chain_index breaks at net [$net getName]"
        }
        set inst [$load getInst]
        if {[string match scan_output_buffer_* [$inst getName]]} {
            set output $load
            break
        }
        if {[string match scan_lockup_* [$inst getName]]} {
            lappend segments $segment
            lappend latches $inst
            set segment {}
            set net [[$inst findITerm Q] getNet]
            continue
        }
        lappend segment $inst
        set net [[$inst findITerm QN] getNet]
    }
    lappend segments $segment

    # Regroup, keeping a reset pipeline's first stage off the chain's end
    set new_segments [lmap segment $segments { reorder $segment }]
    set last [lindex $new_segments end]
    if {[string match *_reset.rst_first* [[lindex $last end] getName]]} {
        lset new_segments end [linsert [lrange $last 0 end-1] end-1 [lindex $last end]]
    }

    # Stitch again, each latch clocked like the flop that now launches into it
    set net $start
    for {set index 0} {$index < [llength $new_segments]} {incr index} {
        set segment [lindex $new_segments $index]
        foreach flop $segment {
            move_scan_input [$flop findITerm SI] $net
            set net [[$flop findITerm QN] getNet]
        }
        if {$index < [llength $latches]} {
            set latch [lindex $latches $index]
            move_scan_input [$latch findITerm D] $net
            set clock [$latch findITerm CLK]
            $clock disconnect
            $clock connect [[[lindex $segment end] findITerm CLK] getNet]
            # The latch moves beside the flop that launches into it, so that
            # its clock wire stays as short as that flop's. Standing at the
            # next flop, across the other tree, one took 61.6 ps of clock
            # slew at TT, over the 60 ps limit.
            set box [[lindex $segment end] getBBox]
            $latch setLocation [$box xMin] [$box yMin]
            $latch setPlacementStatus PLACED
            set net [[$latch findITerm Q] getNet]
        }
    }
    move_scan_input $output $net

    set count [tcl::mathop::+ {*}[lmap segment $new_segments { llength $segment }]]
    set groups [tcl::mathop::+ {*}[lmap segment $new_segments {
        llength [lsort -unique [lmap flop $segment { [[$flop findITerm CLK] getNet] getName }]]
    }]]
    puts "Scan: chain $chain_index of $count flops regrouped on $groups clock leaves"
    incr chain_index
}
if {$chain_index == 0} {
    error "scan_reorder.tcl: no scan chain found"
}
puts "Scan: $::scan_buffers_removed buffers left without loads removed"

