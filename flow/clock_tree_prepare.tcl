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
set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach entry $::sram_clock_gates {
    [$block findInst [lindex $entry 1]] swapMaster $strong_gate
}
puts "Clock tree: [llength $::sram_clock_gates] SRAM clock pins taken off the tree"

# The platform's estimate for clock wires is 51 ohm/um, where the tree
# routes on M5 at about 19.
set_wire_rc -clock -layer M5
