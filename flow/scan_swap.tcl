# ==========================================================================
# scan_swap.tcl  flip-flops replaced by their scan twins
# ==========================================================================

# Every DFFHQN becomes the SDFH of the same drive. Both have only QN, so
# the function is kept and the chains invert at every stage. The instance
# keeps its name, and SI stays open until the chains are stitched.
set block [ord::get_db_block]
set db    [ord::get_db]

set twins {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_swap.tcl: scan_en has no net"
}

# Flops without a twin would be left out of the chains
set flops   {}
set strange {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $twins $master]} {
        lappend flops $inst
    } elseif {[[$inst getMaster] isSequential] && ![string match ICG* $master]
              && ![[$inst getMaster] isBlock]} {
        lappend strange "[$inst getName] ($master)"
    }
}
if {[llength $strange]} {
    error "scan_swap.tcl: [llength $strange] flops have no scan twin: [lrange $strange 0 4]"
}

# --------------------------------------------------------------------------
# Swap
# --------------------------------------------------------------------------

foreach inst $flops {
    set name   [$inst getName]
    set master [$db findMaster [dict get $twins [[$inst getMaster] getName]]]
    set nets   [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    set location [$inst getLocation]
    set status   [$inst getPlacementStatus]

    $inst rename "${name}.unscanned"
    set twin [odb::dbInst_create $block $master $name]
    odb::dbInst_destroy $inst

    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $scan_enable
    if {$status ne "NONE"} {
        $twin setLocation {*}$location
        $twin setPlacementStatus $status
    }
}

global_connect
puts "Scan: [llength $flops] flops replaced by SDFH"
