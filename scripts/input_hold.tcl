# ==========================================================================
# input_hold.tcl  hold slack at the block's inputs, FF, extracted
# ==========================================================================

# Environment: INPUT_LIBS (FF Liberty), INPUT_LEFS, INPUT_DEF and
# INPUT_SPEF (the final layout and its FF parasitics), INPUT_SDC,
# INPUT_MARGIN (ps) and INPUT_OUT.
foreach name {INPUT_LIBS INPUT_LEFS INPUT_DEF INPUT_SPEF INPUT_SDC INPUT_MARGIN INPUT_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  $name is not set"
        exit 1
    }
}
foreach path [concat $::env(INPUT_LIBS) $::env(INPUT_LEFS) \
                  [list $::env(INPUT_DEF) $::env(INPUT_SPEF) $::env(INPUT_SDC)]] {
    if {![file readable $path]} {
        puts "FAIL  $path is missing"
        exit 1
    }
}
set margin $::env(INPUT_MARGIN)
file mkdir $::env(INPUT_OUT)

foreach lib $::env(INPUT_LIBS) {
    read_liberty $lib
}
foreach lef $::env(INPUT_LEFS) {
    read_lef $lef
}
read_def $::env(INPUT_DEF)
read_spef $::env(INPUT_SPEF)

set report [open $::env(INPUT_OUT)/input_hold.txt w]
set failures 0
set ::clock_tree_built 1
foreach mode {func capture shift} {
    set ::MODE $mode
    read_sdc $::env(INPUT_SDC)
    set_propagated_clock [all_clocks]

    # Worst hold path from each input port that has one
    set ports {}
    foreach port [all_inputs] {
        if {[get_full_name $port] in {clk cfg_clk}} continue
        set paths [find_timing_paths -path_delay min -from $port -group_path_count 1 -slack_max 1e6]
        if {[llength $paths] == 0} continue
        lappend ports [list [get_property [lindex $paths 0] slack] [get_full_name $port] \
            [get_full_name [get_property [lindex $paths 0] endpoint]]]
    }
    if {[llength $ports] == 0} {
        puts "FAIL  $mode: no input port has a hold path"
        incr failures
        continue
    }
    set ports [lsort -real -index 0 $ports]
    set worst_input [lindex $ports 0 0]
    set others [find_timing_paths -path_delay min -group_path_count 1 -slack_max 1e6 \
                    -from [all_registers -clock_pins]]
    set worst_other [expr {[llength $others] ? [get_property [lindex $others 0] slack] : "none"}]

    puts $report [format "%-8s %d input ports timed, worst hold %.2f ps, from registers %s ps" \
        $mode [llength $ports] $worst_input $worst_other]
    foreach entry [lrange $ports 0 4] {
        lassign $entry slack port endpoint
        puts $report [format "    %8.2f  %-18s %s" $slack $port $endpoint]
    }
    if {$worst_input < $margin} {
        puts [format "FAIL  %s: input hold %.2f ps at %s, under %s ps" $mode $worst_input \
            [lindex $ports 0 1] $margin]
        incr failures
    }
    if {$worst_other eq "none" || $worst_other < 0} {
        puts "FAIL  $mode: hold from registers $worst_other ps"
        incr failures
    }
}
close $report

set text [open $::env(INPUT_OUT)/input_hold.txt]
puts -nonewline [read $text]
close $text
if {$failures} {
    exit 1
}
puts "PASS  every input port path has at least $margin ps of hold slack at FF in every mode"
