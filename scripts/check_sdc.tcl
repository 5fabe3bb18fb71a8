# ==========================================================================
# check_sdc.tcl  stand-alone constraints against the committed ones
# ==========================================================================

# Environment: SDC_ROLE (reference or handoff), SDC_MODE, SDC_CORNER (SS,
# TT or FF), SDC_LEFS, SDC_LIBS (that corner's Liberty files), SDC_NETLIST,
# SDC_SPEF (that corner's parasitics), SDC_FILE and SDC_OUT.
# reference: SDC_FILE is constraints/trakai_rla.sdc, read as sign-off reads
# it. handoff: SDC_FILE is the mode's stand-alone file, and its figures are
# compared with the reference run's, so that run comes first.
# SDC_TOLERANCE (ps) bounds every difference.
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

require {SDC_ROLE SDC_MODE SDC_CORNER SDC_LEFS SDC_LIBS SDC_NETLIST SDC_SPEF SDC_FILE SDC_OUT}
set role   $::env(SDC_ROLE)
set mode   $::env(SDC_MODE)
set corner $::env(SDC_CORNER)
set out    $::env(SDC_OUT)
if {$role ni {reference handoff}} {
    fail "SDC_ROLE is '$role', not reference or handoff"
}
if {$mode ni {func shift capture}} {
    fail "SDC_MODE is '$mode', not func, shift or capture"
}
if {$corner ni {SS TT FF}} {
    fail "SDC_CORNER is '$corner', not SS, TT or FF"
}
set table $out/${mode}_$corner.reference.tsv
if {$role eq "handoff"} {
    require {SDC_TOLERANCE}
    readable [list $table]
}
readable [concat $::env(SDC_LEFS) $::env(SDC_LIBS) [list $::env(SDC_NETLIST) $::env(SDC_SPEF) $::env(SDC_FILE)]]
file mkdir $out

# --------------------------------------------------------------------------
# Signed-off layout at one corner
# --------------------------------------------------------------------------

foreach lef $::env(SDC_LEFS) {
    read_lef $lef
}
foreach lib $::env(SDC_LIBS) {
    read_liberty $lib
}
read_verilog $::env(SDC_NETLIST)
link_design trakai_rla
read_spef $::env(SDC_SPEF)

source scripts/annotation.tcl

set unannotated [unannotated_drivers]

if {$unannotated < 0} {
    fail "no annotation report for $::env(SDC_SPEF)"
}
set nets [llength [get_nets *]]
if {$unannotated > $nets / 100} {
    fail "[file tail $::env(SDC_SPEF)] leaves $unannotated of $nets nets without parasitics"
}

if {$role eq "reference"} {
    set ::MODE $mode
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
} else {
    set ::CORNER $corner
    read_sdc $::env(SDC_FILE)
}

# --------------------------------------------------------------------------
# Worst slack, whole block and at every port
# --------------------------------------------------------------------------

# A port's slack is that of its pin, so the same figure is taken under both
# sets of constraints even where no path is constrained.
set figures {}
foreach side {max min} {
    dict set figures "worst $side" [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
}
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    foreach side {max min} {
        set slack [get_property [get_ports $port] slack_$side]
        if {$slack eq "" || ![string is double $slack]} {
            fail "no $side slack at port $port"
        }
        dict set figures "$port $side" [format %.4f $slack]
    }
}
puts [format "worst setup %s ps, worst hold %s ps in mode %s at %s" \
          [dict get $figures "worst max"] [dict get $figures "worst min"] $mode $corner]

if {$role eq "reference"} {
    set handle [open $table w]
    dict for {key value} $figures {
        puts $handle "$key\t$value"
    }
    close $handle
    puts "[dict size $figures] figures written to $table"
    exit 0
}

# --------------------------------------------------------------------------
# Comparison
# --------------------------------------------------------------------------

set reference {}
set handle [open $table]
foreach line [split [string trim [read $handle]] \n] {
    lassign [split $line \t] key value
    dict set reference $key $value
}
close $handle
if {[lsort [dict keys $reference]] ne [lsort [dict keys $figures]]} {
    fail "the stand-alone constraints see other ports than the committed ones"
}

set tolerance $::env(SDC_TOLERANCE)
set failures 0
set largest {0 ""}
dict for {key value} $reference {
    # A pin with no constrained path reads inf under both, or it differs.
    set figure [dict get $figures $key]
    if {"inf" in [list $figure $value] || "-inf" in [list $figure $value]} {
        if {$figure ne $value} {
            puts "FAIL  $key: $figure ps against $value ps"
            incr failures
        }
        continue
    }
    set difference [expr {$figure - $value}]
    if {abs($difference) > abs([lindex $largest 0])} {
        set largest [list $difference $key]
    }
    if {abs($difference) > $tolerance} {
        puts [format "FAIL  %s: %s ps against %s ps" $key [dict get $figures $key] $value]
        incr failures
    }
}
foreach side {max min} check {setup hold} {
    puts [format "worst %-5s %10s ps, committed constraints %10s ps" $check \
              [dict get $figures "worst $side"] [dict get $reference "worst $side"]]
}
lassign $largest difference key
puts [format "largest difference %+.4f ps (%s) over %d figures, tolerance %s ps" \
          $difference [expr {$key eq "" ? "none" : $key}] [dict size $figures] $tolerance]
if {$failures} {
    fail "$failures figures of mode $mode at $corner differ by more than $tolerance ps"
}
puts "PASS  the stand-alone constraints of mode $mode time as the committed ones at $corner"
