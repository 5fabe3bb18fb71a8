# ==========================================================================
# eco2.tcl  revision 2 as a metal-only change on spare cells
# ==========================================================================

# Environment: ECO2_DB_IN and ECO2_DB_OUT (routed databases), ECO2_NETS (the
# Tcl dict of scripts/eco_nets.py on the netlist of ECO2_DB_IN), ECO2_REPORT.
foreach name {ECO2_DB_IN ECO2_DB_OUT ECO2_NETS ECO2_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco2.tcl: $name is not set"
    }
}

read_db $::env(ECO2_DB_IN)
source $::env(ECO2_NETS)

set block [ord::get_db_block]
set report [open $::env(ECO2_REPORT) w]
proc note {line} {
    puts $line
    puts $::report $line
}

# --------------------------------------------------------------------------
# Queries
# --------------------------------------------------------------------------

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco2.tcl: no net $name"
    }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco2.tcl: no instance $name"
    }
    return $inst
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco2.tcl: net [$net getName] has no driving cell"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc mean_point {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [centre $inst] ix iy
        incr x $ix
        incr y $iy
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# The net that the search found for a function, of the given polarity;
# where several nets carry it (buffered copies), the one whose driver is
# nearest to the point.
proc found_net {function polarity point} {
    set names [dict get $::eco_nets $function $polarity]
    if {[llength $names] == 0} {
        error "eco2.tcl: no net gives $function ($polarity)"
    }
    set best ""
    foreach name $names {
        set net [$::block findNet $name]
        if {$net eq "NULL"} continue
        set gap [distance [centre [driver $net]] $point]
        if {$best eq "" || $gap < $best_gap} {
            set best $net
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        error "eco2.tcl: none of the nets of $function is in the layout"
    }
    return $best
}

# A clock net that reaches the clk port through buffers and inverters
# alone, with no clock gate on the way
proc ungated_clk {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "clk"} {
                return 1
            }
        }
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source [$iterm getInst]
            }
        }
        if {$source eq ""} {
            return 0
        }
        set master [[$source getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return 0
        }
        set net [[$source findITerm A] getNet]
    }
    return 0
}

# --------------------------------------------------------------------------
# Spare groups
# --------------------------------------------------------------------------

set spare_kinds {and2 ao22 aoi21 buf flop inv_0 inv_1 nand2 nor2 oai21 or2}
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_c\d+_r\d+)_flop$} [$inst getName] - group]} {
        lappend groups $group
    }
}
note "spare groups: [llength $groups]"

# A spare cell is free while every input is on its group's tie net and no
# output drives a net.
proc free_spare {inst} {
    set group [regsub {_[a-z0-9]+(_[01])?$} [$inst getName] ""]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                return 0
            }
        } elseif {$net eq "NULL" || [$net getName] ne "${group}_tie"} {
            return 0
        }
    }
    return 1
}

# The nearest group to a point that still has each kind of cell free
proc nearest_group {point kinds} {
    set best ""
    foreach group $::groups {
        set usable 1
        foreach kind $kinds {
            set inst [$::block findInst ${group}_$kind]
            if {$inst eq "NULL" || ![free_spare $inst]} {
                set usable 0
                break
            }
        }
        if {!$usable} continue
        set gap [distance [centre [find_inst ${group}_flop]] $point]
        if {$best eq "" || $gap < $best_gap} {
            set best $group
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        error "eco2.tcl: no spare group has $kinds free"
    }
    return $best
}

# --------------------------------------------------------------------------
# Edits
# --------------------------------------------------------------------------

set touched [dict create]
set kept_nets [dict create]
set used {}
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco2.tcl: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    touch $old
    foreach held [list $old $net] {
        if {$held ne "NULL" && [$held isDoNotTouch]} {
            $held setDoNotTouch 0
            dict set ::kept_nets [$held getName] $held
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "eco2.tcl: net $name exists"
    }
    odb::dbNet_create $::block $name
}

proc spare {group kind} {
    set inst [find_inst ${group}_$kind]
    if {![free_spare $inst]} {
        error "eco2.tcl: [$inst getName] is not free"
    }
    lappend ::used [$inst getName]
    # spare cells are kept from the flow's optimizations by dont_touch
    $inst setDoNotTouch 0
    return $inst
}

# Every load of a net moves to a new net, which the new gate drives
proc move_loads {old new} {
    foreach iterm [$old getITerms] {
        if {![$iterm isOutputSignal]} {
            connect [$iterm getInst] [[$iterm getMTerm] getName] $new
        }
    }
    foreach bterm [$old getBTerms] {
        error "eco2.tcl: [$old getName] reaches a port"
    }
}

# --------------------------------------------------------------------------
# Layout before the change
# --------------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
}
foreach inst [$block getInsts] {
    $inst setPlacementStatus LOCKED
}

global_route -start_incremental

# --------------------------------------------------------------------------
# STATUS[9] SWEEP_CAP register
# --------------------------------------------------------------------------

# The dispatcher's stop rule (a user stops after a sweep's last pair when
# no pair rotated, or at the cap) is one net of the 1.1 netlist, stop_run;
# its not-rotated term is the AND of two nets of that cone. A stop with a
# pair rotated is a stop at the cap.
set clear_flop [find_inst {u_core_status.clear$_SDFF_PP0_}]
set error_flop [find_inst {u_core_status.stat_frame_error$_SDFFE_PP0P_}]
set stop_net [found_net stop_run true [centre $error_flop]]
set rotated_pair [lindex [dict get $eco_nets any_rotated pairs] 0]
lassign $rotated_pair gate polarity rotated_a rotated_b
if {$gate ne "and" || $polarity ne "complement"} {
    error "eco2.tcl: the rotated term is not the complement of an AND ($rotated_pair)"
}
set rotated_a [find_net $rotated_a]
set rotated_b [find_net $rotated_b]

set status_point [mean_point [list [driver $stop_net] [driver $rotated_a] [driver $rotated_b] \
                                   $clear_flop $error_flop]]
set status_group [nearest_group $status_point {nand2 inv_0 ao22 and2 flop}]
set flop [spare $status_group flop]
note [format "status register: %s, %.1f um from the mean of its sources" $status_group \
    [expr {[distance [centre $flop] $status_point] / double([$::block getDbUnitsPerMicron])}]]
set status_point [centre $flop]

set clear_n [found_net clear complement $status_point]
set reset_n [found_net core_rst complement $status_point]

set rotated [new_net eco2_rotated]
set held [new_net eco2_sweep_cap]
set sweep_cap_n [new_net eco2_sweep_cap_n]
set next [new_net eco2_sweep_cap_next]
set data [new_net eco2_sweep_cap_data]

set gate [spare $status_group nand2]
connect $gate A $rotated_a
connect $gate B $rotated_b
connect $gate Y $rotated

set gate [spare $status_group inv_0]
connect $gate A $sweep_cap_n
connect $gate Y $held

# set on a stop at the cap, kept unless cleared
set gate [spare $status_group ao22]
connect $gate A1 $stop_net
connect $gate A2 $rotated
connect $gate B1 $held
connect $gate B2 $clear_n
connect $gate Y $next

set gate [spare $status_group and2]
connect $gate A $next
connect $gate B $reset_n
connect $gate Y $data

connect $flop D $data
connect $flop QN $sweep_cap_n

foreach {label net} [list stop_run $stop_net rotated_a $rotated_a rotated_b $rotated_b \
                         clear_n $clear_n core_rst_n $reset_n] {
    note [format "tap %-11s %-14s driven by %s" $label [$net getName] [[driver $net] getName]]
}

# --------------------------------------------------------------------------
# Clock and scan of the register
# --------------------------------------------------------------------------

# The register joins the scan chain after the nearest scan flop that sits
# on an ungated clk leaf and whose successor does too; it takes that
# flop's clock leaf and scan enable.
proc chain_successor {inst} {
    set output [$inst findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return ""
    }
    foreach iterm [[$output getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
    }
    return ""
}

set best ""
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    set gap [distance [centre $inst] $status_point]
    if {$best ne "" && $gap >= $best_gap} continue
    set next_flop [chain_successor $inst]
    if {$next_flop eq "" || [string match spare_* [$next_flop getName]]} continue
    if {![ungated_clk [[$inst findITerm CLK] getNet]]} continue
    if {![ungated_clk [[$next_flop findITerm CLK] getNet]]} continue
    set best $inst
    set best_gap $gap
    set best_next $next_flop
}
if {$best eq ""} {
    error "eco2.tcl: no scan flop on an ungated clk leaf"
}
set chain_net [[$best findITerm QN] getNet]
connect $flop CLK [[$best findITerm CLK] getNet]
connect $flop SE [[$best findITerm SE] getNet]
connect $flop SI $chain_net
connect $best_next SI $sweep_cap_n
note "scan: after [$best getName], before [$best_next getName]"
note "clock leaf [[[$flop findITerm CLK] getNet] getName], scan enable [[[$flop findITerm SE] getNet] getName]"

# --------------------------------------------------------------------------
# Configuration read: STATUS[9] and CAPABILITY revision 2
# --------------------------------------------------------------------------

# The read data registers load read_value when the read is taken, so the
# new terms go into the D nets of cfg_rdata[9], [24] and [25], ahead of
# their hold buffers.
set read_flops {}
foreach bit {9 24 25} {
    lappend read_flops [find_inst "u_csr.cfg_rdata\[$bit\]\$_SDFFE_PP0P_"]
}
set read_point [mean_point $read_flops]
set read_group [nearest_group $read_point {and2 ao22 inv_0 nor2 or2}]
note [format "read path: %s, %.1f um from the mean of the read registers" $read_group \
    [expr {[distance [centre [find_inst ${read_group}_flop]] $read_point] / double([$::block getDbUnitsPerMicron])}]]

set next_9 [found_net rdata_next_9 true $read_point]
set next_24 [found_net rdata_next_24 true $read_point]
set next_25 [found_net rdata_next_25 true $read_point]
foreach {label net} [list rdata_next_9 $next_9 rdata_next_24 $next_24 rdata_next_25 $next_25] {
    set source [driver $net]
    if {[string match *cfg_rdata* [$source getName]]} {
        error "eco2.tcl: $label is the register's own output"
    }
}
# the nets nearest the source of each chain of hold buffers
proc chain_start {net} {
    while {[regexp {^(BUF|HB)} [[[driver $net] getMaster] getName]]} {
        set net [[[driver $net] findITerm A] getNet]
    }
    return $net
}
set next_9 [chain_start $next_9]
set next_24 [chain_start $next_24]
set next_25 [chain_start $next_25]
set read_status [new_net eco2_read_status]
set read_capability [found_net read_capability true $read_point]
set read_load [found_net read_load true $read_point]
set select_status [found_net select_status true $read_point]

# bit 9: the register, on a read of STATUS
set new_9 [new_net eco2_rdata_9]
move_loads $next_9 $new_9
set gate [spare $read_group and2]
connect $gate A $read_load
connect $gate B $select_status
connect $gate Y $read_status
set gate [spare $read_group ao22]
connect $gate A1 $read_status
connect $gate A2 $held
connect $gate B1 $next_9
connect $gate B2 $next_9
connect $gate Y $new_9

# bit 24: cleared on a read of CAPABILITY
set new_24 [new_net eco2_rdata_24]
set old_24_n [new_net eco2_rdata_24_old_n]
move_loads $next_24 $new_24
set gate [spare $read_group inv_0]
connect $gate A $next_24
connect $gate Y $old_24_n
set gate [spare $read_group nor2]
connect $gate A $old_24_n
connect $gate B $read_capability
connect $gate Y $new_24

# bit 25: set on a read of CAPABILITY
set new_25 [new_net eco2_rdata_25]
move_loads $next_25 $new_25
set gate [spare $read_group or2]
connect $gate A $next_25
connect $gate B $read_capability
connect $gate Y $new_25

foreach {label net} [list rdata_next_9 $next_9 rdata_next_24 $next_24 rdata_next_25 $next_25 \
                         read_load $read_load select_status $select_status \
                         read_capability $read_capability] {
    note [format "tap %-15s %-10s driven by %s" $label [$net getName] [[driver $net] getName]]
}

# --------------------------------------------------------------------------
# Routing of the changed nets
# --------------------------------------------------------------------------

# The spare groups' tie nets lost loads; they and every other touched
# signal net are routed again, with every cell locked.
dict for {name net} $touched {
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
note "spare cells used: [llength $used] ([join $used {, }])"
note "nets rerouted: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
    puts $report "  net $name"
}

foreach name $used {
    [find_inst $name] setDoNotTouch 1
}
dict for {name net} $kept_nets {
    $net setDoNotTouch 1
}

global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# --------------------------------------------------------------------------
# The cells are those of 1.1, in the same places
# --------------------------------------------------------------------------

set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        note "added $name"
        incr changed
        continue
    }
    lassign [dict get $before $name] master location orient status
    $inst setPlacementStatus $status
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location
        || [$inst getOrient] ne $orient} {
        note "changed $name"
        incr changed
    }
}
if {[dict size $before] != [llength [$block getInsts]]} {
    note "removed [expr {[dict size $before] - [llength [$block getInsts]]}] cells"
    incr changed
}
note "cells added, removed, resized or moved: $changed"
if {$changed} {
    error "eco2.tcl: the cells changed"
}

write_db $::env(ECO2_DB_OUT)
close $report
