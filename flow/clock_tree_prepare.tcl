# ==========================================================================
# clock_tree_prepare.tcl  SRAM clock pins off the tree, clock wire model
# ==========================================================================

# The tree builder would put the 18 SRAM clock pins on one macro tree of
# their own. They are taken off here and, once the registers' tree stands,
# hung straight on the output of their bank or basis clock gate. The
# bank_req registers then sit one buffer below the gate, and each SRAM is
# clocked about that buffer's delay early, which its 50 ps input hold needs.
set block [ord::get_db_block]

set ::sram_clock_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin  [$inst findITerm clk]
    set net  [$pin getNet]
    set gate [$net getFirstOutput]
    if {$gate eq "NULL" || ![string match ICG* [[[$gate getInst] getMaster] getName]]} {
        error "clock_tree_prepare.tcl: [$inst getName] is not clocked by a clock gate"
    }
    lappend ::sram_clock_gates [list [$inst getName] [[$gate getInst] getName]]
    $pin disconnect
}

# Each of these gates will drive an SRAM clock pin of 25 fF beside its
# subtree, which an ICGx1 takes over 100 ps to charge at the slow corner.
# The request registers below the gate face the SRAM's pins, and sign-off
# holds such registers within 5% of the period (43 ps at 869 ps) of the
# mean clock arrival. Behind an ICGx4 they came 41 to 49 ps late at SS in
# the first layout at 869 ps, behind an ICGx6p67DC 21 ps in a trial on it.
set strong_gate [[ord::get_db] findMaster ICGx6p67DC_ASAP7_75t_L]
foreach entry $::sram_clock_gates {
    [$block findInst [lindex $entry 1]] swapMaster $strong_gate
}
puts "Clock tree: [llength $::sram_clock_gates] SRAM clock pins taken off the tree"

# Gates beside their SRAM clock pins
#
# The placer leaves a gate among its enable logic, up to 35 um from the
# SRAM clock pin at the top of the macro's pin edge. That wire made the SRAM
# clock 15 ps late at FF (28 ps in the placement estimate) and ate the
# advance that the SRAM inputs' hold needs. Each gate goes to the row of the
# pin, just outside the macro's halo on the pin side, and is legalized there.
set dbu  [$block getDbUnitsPerMicron]
set halo [expr {round(1.5 * $dbu)}]
foreach entry $::sram_clock_gates {
    lassign $entry sram gate
    set macro [$block findInst $sram]
    set cell  [$block findInst $gate]
    set pin   [[$macro findITerm clk] getBBox]
    set width [[$cell getMaster] getWidth]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {[$pin xMin] <= [[$macro getBBox] xMin]} {
        set x [expr {[$pin xMin] - $halo - $width}]
    } else {
        set x [expr {[$pin xMax] + $halo}]
    }
    set height [[$cell getMaster] getHeight]
    set y [expr {$pin_y - $height / 2}]
    $cell setLocation $x $y
}
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement
# The tree builder moves gates to the middle of their registers unless
# they are fixed; clock_tree_finish.tcl frees them again.
foreach entry $::sram_clock_gates {
    lassign $entry sram gate
    [$block findInst $gate] setPlacementStatus FIRM
    set pin   [[[$block findInst $sram] findITerm clk] getBBox]
    set cell  [[$block findInst $gate] getBBox]
    set distance [expr {(abs([$cell xCenter] - [$pin xCenter]) + abs([$cell yCenter] - [$pin yCenter])) / double($dbu)}]
    puts [format "Clock tree: %s %.1f um from its SRAM clock pin" $gate $distance]
}

# The platform's estimate for clock wires is 51 ohm/um, where the tree
# routes on M5 at about 19.
set_wire_rc -clock -layer M5
