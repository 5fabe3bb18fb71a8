# ==========================================================================
# scan_stitch.tcl  eight scan chains stitched by placement
# ==========================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set chain_count 8
set strip       [expr {round(10.0 * $dbu)}]
set bin         [expr {round(8.0 * $dbu)}]
set group       5

set latch_master  [$db findMaster DLLx1_ASAP7_75t_L]
set port_master   [$db findMaster BUFx2_ASAP7_75t_L]
set leaf_master   [$db findMaster BUFx4f_ASAP7_75t_L]
set branch_master [$db findMaster BUFx12f_ASAP7_75t_L]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_at {inst location} {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
}

# A tie cell whose output drives nothing
proc drop_tie {output} {
    set inst [$output getInst]
    if {[string match TIE* [[$inst getMaster] getName]] && [$output getNet] eq "NULL"} {
        odb::dbInst_destroy $inst
    }
}

proc new_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

# The port that a clock pin's net comes from, through clock gates,
# buffers and inverters.
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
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

# --------------------------------------------------------------------------
# Scan flops in placement order
# --------------------------------------------------------------------------

# Strips of 10 um from south to north, walked east and west in turn, give
# one path through every flop with short steps. Cut in eight, it gives the
# chains, the first ones nearest the scan ports on the south edge.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [center $inst] x y
        set row [expr {$y / $strip}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend flops [list $row $key $inst]
    }
}
set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] { lindex $entry 2 }]
set total [llength $flops]
if {$total < $chain_count} {
    error "scan_stitch.tcl: only $total scan flops"
}

set chains {}
for {set i 0} {$i < $chain_count} {incr i} {
    set first [expr {$i * $total / $chain_count}]
    set last  [expr {($i + 1) * $total / $chain_count - 1}]
    set chain [lrange $flops $first $last]

    # The chain takes the flops of its first flop's clock tree first and those
    # of the other tree after them, so it passes between trees at most once.
    set roots [lmap flop $chain { clock_root [[$flop findITerm CLK] getNet] }]
    set home  [lindex $roots 0]
    set chain [concat [lmap flop $chain root $roots { expr {$root eq $home ? $flop : [continue]} }] \
                      [lmap flop $chain root $roots { expr {$root ne $home ? $flop : [continue]} }]]

    # A chain that ends on the first stage of a reset pipeline would hand the
    # raw reset straight to scan_out, so that flop moves one place forward.
    if {[string match *_reset.rst_first* [[lindex $chain end] getName]]} {
        set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
    }
    lappend chains $chain
}

# --------------------------------------------------------------------------
# Stitching
# --------------------------------------------------------------------------

# Each flop's SI takes the previous QN. Where the chain passes between the
# clk and cfg_clk trees, a lockup latch clocked by the launching flop holds
# the bit for half a cycle, so that the two trees' skew can't lose it.
set latches 0
for {set i 0} {$i < $chain_count} {incr i} {
    set chain [lindex $chains $i]

    set port_net [[$block findBTerm "scan_in\[$i\]"] getNet]
    set buffer   [odb::dbInst_create $block $port_master "scan_input_buffer_$i"]
    set previous [new_net "scan_input_wire_$i"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $previous
    place_at $buffer [center [lindex $chain 0]]

    set previous_clock ""
    set previous_root  ""
    foreach flop $chain {
        set clock [[$flop findITerm CLK] getNet]
        set root  [clock_root $clock]
        if {$root eq ""} {
            error "scan_stitch.tcl: [$flop getName] has no clock from a port"
        }
        if {$previous_root ne "" && $root ne $previous_root} {
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_$latches"]
            set latched [new_net "scan_lockup_wire_$latches"]
            [$latch findITerm D]   connect $previous
            [$latch findITerm CLK] connect $previous_clock
            [$latch findITerm Q]   connect $latched
            place_at $latch [center $flop]
            set previous $latched
            incr latches
        }
        [$flop findITerm SI] connect $previous

        set output [[$flop findITerm QN] getNet]
        if {$output eq "NULL"} {
            set output [new_net "[$flop getName]_scan_wire"]
            [$flop findITerm QN] connect $output
        }
        set previous       $output
        set previous_clock $clock
        set previous_root  $root
    }

    # scan_out is tied low in the RTL, through a port buffer. The buffer now
    # takes the chain's last QN, and a tie cell left without loads goes.
    set port_net [[$block findBTerm "scan_out\[$i\]"] getNet]
    set driver   [$port_net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        if {$driver ne "NULL"} {
            $driver disconnect
            drop_tie [[$driver getInst] findITerm [[$driver getMTerm] getName]]
        }
        set buffer [odb::dbInst_create $block $port_master "scan_output_buffer_$i"]
        [$buffer findITerm Y] connect $port_net
        place_at $buffer [center [lindex $chain end]]
        set driver [$buffer findITerm Y]
    }
    set input [[$driver getInst] findITerm A]
    set tie   [$input getNet]
    $input disconnect
    $input connect $previous
    if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
        set tie_driver [$tie getFirstOutput]
        odb::dbNet_destroy $tie
        if {$tie_driver ne "NULL"} {
            drop_tie $tie_driver
        }
    }
    puts "Scan: chain $i holds [llength $chain] flops"
}
puts "Scan: $latches lockup latches"

# --------------------------------------------------------------------------
# scan_en buffer tree
# --------------------------------------------------------------------------

# Two levels: a BUFx4f for every 8 um bin of scan enable pins, and a
# BUFx12f for every 5 x 5 bins, all fed from the port's own buffer. Nets
# never take the name of a cell, which a Verilog reader refuses.
set enable [[[lindex $flops 0] findITerm SE] getNet]
set bins [dict create]
foreach iterm [$enable getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [center [$iterm getInst]] x y
    dict lappend bins [list [expr {$x / $bin}] [expr {$y / $bin}]] $iterm
}

set branches [dict create]
set leaf 0
dict for {key pins} $bins {
    set xs [lmap pin $pins { lindex [center [$pin getInst]] 0 }]
    set ys [lmap pin $pins { lindex [center [$pin getInst]] 1 }]
    set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                       [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set buffer [odb::dbInst_create $block $leaf_master "scan_enable_leaf_$leaf"]
    set net    [new_net "scan_enable_leaf_wire_$leaf"]
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
    place_at $buffer $location
    lassign $key column row
    dict lappend branches [list [expr {$column / $group}] [expr {$row / $group}]] [list $buffer $location]
    incr leaf
}

set branch 0
dict for {key leaves} $branches {
    set xs [lmap entry $leaves { lindex $entry 1 0 }]
    set ys [lmap entry $leaves { lindex $entry 1 1 }]
    set buffer [odb::dbInst_create $block $branch_master "scan_enable_branch_$branch"]
    set net    [new_net "scan_enable_branch_wire_$branch"]
    [$buffer findITerm A] connect $enable
    [$buffer findITerm Y] connect $net
    foreach entry $leaves {
        [[lindex $entry 0] findITerm A] connect $net
    }
    place_at $buffer [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                           [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    incr branch
}
puts "Scan: scan_en tree of $branch branch and $leaf leaf buffers"

global_connect
