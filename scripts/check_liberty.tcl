# ==========================================================================
# check_liberty.tcl  timing model against flat timing of the block
# ==========================================================================

# Environment: LIBERTY_ROLE (flat or model), LIBERTY_MODE (func or shift),
# LIBERTY_CORNER (SS, TT or FF), LIBERTY_LIBS (that corner's Liberty
# files), LIBERTY_NETLIST (the final netlist) and LIBERTY_OUT.
# flat: LIBERTY_LEFS, LIBERTY_SPEF and LIBERTY_SDC (the committed
# constraints) time the final netlist as sign-off does.
# model: LIBERTY_MODEL and LIBERTY_SDC (the mode's hand-off constraints)
# time the model in a wrapper, then compare with the flat run's figures, so
# that run comes first. LIBERTY_TOLERANCE (ps) bounds the difference on
# setup and hold at the inputs and on the max paths to the outputs, and
# LIBERTY_MIN_TOLERANCE on the min paths to the outputs.
proc require {names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            puts "FAIL  $name is not set"
            exit 1
        }
    }
}
proc readable {paths} {
    foreach path $paths {
        if {![file readable $path]} {
            puts "FAIL  $path is missing"
            exit 1
        }
    }
}
proc fail {text} {
    puts "FAIL  $text"
    exit 1
}

require {LIBERTY_ROLE LIBERTY_MODE LIBERTY_CORNER LIBERTY_LIBS LIBERTY_NETLIST LIBERTY_SDC LIBERTY_OUT}
set role   $::env(LIBERTY_ROLE)
set mode   $::env(LIBERTY_MODE)
set corner $::env(LIBERTY_CORNER)
set out    $::env(LIBERTY_OUT)
if {$role ni {flat model}} {
    fail "LIBERTY_ROLE is '$role', not flat or model"
}
if {$mode ni {func shift}} {
    fail "LIBERTY_MODE is '$mode', not func or shift"
}
if {$corner ni {SS TT FF}} {
    fail "LIBERTY_CORNER is '$corner', not SS, TT or FF"
}
readable [concat $::env(LIBERTY_LIBS) [list $::env(LIBERTY_NETLIST) $::env(LIBERTY_SDC)]]
file mkdir $out
set table $out/${mode}_$corner.flat.tsv

foreach lib $::env(LIBERTY_LIBS) {
    read_liberty $lib
}

# --------------------------------------------------------------------------
# Flat block, as sign-off times it
# --------------------------------------------------------------------------

if {$role eq "flat"} {
    require {LIBERTY_LEFS LIBERTY_SPEF}
    readable [concat $::env(LIBERTY_LEFS) [list $::env(LIBERTY_SPEF)]]
    foreach lef $::env(LIBERTY_LEFS) {
        read_lef $lef
    }
    read_verilog $::env(LIBERTY_NETLIST)
    link_design trakai_rla
    read_spef $::env(LIBERTY_SPEF)

    source scripts/annotation.tcl

    set unannotated [unannotated_drivers]

    if {$unannotated < 0} {
        fail "no annotation report for $::env(LIBERTY_SPEF)"
    }
    set nets [llength [get_nets *]]
    if {$unannotated > $nets / 100} {
        fail "[file tail $::env(LIBERTY_SPEF)] leaves $unannotated of $nets nets without parasitics"
    }

    set ::MODE $mode
    set ::clock_tree_built 1
    read_sdc $::env(LIBERTY_SDC)
    set_propagated_clock [all_clocks]

    # The model is written with scan_en held at the scan flops rather than
    # at the port, since OpenSTA passes no clock through a clock gate whose
    # SE pin is held at 1. The flat block is timed the same way.
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports scan_en]
        set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
    }
}

# --------------------------------------------------------------------------
# Model in a wrapper under the hand-off constraints
# --------------------------------------------------------------------------

# The wrapper has the block's own ports, taken from the final netlist, so
# that the same constraints apply unchanged.
if {$role eq "model"} {
    require {LIBERTY_MODEL LIBERTY_TOLERANCE LIBERTY_MIN_TOLERANCE}
    readable [list $::env(LIBERTY_MODEL) $table]
    read_liberty $::env(LIBERTY_MODEL)

    set handle [open $::env(LIBERTY_NETLIST)]
    set header ""
    while {[gets $handle line] >= 0} {
        append header $line \n
        if {[regexp {^\s*(wire|[A-Za-z]\w* [A-Za-z_\\])} $line] && ![regexp {^\s*(input|output|module)} $line]} {
            break
        }
    }
    close $handle
    if {![regexp {module trakai_rla\s*\(([^)]*)\);} $header -> names]} {
        fail "no module trakai_rla at the head of $::env(LIBERTY_NETLIST)"
    }
    set names [lmap name [split $names ,] { string trim $name }]
    set declarations [regexp -all -inline -line {^\s*(?:input|output)\s*(?:\[\d+:\d+\])?\s*\w+;} $header]
    if {[llength $declarations] != [llength $names]} {
        fail "[llength $names] ports of trakai_rla but [llength $declarations] declarations"
    }
    set wrapper $out/${mode}_$corner.wrapper.v
    set handle [open $wrapper w]
    puts $handle "module trakai_rla_wrapper ([join $names {, }]);"
    foreach declaration $declarations {
        puts $handle "  [string trim $declaration]"
    }
    puts $handle "  trakai_rla u_block ([join [lmap name $names { set connection ".$name\($name\)" }] {, }]);"
    puts $handle "endmodule"
    close $handle

    read_verilog $wrapper
    link_design trakai_rla_wrapper
    if {[get_property [get_cells u_block] ref_name] ne "trakai_rla"} {
        fail "u_block is not the model's cell trakai_rla"
    }
    set ::CORNER $corner
    read_sdc $::env(LIBERTY_SDC)
}

# --------------------------------------------------------------------------
# Slack of every port path
# --------------------------------------------------------------------------

# An input's slack is that of its worst path as a startpoint, an output's
# that of its worst path as an endpoint. Ports without a constrained path
# are recorded as such, so that a port which only one side times is found.
proc worst_slack {end port side} {
    set worst none
    foreach path [find_timing_paths -$end $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    expr {$worst eq "none" ? $worst : [format %.4f $worst]}
}

set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
    }
}
set figures {}
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    if {$port in $sources} {
        continue
    }
    set object [get_ports $port]
    set direction [get_property $object direction]
    set end [expr {$direction eq "input" ? "from" : "to"}]
    dict set figures $port [list $direction [worst_slack $end $object max] [worst_slack $end $object min]]
}
set constrained 0
dict for {port figure} $figures {
    if {[lindex $figure 1] ne "none"} {
        incr constrained
    }
}
if {!$constrained} {
    fail "no port path is constrained in mode $mode at $corner"
}

if {$role eq "flat"} {
    set handle [open $table w]
    dict for {port figure} $figures {
        puts $handle [join [list $port {*}$figure] \t]
    }
    close $handle
    puts "slack of [dict size $figures] ports ($constrained constrained) written to $table"
    exit 0
}

# --------------------------------------------------------------------------
# Comparison
# --------------------------------------------------------------------------

set flat {}
set handle [open $table]
foreach line [split [string trim [read $handle]] \n] {
    lassign [split $line \t] port direction max min
    dict set flat $port [list $direction $max $min]
}
close $handle

# The single clock-to-output table of the model comes from late analysis,
# so min paths to the outputs get the wider tolerance.
set failures 0
set rows {}
foreach port [lsort -dictionary [dict keys $flat]] {
    if {![dict exists $figures $port]} {
        puts "FAIL  $port is a port of the block but not of the model"
        incr failures
        continue
    }
    lassign [dict get $flat $port] direction flat_max flat_min
    lassign [dict get $figures $port] - model_max model_min
    foreach side {max min} flat_value [list $flat_max $flat_min] model_value [list $model_max $model_min] {
        set check [expr {$direction eq "input" ? ($side eq "max" ? "setup" : "hold") : $side}]
        if {$flat_value eq "none" && $model_value eq "none"} {
            continue
        }
        # An input that the mode's constraints hold by case analysis has no
        # path at the top, where the flat run, which moves the case
        # analysis of scan_en onto the scan flops, times it.
        set held [sta::pin_sim_logic_value [get_pins u_block/$port]]
        if {$direction eq "input" && $model_value eq "none" && $held in {0 1}} {
            puts "NOTE  $port $check: held at $held by the mode's constraints, not compared (flat $flat_value ps)"
            continue
        }
        if {"none" in [list $flat_value $model_value]} {
            puts "FAIL  $port $check: flat $flat_value, model $model_value"
            incr failures
            continue
        }
        lappend rows [list $port $direction $check $flat_value $model_value [expr {$model_value - $flat_value}]]
    }
}
foreach port [dict keys $figures] {
    if {![dict exists $flat $port]} {
        puts "FAIL  $port is a port of the model but not of the block"
        incr failures
    }
}

set handle [open $out/${mode}_$corner.tsv w]
puts $handle [join {port direction check flat model difference} \t]
foreach row $rows {
    puts $handle [join $row \t]
}
close $handle

# Largest difference by kind of path, then the verdict
foreach direction {input output} {
    foreach check [expr {$direction eq "input" ? {setup hold} : {max min}}] {
        set selected [lsearch -all -inline -index 2 [lsearch -all -inline -index 1 $rows $direction] $check]
        if {![llength $selected]} {
            puts "FAIL  no $check path at the ${direction}s"
            incr failures
            continue
        }
        set tolerance $::env([expr {$check eq "min" ? "LIBERTY_MIN_TOLERANCE" : "LIBERTY_TOLERANCE"}])
        set ordered [lsort -real -index 5 $selected]
        lassign [lindex $ordered 0] low_port - - - - low
        lassign [lindex $ordered end] high_port - - - - high
        puts [format "%-6s %-5s %4d paths, model - flat %+7.2f (%s) to %+7.2f ps (%s), tolerance %s ps" \
                  $direction $check [llength $selected] $low $low_port $high $high_port $tolerance]
        foreach row $selected {
            lassign $row port - - flat_value model_value difference
            if {abs($difference) > $tolerance} {
                puts "FAIL  $port $check: model $model_value ps, flat $flat_value ps"
                incr failures
            }
        }
    }
}
set largest [lindex $rows 0]
foreach row $rows {
    if {abs([lindex $row 5]) > abs([lindex $largest 5])} {
        set largest $row
    }
}
lassign $largest port - check - - difference
puts [format "largest difference %+.2f ps at %s (%s)" $difference $port $check]
if {$failures} {
    puts "FAIL  the model of mode $mode at $corner: $failures differences or missing paths"
    exit 1
}
puts "PASS  the model of mode $mode at $corner agrees with flat timing on [llength $rows] port paths"
