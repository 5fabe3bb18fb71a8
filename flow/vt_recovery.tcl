# ==========================================================================
# vt_recovery.tcl  SLVT cells returned to LVT where slack allows
# ==========================================================================

foreach name {VT_DB_IN VT_DB_OUT VT_SLOW_LIBS VT_FAST_LIBS VT_SPEF_SLOW VT_SPEF_FAST
              VT_SDC VT_RC VT_SETUP_MARGIN VT_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "vt_recovery.tcl: $name is not set"
    }
}
set margin $::env(VT_SETUP_MARGIN)
if {![string is double -strict $margin] || $margin < 0} {
    error "vt_recovery.tcl: VT_SETUP_MARGIN is '$margin', not a setup margin in ps"
}

# --------------------------------------------------------------------------
# Layout, libraries and extracted parasitics
# --------------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(VT_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(VT_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(VT_DB_IN)
source $::env(VT_RC)
read_spef -corner slow $::env(VT_SPEF_SLOW)
read_spef -corner fast $::env(VT_SPEF_FAST)

set db [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(VT_REPORT) w]

proc note {line} {
    puts $line
    puts $::report $line
}

# --------------------------------------------------------------------------
# Constraints and figures by sign-off mode
# --------------------------------------------------------------------------

set ::clock_tree_built 1
proc constrain {mode} {
    set ::MODE $mode
    uplevel #0 [list source $::env(VT_SDC)]
    set_propagated_clock [all_clocks]
}

# Worst setup at SS, worst hold at FF and the pins over their slew and
# capacitance limits, in each mode
proc figures {label} {
    set result [dict create]
    foreach mode {func capture shift} {
        constrain $mode
        set setup [worst_slack -max -corner slow]
        set hold  [worst_slack -min -corner fast]
        set slew  [sta::max_slew_violation_count]
        set load  [sta::max_capacitance_violation_count]
        dict set result $mode [list $setup $hold $slew $load]
        note [format "%-7s %-8s setup SS %8.2f  hold FF %7.2f  over slew limit %d  over capacitance limit %d" \
            $label $mode $setup $hold $slew $load]
    }
    return $result
}

set before [figures before]

# --------------------------------------------------------------------------
# Candidates
# --------------------------------------------------------------------------

set slvt_suffix _ASAP7_75t_SL
set lvt_suffix  _ASAP7_75t_L

# Pin and routing-layer obstruction shapes of a master. The threshold
# implants are obstructions too, on layers that differ by threshold, so
# only routing and cut layers are compared.
proc shapes {master} {
    set result [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend result [list [$mterm getName] [$mterm getSigType] [$mterm getIoType] \
                    [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
            lappend result [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $result]
}

proc pin_slack {pin} {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
        return 1e9
    }
    return [expr {min($slack, 1e9)}]
}

proc worst_slack_of {pins} {
    set worst 1e9
    foreach pin $pins {
        set worst [expr {min($worst, [pin_slack $pin])}]
    }
    return $worst
}

# Outputs of a cell, and the pins that drive its inputs: every path whose
# delay a threshold change moves runs through one of them.
proc output_pins {cell} {
    get_pins -of_objects $cell -filter "direction == output"
}
proc driver_pins {cell} {
    set drivers {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            lappend drivers $driver
        }
        foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
            lappend drivers $port
        }
    }
    return $drivers
}

set twins [dict create]
set counts [dict create clock 0 dont_touch 0 shapes 0 no_twin 0 under_margin 0 swapped 0 undone 0]
set candidates {}
constrain func
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set slvt [$master getName]
    if {![string match *$slvt_suffix $slvt] || [$master getType] ne "CORE"} continue
    set lvt [string range $slvt 0 end-[string length $slvt_suffix]]$lvt_suffix

    if {![dict exists $twins $slvt]} {
        set twin [$db findMaster $lvt]
        if {$twin eq "NULL" || [llength [get_lib_cells -quiet */$lvt]] == 0} {
            dict set twins $slvt no_twin
        } elseif {[shapes $master] ne [shapes $twin]} {
            dict set twins $slvt shapes
            note "pin or obstruction shapes of $slvt and $lvt differ: not swapped"
        } else {
            dict set twins $slvt ok
        }
    }
    set reason [dict get $twins $slvt]
    if {$reason ne "ok"} {
        dict incr counts $reason
        continue
    }
    set cell [get_cells -quiet [$inst getName]]
    if {$cell eq ""} {
        error "vt_recovery.tcl: instance [$inst getName] is not found by the timer"
    }
    if {[$inst isDoNotTouch]} {
        dict incr counts dont_touch
        continue
    }

    # The clock network stays as it is, so that no clock arrival moves.
    set on_clock 0
    foreach pin [get_pins -of_objects $cell] {
        if {[sta::is_clock $pin]} {
            set on_clock 1
            break
        }
    }
    if {$on_clock} {
        dict incr counts clock
        continue
    }

    set slack [worst_slack_of [output_pins $cell]]
    if {$slack < $margin} {
        dict incr counts under_margin
        continue
    }
    lappend candidates [list $cell $slack $slvt $lvt]
}

# --------------------------------------------------------------------------
# Swaps in the functional mode
# --------------------------------------------------------------------------

# Cells are taken from the most slack through them to the least, so that
# the cells far from any critical path go first and the slack near the
# margin is shared out last. Each swap is timed at once, and taken back
# where the path through the cell drops under the margin, or a path
# through a driver of its inputs (the input load changes) drops under the
# margin or the slack that it had.
set swapped {}
foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    lassign $candidate cell - slvt lvt
    set drivers [driver_pins $cell]
    set driver_floor [expr {min($margin, [worst_slack_of $drivers])}]
    replace_cell $cell $lvt
    if {[worst_slack_of [output_pins $cell]] < $margin || [worst_slack_of $drivers] < $driver_floor} {
        replace_cell $cell $slvt
        dict incr counts undone
    } else {
        lappend swapped [list $cell $slvt]
    }
}
dict set counts swapped [llength $swapped]

# --------------------------------------------------------------------------
# Swaps checked in the test modes
# --------------------------------------------------------------------------

# Capture holds the SRAMs disabled and shift runs on the test clock, so
# their paths differ from the functional mode's. A swapped cell whose path
# misses the margin there goes back to SLVT, which can only add slack in
# every mode.
foreach mode {capture shift} {
    constrain $mode
    set kept {}
    set undone 0
    foreach entry $swapped {
        lassign $entry cell slvt
        if {[worst_slack_of [output_pins $cell]] < $margin} {
            replace_cell $cell $slvt
            incr undone
        } else {
            lappend kept $entry
        }
    }
    set swapped $kept
    dict set counts undone_$mode $undone
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

set total [expr {[dict get $counts clock] + [dict get $counts dont_touch] + [dict get $counts shapes]
                 + [dict get $counts no_twin] + [dict get $counts under_margin] + [llength $candidates]}]
note "SLVT cells                              $total"
note "  on a clock network                    [dict get $counts clock]"
note "  dont_touch                            [dict get $counts dont_touch]"
note "  without an LVT twin of equal shapes   [expr {[dict get $counts shapes] + [dict get $counts no_twin]}]"
note "  slack through the cell under margin   [dict get $counts under_margin]"
note "  swap taken back, func                 [dict get $counts undone]"
note "  swap taken back, capture              [dict get $counts undone_capture]"
note "  swap taken back, shift                [dict get $counts undone_shift]"
note "  swapped to LVT                        [llength $swapped]"
note "setup margin $margin ps at SS"

# Slack through the cells left at SLVT, functional mode at SS
constrain func
set bins {0 5 10 15 20 30 50 100}
set histogram [dict create]
foreach inst [$block getInsts] {
    if {![string match *$slvt_suffix [[$inst getMaster] getName]] || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set slack [worst_slack_of [output_pins [get_cells [$inst getName]]]]
    set bin ">=[lindex $bins end]"
    foreach edge $bins {
        if {$slack < $edge} {
            set bin "<$edge"
            break
        }
    }
    dict incr histogram $bin
}
note "SLVT cells left, by slack through the cell (func, SS, ps)"
foreach edge $bins {
    if {[dict exists $histogram "<$edge"]} {
        note [format "  %-6s %6d" "<$edge" [dict get $histogram "<$edge"]]
    }
}
if {[dict exists $histogram ">=[lindex $bins end]"]} {
    note [format "  %-6s %6d" ">=[lindex $bins end]" [dict get $histogram ">=[lindex $bins end]"]]
}

set after [figures after]

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

# Setup may fall to the margin, or stay where it was if it was under the
# margin already, and no more pins may exceed a slew or capacitance limit.
# Hold is allowed 1 ps less than before: an LVT input pin loads its driver
# about 3% less than its SLVT twin, so a path beside a swapped cell can get
# a fraction of a ps faster. The hold repair of the ECO stage follows.
set hold_tolerance 1.0
set failures {}
foreach mode {func capture shift} {
    lassign [dict get $before $mode] setup_before hold_before slew_before load_before
    lassign [dict get $after $mode] setup_after hold_after slew_after load_after
    if {$setup_after < min($margin, $setup_before)} {
        lappend failures [format "%s setup at SS %.2f ps under %.2f ps" $mode $setup_after \
            [expr {min($margin, $setup_before)}]]
    }
    if {$hold_after < $hold_before - $hold_tolerance} {
        lappend failures [format "%s hold at FF %.2f ps, was %.2f ps" $mode $hold_after $hold_before]
    }
    if {$slew_after > $slew_before || $load_after > $load_before} {
        lappend failures "$mode pins over the slew or capacitance limit: $slew_after and $load_after, were $slew_before and $load_before"
    }
}
foreach failure $failures {
    note "FAIL  $failure"
}
close $report
if {[llength $failures] > 0} {
    error "vt_recovery.tcl: [llength $failures] checks failed"
}

write_db $::env(VT_DB_OUT)
